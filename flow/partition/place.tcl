# Partition placement
source [file dirname [info script]]/setup.tcl
load_stage 3_scan
protect_spares
read_checked_sdc $::env(PART_SDC)
check_constrained

# Port buffers
# Every switching port gets a buffer of its own, so that the top sees one
# known driver or load at each pin.
buffer_ports -buffer_cell $port_buffer

# Global placement
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density

# Electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design

# Shared tie cells
# The repair gives every constant pin a tie cell of its own, some 970 of
# them, most on the banks' BIST and unused port A write pins, which lie a few
# microns apart. Neighbours along a row of 20 um share one tie, up to the
# fanout limit and 40 um apart, which saves about 0.8% of utilization for the
# tree and the port buffers. The shared nets are dont_touch, or later repairs
# would split them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_cells $master]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_cells $master]] getNet]
  if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      dict lappend tie_loads $master [list $iterm $inst [expr {$y / round(20.0 * $dbu)}] $x]
    }
  }
}
set ties_before 0
set ties_after 0
foreach master [dict keys $tie_loads] {
  set output [dict get $tie_cells $master]
  set loads [lsort -integer -index 2 [lsort -integer -index 3 [dict get $tie_loads $master]]]
  set groups {}
  set group {}
  foreach load $loads {
    lassign [lindex $group 0] first_iterm first_inst first_row first_x
    if {[llength $group] == $tie_fanout || ([llength $group] > 0
        && ([lindex $load 2] != $first_row || [lindex $load 3] - $first_x > round(40.0 * $dbu)))} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  set old_ties {}
  foreach load $loads {
    dict set old_ties [[lindex $load 1] getName] 1
  }
  incr ties_before [dict size $old_ties]
  set kept {}
  foreach group $groups {
    set tie [lindex $group [expr {[llength $group] / 2}] 1]
    set net [[$tie findITerm $output] getNet]
    foreach load $group {
      set iterm [lindex $load 0]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    dict set kept [$tie getName] $net
  }
  foreach name [dict keys $old_ties] {
    if {![dict exists $kept $name]} {
      set inst [$block findInst $name]
      set net [[$inst findITerm $output] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  foreach net [dict values $kept] {
    set_dont_touch [get_nets [$net getName]]
  }
  incr ties_after [dict size $kept]
}
puts "ties: $ties_before tie cells merged into $ties_after"

# Spare gates
# A group goes on each grid point and at the middle of each control module's
# cells, and the detailed placement below legalizes it with the rest. A group
# beside a spare flop first fills that flop's low tie net up to the fanout
# limit, so it needs one tie cell of its own instead of two.
set db [ord::get_db]
lassign [spare_grid] points channel_bottom channel_top
set spare_points {}
foreach point $points {
  lappend spare_points [lrange $point 2 3]
}
set keepout [expr {round(($pin_edge_strip + $bank_halo) * $dbu)}]
foreach module $spare_control_modules {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $module.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of the control module $module"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach inst [bank_instances] {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout
        && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
      set y [expr {min(max($y, $channel_bottom), $channel_top)}]
    }
  }
  lappend spare_points [list $x $y]
}

set spare_flop_places {}
foreach inst [spare_instances] {
  if {[[$inst getMaster] getName] in [spare_flop_masters]} {
    lappend spare_flop_places [list $inst {*}[$inst getLocation]]
  }
}
set group_width 0
foreach {kind master} $spare_gates {
  incr group_width [[$db findMaster $master] getWidth]
}
set tie_master [$db findMaster $spare_tie_low]
set tie_output [dict get $tie_cells $spare_tie_low]
set group 0
foreach point $spare_points {
  lassign $point x y
  set name [format spare_g%02d $group]
  set low_net ""
  set loads 0
  set next_x [expr {$x - $group_width / 2}]
  foreach place $spare_flop_places {
    lassign $place flop flop_x flop_y
    if {abs($flop_x - $x) < round($spare_pitch_x * $dbu / 4)
        && abs($flop_y - $y) < round($spare_pitch_y * $dbu / 4)} {
      set low_net [[$flop findITerm D] getNet]
      set loads [expr {[llength [$low_net getITerms]] - 1}]
      unset_dont_touch [get_nets [$low_net getName]]
      set next_x [[$flop getBBox] xMax]
      set y $flop_y
    }
  }
  set ties 0
  foreach {kind master} $spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    $gate setLocation $next_x $y
    $gate setPlacementStatus PLACED
    incr next_x [[$gate getMaster] getWidth]
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$low_net eq "" || $loads >= $tie_fanout} {
        set low_net [odb::dbNet_create $block ${name}_low$ties]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie$ties]
        [$tie findITerm $tie_output] connect $low_net
        $tie setLocation $next_x $y
        $tie setPlacementStatus PLACED
        incr next_x [$tie_master getWidth]
        set loads 0
        incr ties
      }
      $iterm connect $low_net
      incr loads
    }
  }
  puts [format "spare gates: %s at (%.2f, %.2f) with %d tie cells" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $ties]
  incr group
}
global_connect
protect_spares

detailed_placement
optimize_mirroring
check_placement -verbose

# Spares stay where they were legalized, so that later stages cannot move them
foreach inst [spare_instances] {
  $inst setPlacementStatus FIRM
}

# Flow checks
check_banks
check_supplies
check_constrained

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_drv.rpt
report_utilization

# Spare count and area
set spare_area 0.0
set spare_counts {}
foreach inst [spare_instances] {
  set master [$inst getMaster]
  dict incr spare_counts [$master getName]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
dict for {master count} $spare_counts {
  puts "spares: $count $master"
}
puts [format "spares: %.1f um2 with ties (limit %.1f um2)" $spare_area $spare_area_limit]
if {$spare_area > $spare_area_limit} {
  error "the spare cells take more than $spare_area_limit um2"
}
write_spare_list $build_dir/spares.txt

save_stage 4_place
write_verilog $build_dir/4_place.v
