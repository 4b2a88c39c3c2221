# Partition global route and antenna repair
source [file dirname [info script]]/setup.tcl
load_stage 5_cts
protect_spares
set ::clock_tree_built 1
read_checked_sdc $::env(PART_SDC)

# Global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/6_global_route_congestion.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
if {[check_antennas -report_file $report_dir/6_global_route_antenna.rpt] != 0} {
  error "antenna violations remain after repair, see the report"
}

check_supplies
check_spares $build_dir/spares.txt
report_utilization
save_stage 6_global_route
