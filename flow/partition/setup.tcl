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
