# Port arcs of the routed strip at one corner, measured as its Liberty view
# defines them: the partitions timed by their own Liberty, ideal edges at the
# ports, the views' loads and exceptions, propagated clocks and neither
# uncertainty nor derates. One corner per session, as the view is written.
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

# The views' constraints are read before the clocks are propagated, so that
# their port budgets name no reference pin and can be taken off below.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Every data input arrives at time 0 on the default arrival clock, without
# which OpenSTA leaves an unclocked input untimed, so that each reaches the
# registers of both clocks as the Liberty view relates it to them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::set_use_default_arrival_clock 1
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $port
  }
  set_input_delay 0 $port
}

# Setup and hold constraints of each input against each clock, in ns. Each
# figure comes from the path's arrival, clock latency and check margin
# rather than from its slack, and many ends of each group are read, because
# the resets' set_max_delay ignores the latency and so their worst slack
# need not give their largest constraint.
set channel [open $::env(OUT_ARCS) w]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set related 0
  foreach clock [all_clocks] {
    set setup ""
    set hold ""
    foreach end [find_timing_paths -from $port -to $clock -path_delay min_max \
      -group_path_count 1000 -endpoint_path_count 1] {
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      if {[$end min_max] eq "max"} {
        set figure [expr {$arrival - $latency + $margin}]
        if {$setup eq "" || $figure > $setup} {
          set setup $figure
        }
      } else {
        set figure [expr {$latency + $margin - $arrival}]
        if {$hold eq "" || $figure > $hold} {
          set hold $figure
        }
      }
    }
    if {$setup ne "" || $hold ne ""} {
      set figures {}
      foreach figure [list $setup $hold] {
        lappend figures [expr {$figure eq "" ? "none" : [format %.5f $figure]}]
      }
      puts $channel "$name input [get_name $clock] [join $figures]"
      incr related
    }
  }
  if {!$related} {
    puts $channel "$name input none"
  }
}

# Latest and earliest arrival of each output after each clock's rising edge
# at its port. These are read from the arrivals, as the view takes them,
# because the views' false paths to scan_out hide them from path searches.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  with_output_to_variable text [list report_arrival -digits 6 $port]
  set related 0
  foreach {match clock early_rise late_rise early_fall late_fall} \
    [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
    if {[get_clocks -quiet $clock] eq ""} {
      continue
    }
    puts $channel [format "%s output %s %.5f %.5f" $name $clock \
      [expr {max($late_rise, $late_fall)}] [expr {min($early_rise, $early_fall)}]]
    incr related
  }
  if {!$related} {
    puts $channel "$name output none"
  }
}
close $channel
