# Detailed route
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 7_global_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
protect_spares

set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/8_route_drc.rpt -verbose 1

check_antennas -report_file $build_dir/reports/8_antennas.rpt

check_spares 8_route
save_stage 8_route
