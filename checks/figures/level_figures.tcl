# Utilization of one level's layout, and clock arrival at its port registers
set level $::env(LEVEL)

if {[catch {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_def $::env(DEF)

  # Utilization by both definitions
  # Ours counts standard cells, fill and decap excluded, over the core less
  # the macros. Sign-off's counts cells and macros over the whole core.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]
              && ![string match *fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= $macro_area} {
    error "core of $core_area um2 holds $macro_area um2 of macros"
  }
  set logic_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set total_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  # Clock arrival at the port registers
  read_spef $::env(SPEF)
  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC)

  set clock_pins {}
  foreach endpoint [get_fanout -from [get_ports $::env(INPUTS)] -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_property $endpoint instance]] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  foreach start [get_fanin -to [get_ports $::env(OUTPUTS)] -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend clock_pins $start
    }
  }

  set arrivals {}
  foreach pin [lsort -unique $clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_full_name $clock] [get_property $pin arrival_max_rise]
    }
  }
  if {![dict size $arrivals]} {
    error "no clocked register on the port paths"
  }
} message]} {
  puts "FAIL figures $level: $message"
  exit 1
}

puts [format "FIGURE %s utilization_pct %.2f" $level $logic_pct]
puts [format "FIGURE %s signoff_utilisation_pct %.2f" $level $total_pct]
# Before the tree the clocks are ideal, and a pin's arrival would be the delay
# of the unbuffered clock net, so only the counts are given then.
dict for {clock values} $arrivals {
  puts [format "FIGURE %s %s port_registers %d" $level $clock [llength $values]]
  if {!$::env(CLOCK_TREE)} {
    puts "FIGURE $level $clock insertion_ns ideal"
    puts "FIGURE $level $clock skew_ns ideal"
    continue
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  puts [format "FIGURE %s %s insertion_ns %.3f %.3f %.3f" $level $clock [lindex $values 0] $mean [lindex $values end]]
  puts [format "FIGURE %s %s skew_ns %.3f" $level $clock $skew]
}
