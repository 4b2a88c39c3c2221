# Clock insertion delay and skew of one level at one corner, from its
# handed-off netlist, parasitics and func-mode SDC. The figures are late
# arrivals, with derates, over the clock pins of each clock's registers, of
# its clock gates, of its SRAMs and of the partition blocks, whose own latency
# comes from the partition's figures.
source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)
foreach lef [concat $lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $liberty($corner) $::env(BLOCK_LIBERTY)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

foreach clock [lmap found [all_clocks] {get_full_name $found}] {
  foreach group {registers gates rams blocks} {
    set latest -1e9
    set earliest 1e9
    set count 0
    foreach pin [get_pins -hierarchical */* -filter "is_clock == 1 && direction == input"] {
      if {[lsearch [lmap found [join [get_property $pin clocks]] {get_full_name $found}] $clock] < 0} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set kind registers
      if {$master eq "ec_partition"} {
        set kind blocks
      } elseif {[string match RM_* $master]} {
        set kind rams
      } elseif {[string match *lgcp* $master]} {
        set kind gates
      }
      if {$kind ne $group} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      incr count
    }
    if {$count} {
      puts [format "clock %s %s %s: %d pins, arrival %.3f to %.3f ns, spread %.3f ns" \
        $clock $corner $group $count $earliest $latest [expr {$latest - $earliest}]]
    }
  }
}
