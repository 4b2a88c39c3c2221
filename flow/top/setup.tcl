# Libraries and procedures shared by the top's stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# Views of each corner, the partitions timed by their abstract
# Stages before the tree time the slow corner alone. Later ones set stage_corners to
# both, before they source this file.
if {![info exists stage_corners]} {
  set stage_corners slow
}
if {[llength $stage_corners] > 1} {
  define_corners {*}$stage_corners
}
foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $cell_lib($corner)
  foreach lib $sram_libs($corner) {
    read_liberty {*}$corner_option $lib
  }
  read_liberty {*}$corner_option $partition_lib($corner)
}

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::env(TOP_SDC)
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

# Supply pins of every cell, fill and macro; run again after cells are added
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Nets between the channels
# The partitions close every layer, so a net with pins in both channels can only
# join them through the centre column. Repair builds its buffer trees by distance
# and can leave a net whose pins all stand beside the partitions, north and south.
# Such a net gets a buffer pair at the column's near edge: the first stands in the
# driver's channel, the second in the other one, and the second takes over the loads
# on that side.
proc pin_side {x y} {
  if {$x >= $::centre_x0 * $::dbu && $x <= $::centre_x1 * $::dbu} {
    return column
  }
  return [expr {$y > $::die_height * $::dbu / 2 ? "north" : "south"}]
}

set crossing_count 0
proc mend_crossings {} {
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::crossing_buffer]
  set mended 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    set sides {}
    set driver_side {}
    set x_min 1e12
    set x_max -1e12
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set side [pin_side $x $y]
      dict lappend sides $side $iterm
      if {[$iterm isOutputSignal]} {
        set driver_side $side
      }
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set side [pin_side $x $y]
      dict set sides $side {}
      if {[$bterm getIoType] eq "INPUT"} {
        set driver_side $side
      }
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
    }
    if {![dict exists $sides north] || ![dict exists $sides south] || [dict exists $sides column]} {
      continue
    }
    if {$x_max >= $::centre_x0 * $::dbu && $x_min <= $::centre_x1 * $::dbu} {
      continue
    }
    set far_side [expr {$driver_side eq "north" ? "south" : "north"}]
    set edge_x [expr {$x_max < $::centre_x0 * $::dbu ? $::centre_x0 + 10 : $::centre_x1 - 10}]
    set channel_y(south) [expr {$::south_channel_height / 2}]
    set channel_y(north) [expr {$::die_height - $::north_channel_height / 2}]
    set previous $net
    foreach side [list $driver_side $far_side] {
      incr mended
      while {[$block findInst crossing_$::crossing_count] ne "NULL"} {
        incr ::crossing_count
      }
      set name crossing_$::crossing_count
      set inst [odb::dbInst_create $block $buffer_master $name]
      $inst setLocation [expr {round($edge_x / $::site_width) * round($::site_width * $::dbu)}] \
        [expr {round($channel_y($side) / $::row_height) * round($::row_height * $::dbu)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $previous
      set previous [odb::dbNet_create $block ${name}_out]
      [$inst findITerm X] connect $previous
      set_dont_touch [get_cells $name]
    }
    foreach iterm [dict get $sides $far_side] {
      $iterm disconnect
      $iterm connect $previous
    }
  }
  puts "nets between the channels: [expr {$mended / 2}] mended through the centre column"
  if {$mended} {
    connect_supplies
    detailed_placement
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc find_instance {master_name name} {
  set found {}
  foreach inst [instances_of $master_name] {
    if {[string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Partition instances sort by the number in their name (u_part0 to u_part3).
proc compare_partition {a b} {
  regexp {(\d+)} [$a getName] -> index_a
  regexp {(\d+)} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Spare cells

# Centres of spare sites: one row of points along each channel at channel_pitch,
# centred on the strip, then a grid at column_pitch (x and y) over the centre
# column between the RAM bands
proc spare_points {channel_pitch column_pitch} {
  set points {}
  set count [expr {int($::die_width / $channel_pitch)}]
  set x0 [expr {($::die_width - ($count - 1) * $channel_pitch) / 2}]
  foreach y [list [expr {$::south_channel_height / 2}] [expr {$::die_height - $::north_channel_height / 2}]] {
    for {set index 0} {$index < $count} {incr index} {
      lappend points [list [expr {$x0 + $index * $channel_pitch}] $y]
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band_y0 0.0
  set band_y1 $::die_height
  foreach inst [instances_of $::top_sram] {
    set box [$inst getBBox]
    if {[$box yMin] < $::die_height * $dbu / 2} {
      set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu + $::sram_halo)}]
    } else {
      set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu - $::sram_halo)}]
    }
  }
  lassign $column_pitch pitch_x pitch_y
  set columns [expr {int($::centre_width / $pitch_x)}]
  set rows [expr {int(($band_y1 - $band_y0) / $pitch_y)}]
  set x0 [expr {$::centre_x0 + ($::centre_width - ($columns - 1) * $pitch_x) / 2}]
  set y0 [expr {$band_y0 + ($band_y1 - $band_y0 - ($rows - 1) * $pitch_y) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $pitch_y}]]
    }
  }
  return $points
}

