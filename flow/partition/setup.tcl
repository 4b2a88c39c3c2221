# Libraries and checks shared by the partition stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set build_dir $::env(PART_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count 4

# Kit views
# Placement times the slow corner alone. From the clock tree on, the stages
# load the fast corner as well (PART_CORNERS), so that hold is repaired where
# it binds.
source $flow_dir/views.tcl
set corners slow
if {[info exists ::env(PART_CORNERS)]} {
  set corners $::env(PART_CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_liberty($corner)
    read_liberty -corner $corner $bank_liberty($corner)
  }
} else {
  read_liberty $cell_liberty($corners)
  read_liberty $bank_liberty($corners)
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Parasitics of a routed stage, written by parasitics.tcl
proc read_corner_parasitics {stage} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $::build_dir/parasitics/${stage}_$corner.spef
    }
  } else {
    read_spef $::build_dir/parasitics/${stage}_$::corners.spef
  }
}

# Constraints
# Every pattern of an object query in the SDC must find something, because a
# pattern that matches nothing silently drops its part of the constraint.
proc read_checked_sdc {path} {
  set commands {get_ports get_pins get_cells get_nets get_clocks}
  foreach command $commands {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list @ $command] {
      set found [::unchecked_@ {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set argument [lindex $args $index]
        if {$argument in {-filter -hsc}} {
          lappend options $argument [lindex $args [incr index]]
        } elseif {[string match -* $argument]} {
          lappend options $argument
        } else {
          lappend patterns {*}$argument
        }
      }
      foreach pattern $patterns {
        if {[llength [::unchecked_@ {*}$options $pattern]] == 0} {
          error "constraint query '@ $pattern' matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $path} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unchecked_$command ::$command
  }
  if {$failed} {
    error "reading $path: $message"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers, see the lines above"
  }
}

# Bank legality
proc bank_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      lappend found $inst
    }
  }
  return $found
}

proc find_bank {name} {
  set found {}
  foreach inst [bank_instances] {
    if {[string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::bank_master under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc check_banks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set faults {}
  set boxes {}
  foreach {name orient corner} $::banks {
    set inst [find_bank $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend faults "$name is [$inst getOrient], planned $orient"
    }
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {[llength [bank_instances]] != [llength $::banks] / 3} {
    lappend faults "[llength [bank_instances]] banks in the netlist"
  }
  if {[llength $faults]} {
    error "illegal bank placement: [join $faults {; }]"
  }
  puts "banks: [expr {[llength $boxes] / 2}] placed, fixed, on grid, inside the core"
}

# Supply connections
proc check_supplies {args} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] unconnected supply pins, such as [lrange $unconnected 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin connected, VDD and VSS grids whole"
}

# Utilization
# The first figure is the one held to the target: standard cells over the core
# less the bank footprints. The second counts the banks as well.
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set bank_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set bank_area [expr {$bank_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list \
    [expr {100.0 * $cell_area / ($core_area - $bank_area)}] \
    [expr {100.0 * ($cell_area + $bank_area) / $core_area}] \
    $cell_area $bank_area $core_area]
}

proc report_utilization {} {
  lassign [utilization] logic_pct total_pct cell_area bank_area core_area
  puts [format "utilization: %.1f%% of the core less banks (limit %.1f%%), %.1f%% with banks" \
    $logic_pct $::utilization_limit $total_pct]
  puts [format "areas: cells %.0f um2, banks %.0f um2, core %.0f um2" \
    $cell_area $bank_area $core_area]
  return $logic_pct
}

# Spare cells
# Spare gates, their tie cells and tie nets are named spare_*, and repair
# must leave them alone. Spare flops stay free of dont_touch, because the
# tree builder must connect their clock pins.
proc spare_flop_masters {} {
  return [list $::spare_flop_master [dict get $::scan_twins $::spare_flop_master]]
}

proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc protect_spares {} {
  set cells {}
  foreach inst [spare_instances] {
    if {[[$inst getMaster] getName] ni [spare_flop_masters]} {
      lappend cells [$inst getName]
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
}

# Grid points of the spare groups over the lane channel, which lies between
# the banks' pin strips and runs the length of the core. It returns the
# points, each as column, row, x and y in database units from west to east,
# then the channel's southern and northern edges.
proc spare_grid {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr {round(($::pin_edge_strip + $::bank_halo) * $dbu)}]
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [bank_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set top [expr {min($top, [$box yMin] - $margin)}]
    } else {
      set bottom [expr {max($bottom, [$box yMax] + $margin)}]
    }
  }
  set pitch_x [expr {round($::spare_pitch_x * $dbu)}]
  set pitch_y [expr {round($::spare_pitch_y * $dbu)}]
  set columns [expr {[$core dx] / $pitch_x}]
  set rows [expr {($top - $bottom) / $pitch_y}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2}]
  set y0 [expr {($bottom + $top) / 2 - ($rows - 1) * $pitch_y / 2}]
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [list $column $row [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $pitch_y}]]
    }
  }
  return [list $points $bottom $top]
}

# Name, master, place and orientation of every spare, for the later checks
proc write_spare_list {path} {
  set channel [open $path w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_instances]] {
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $channel
}

