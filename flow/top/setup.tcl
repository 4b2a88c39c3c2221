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