# Places a cell with its lower left corner on the site and row nearest to (x, y),
# turned as the rows are, which alternate from R0 at the bottom
proc place_on_grid {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set row [expr {round($y / $::row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x / $::site_width) * $site}] [expr {$row * round($::row_height * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc is_flop {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[dict exists $::scan_twins $master_name] || $master_name in [dict values $::scan_twins]}]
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

# Repair may neither resize nor remove a spare, nor split its tie nets. A spare
# flop's output stays open to repair, since it carries a scan chain. The tree
# builder can't connect a dont_touch flop, so a stage that builds the tree
# leaves the flops out until the tree stands.
proc protect_spares {{flops 1}} {
  set cells {}
  set nets {}
  foreach inst [spare_instances] {
    if {$flops || ![is_flop $inst]} {
      lappend cells [$inst getName]
    }
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::tie_cells $master_name]} {
      lappend nets [[[$inst findITerm [dict get $::tie_cells $master_name]] getNet] getName]
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

# Every spare as the placement left it, one a line: name, master, x, y, orientation
proc write_spare_list {file_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $file_name w]
  foreach inst [spare_instances] {
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  close $channel
}

# Fails the stage if a spare is missing, moved, resized or rewired, or a new one
# has appeared
proc check_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::build_dir/spares.txt]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  set problems {}
  set names {}
  set gates 0
  set diodes 0
  set flops 0
  set ties 0
  foreach line $listed {
    lassign $line name master_name x y orient
    dict set names $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is gone"
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {[[$inst getMaster] getName] ne $master_name} {
      lappend problems "$name is now [[$inst getMaster] getName], was $master_name"
    }
    if {$now_x != round($x * $dbu) || $now_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
      lappend problems [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name $x $y $orient \
        [expr {double($now_x) / $dbu}] [expr {double($now_y) / $dbu}] [$inst getOrient]]
    }

    # Ties drive only spares, gates read only ties and drive nothing, diodes
    # stay open, and a flop keeps its tied D, its clock and its chain. Its
    # reset stays tied until the clock tree stage moves it to a leaf of the
    # top's reset tree.
    if {[dict exists $::tie_cells $master_name]} {
      incr ties
      set net [[$inst findITerm [dict get $::tie_cells $master_name]] getNet]
      foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} {
          lappend problems "tie net [$net getName] reaches [[$iterm getInst] getName]"
        }
      }
    } elseif {[is_flop $inst]} {
      incr flops
      set tied [list D $::spare_tie_low]
      if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        lappend tied RESET_B $::spare_tie_high
      }
      foreach {pin tie_master} $tied {
        set driver [[$inst findITerm $pin] getNet]
        if {$driver ne "NULL"} {
          set driver [$driver getFirstOutput]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
          lappend problems "$name/$pin is no longer tied by a $tie_master"
        }
      }
      foreach pin {CLK SCD SCE Q} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
          lappend problems "$name/$pin is open"
        }
      }
    } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
      set net [[$inst findITerm A] getNet]
      if {$net ne "NULL"} {
        lappend problems "$name/A is on [$net getName]"
      }
    } else {
      incr gates
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
              || [[[[$net getFirstOutput] getInst] getMaster] getName] ne $::spare_tie_low} {
            lappend problems "$name/[[$iterm getMTerm] getName] is no longer tied low"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend problems "$name/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  foreach inst [spare_instances] {
    if {![dict exists $names [$inst getName]]} {
      lappend problems "[$inst getName] was not placed as a spare"
    }
  }
  set diodes_planned 0
  foreach master_name [dict values $::spare_group] {
    if {[[[ord::get_db] findMaster $master_name] getType] eq "CORE_ANTENNACELL"} {
      incr diodes_planned $::spare_group_count
    }
  }
  set gates_planned [expr {$::spare_group_count * [dict size $::spare_group] - $diodes_planned}]
  if {$gates != $gates_planned || $diodes != $diodes_planned || $flops != $::spare_flop_count} {
    lappend problems "$gates spare gates, $diodes diodes and $flops spare flops, planned $gates_planned, $diodes_planned and $::spare_flop_count"
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "spares: $problem"
    }
    error "$stage: [llength $problems] problems with the spare cells"
  }
  puts "spares: $gates gates, $diodes diodes, $flops flops and $ties ties as placed"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    check_spare_leaves $stage
  }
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

