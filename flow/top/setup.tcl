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

    # Ties drive only spares, gates read only ties and drive nothing, and a
    # flop keeps its tied D and reset, its clock and its chain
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
      foreach {pin tie_master} [list D $::spare_tie_low RESET_B $::spare_tie_high] {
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
  set gates_planned [expr {$::spare_group_count * [dict size $::spare_group]}]
  if {$gates != $gates_planned || $flops != $::spare_flop_count} {
    lappend problems "$gates spare gates and $flops spare flops, planned $gates_planned and $::spare_flop_count"
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "spares: $problem"
    }
    error "$stage: [llength $problems] problems with the spare cells"
  }
  puts "spares: $gates gates, $flops flops and $ties ties as placed"
}
