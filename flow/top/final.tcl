# Fill, supplies and the final database, netlist and parasitics
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Fill without decap cells, which break Metal1 spacing (M1.b) beside the rails
filler_placement $fill_cells
connect_supplies
check_placement

save_stage final
write_verilog $build_dir/final.v

# Parasitics for the hand-off views, after the database is written
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $build_dir/final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
