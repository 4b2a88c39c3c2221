# Antenna cells at the partition edges, global route, antenna and timing repair
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
protect_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $diode_cell]

# Partition edges
# The partition's abstract carries no antenna model of its own gates and drivers,
# so the router can't see the charge that a net across its edge collects. Each
# partition input gets a diode beside its pin, and each top gate that a partition
# output drives gets one beside its input.
proc add_diode {net x y name} {
  set inst [odb::dbInst_create $::block $::diode_master $name]
  $inst setLocation [expr {round($x / $::site_width) * round($::site_width * $::dbu)}] \
    [expr {round($y / $::row_height) * round($::row_height * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set edge_diodes 0
foreach inst [instances_of $partition_cell] {
  set box [$inst getBBox]
  set partition_y1 [expr {double([$box yMax]) / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set outside [expr {$y > $partition_y1 - 1 ? $y + $partition_halo + $row_height : $y - $partition_halo - 2 * $row_height}]
    if {[$iterm isInputSignal]} {
      add_diode $net $x $outside "antenna_[$inst getName]_[incr edge_diodes]"
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      add_diode $net [expr {double($load_x) / $dbu}] [expr {double($load_y) / $dbu}] \
        "antenna_[$inst getName]_[incr edge_diodes]"
    }
  }
}
puts "antenna cells at partition edges: $edge_diodes"
connect_supplies
detailed_placement
check_placement

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $build_dir/reports/7_congestion.rpt -verbose

# Timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
mend_crossings
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_congestion_repaired.rpt

# Antennas found on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
connect_supplies
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
check_spares 7_global_route
save_stage 7_global_route