# Register reset pins in a tree below its root, spares aside
proc reset_pins {root} {
  set pins 0
  foreach entry [tree_nets $root] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        incr pins
      }
    }
  }
  return $pins
}

# Root of the top's own synchronized reset (rst_n): the gate behind the last
# reset stage, the one after the partitions' stages, which ORs in test_mode.
# Synthesis may build a second copy of that gate for logic that reads rst_n,
# so the root is the gate whose tree reaches the register resets.
proc reset_root {} {
  set stage ""
  set last -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_reset\\?\[(\d+)\\?\]\.u_stage2\.} [$inst getName] -> index] && [is_flop $inst] && $index > $last} {
      set stage $inst
      set last $index
    }
  }
  if {$stage eq ""} {
    error "no reset stage g_reset\[*\].u_stage2 in the netlist"
  }
  set roots {}
  foreach entry [tree_nets [[$stage findITerm Q] getNet]] {
    foreach iterm [[lindex $entry 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_flop $inst] && ![regexp $::tree_cell_pattern [[$inst getMaster] getName]]} {
        set net [[lindex [cell_pins $inst] 1] getNet]
        if {$net ne "NULL" && [reset_pins $net]} {
          lappend roots $net
        }
      }
    }
  }
  if {[llength $roots] != 1} {
    error "[$stage getName] drives [llength $roots] gates whose trees reach register resets, expected the one that forms rst_n"
  }
  return [lindex $roots 0]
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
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

# Parity of inversions from the root of rst_n to the register resets.
# Synthesis may build rst_n's OR as a NOR with inverters behind it, so the
# leaves are the nets of whichever parity reaches the registers.
proc reset_parity {root} {
  set count(0) 0
  set count(1) 0
  foreach entry [tree_nets $root] {
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        incr count([expr {$inversions % 2}])
      }
    }
  }
  return [expr {$count(1) > $count(0)}]
}

# Reset leaves: nets of the rst_n tree that reach the reset pin of a register
# other than a spare
proc reset_leaves {root} {
  set parity [reset_parity $root]
  set leaves {}
  foreach entry [tree_nets $root] {
    lassign $entry net inversions
    if {$inversions % 2 != $parity} {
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
# the rst_n tree, both with room for one more load
proc check_spare_leaves {stage} {
  set block [ord::get_db_block]
  set limit $::cts_cluster_size
  set clock_root [[$block findBTerm core_clk] getNet]
  set reset_root [reset_root]
  set reset_parity [reset_parity $reset_root]
  set faults {}
  foreach inst [spare_instances] {
    if {![is_flop $inst]} {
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
    if {$source ne $reset_root || $inversions % 2 != $reset_parity} {
      lappend faults "$name/RESET_B is off the rst_n tree"
    }
    if {$loads > $limit - 1} {
      lappend faults "$name is on a reset net of $loads loads"
    }
  }
  if {[llength $faults]} {
    error "$stage: spare flop leaves without room for one more load: [join $faults {; }]"
  }
}
