# Partition placement
source [file dirname [info script]]/setup.tcl
load_stage 3_scan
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
  if {[llength [$net getBTerms]]} {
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
detailed_placement
optimize_mirroring
check_placement -verbose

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

save_stage 4_place
write_verilog $build_dir/4_place.v
