# Detailed route
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_global_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -verbose 1

# Timing on extracted wires
# The tree was balanced on estimated wires, so hold is repaired once more on the
# extracted layout.
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $build_dir/reports/8_route_drc.rpt]
check_antennas -report_file $build_dir/reports/8_antennas.rpt

save_stage 8_route