# Every spare of the list is still there, of the same master, in the same
# place, with its inputs on spare tie nets and its gate output unloaded. A
# spare flop's reset is on the core reset tree instead, from the clock tree
# stage on.
proc check_spares {path} {
  set block [ord::get_db_block]
  set channel [open $path]
  set entries [split [string trim [read $channel]] \n]
  close $channel
  set tie_masters [list $::spare_tie_low $::spare_tie_high]
  set faults {}
  foreach entry $entries {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is now [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend faults "$name has moved"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$master in [spare_flop_masters]} {
        if {$pin eq "D" && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
          lappend faults "$name/$pin is off its tie net"
        }
      } elseif {$master in $tie_masters} {
        if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
          lappend faults "$name drives no spare tie net"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
          lappend faults "$name/$pin is off its tie net"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/$pin drives a load"
      }
    }
  }
  if {[llength [spare_instances]] != [llength $entries]} {
    lappend faults "[llength [spare_instances]] spare cells against [llength $entries] listed"
  }
  if {[llength $faults]} {
    error "spare cells changed: [join [lrange $faults 0 9] {; }]"
  }
  puts "spares: [llength $entries] cells in place and unchanged"
  check_spare_leaves
}

# Spare flop leaves
# A fix that uses a spare flop hangs the new register's neighbours on the
# same clock and reset leaves, so each leaf keeps room for one more load under
# the kit's fanout limit of 8, which the leaf clusters keep as well. The trees
# are followed through buffers, delay cells and inverters. An inverter counts,
# because repair may rebuffer a net with an inverter pair.
set tree_cell_pattern {^sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc cell_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $input eq ""} {
      set input $iterm
    } elseif {[$iterm isOutputSignal] && $output eq ""} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# The net at the top of a tree through its buffers, and the inversions on the way
proc tree_source {net} {
  set inversions 0
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $::tree_cell_pattern $master]} {
      break
    }
    set net [[lindex [cell_pins $inst] 0] getNet]
    incr inversions [string match *_inv_* $master]
  }
  return [list $net $inversions]
}

# Every net of a tree below its root, each with its inversions from the root
proc tree_nets {root} {
  set found {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    lappend found $entry
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp $::tree_cell_pattern $master]} {
        set output [[lindex [cell_pins $inst] 1] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + [string match *_inv_* $master]}]]
        }
      }
    }
  }
  return $found
}

proc register_master {name} {
  return [expr {[dict exists $::scan_twins $name] || $name in [dict values $::scan_twins]}]
}

# Clock leaves: nets of the ungated core_clk tree whose loads are all register
# clock pins. The tree is followed through buffers alone, so a net below a
# clock gate is never one of them.
proc clock_leaves {} {
  set leaves {}
  foreach entry [tree_nets [[[ord::get_db_block] findBTerm core_clk] getNet]] {
    lassign $entry net inversions
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [register_master [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers && !$others && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Reset leaves: nets of the core_rst_n tree that reach the reset pin of a
# register other than a spare
proc reset_leaves {} {
  set leaves {}
  foreach entry [tree_nets [[[ord::get_db_block] findBTerm core_rst_n] getNet]] {
    lassign $entry net inversions
    if {$inversions % 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# The net of leaves nearest to a pin, by Manhattan distance to the net's
# nearest pin, among those with at most most_loads loads
proc nearest_leaf {iterm leaves most_loads} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[net_loads $net] > $most_loads || $net eq [$iterm getNet]} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Each spare flop's clock pin on an ungated core_clk leaf, and its reset on
# the core_rst_n tree, both with room for one more load
proc check_spare_leaves {} {
  set block [ord::get_db_block]
  set limit $::cts_cluster_size
  set clock_root [[$block findBTerm core_clk] getNet]
  set reset_root [[$block findBTerm core_rst_n] getNet]
  set faults {}
  foreach inst [spare_instances] {
    if {[[$inst getMaster] getName] ni [spare_flop_masters]} {
      continue
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$clock eq "NULL" || $reset eq "NULL"} {
      lappend faults "$name has an open clock or reset pin"
      continue
    }
    set sinks [net_loads $clock]
    set loads [net_loads $reset]
    set clock_driver [net_driver $clock]
    set driver_master [expr {$clock_driver eq "" ? "port" : [[[$clock_driver getInst] getMaster] getName]}]
    puts [format "spare leaves: %s clock %s (%s) %d of %d sinks, reset %s %d of %d loads" $name \
      [$clock getName] $driver_master $sinks $limit [$reset getName] $loads $limit]
    lassign [tree_source $clock] source inversions
    if {$source ne $clock_root || $inversions % 2 || ![regexp {^sg13g2_buf_\d+$} $driver_master]} {
      lappend faults "$name is not on an ungated core_clk leaf"
    }
    if {$sinks > $limit - 1} {
      lappend faults "$name is on a clock leaf of $sinks sinks"
    }
    lassign [tree_source $reset] source inversions
    if {$source ne $reset_root || $inversions % 2} {
      lappend faults "$name/RESET_B is off the core_rst_n tree"
    }
    if {$loads > $limit - 1} {
      lappend faults "$name is on a reset net of $loads loads"
    }
  }
  if {[llength $faults]} {
    error "spare flop leaves without room for one more load: [join $faults {; }]"
  }
}
