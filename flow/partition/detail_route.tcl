# Partition detailed route
source [file dirname [info script]]/setup.tcl
load_stage 6_global_route
protect_spares
set ::clock_tree_built 1
read_checked_sdc $::env(PART_SDC)

set_routing_layers -signal $signal_layers
set_thread_count $router_threads
detailed_route -output_drc $report_dir/7_route_drc.rpt -verbose 1
set_thread_count 4

# Wiring and antennas after the route
check_placement -verbose
if {[check_antennas -report_file $report_dir/7_route_antenna.rpt] != 0} {
  error "antenna violations after detailed route, see the report"
}
check_spares $build_dir/spares.txt
save_stage 7_route
