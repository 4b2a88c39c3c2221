# Fill, supplies and the final database and netlist
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage 9_eco
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
protect_spares

# Fill without decap cells, which break Metal1 spacing (M1.b) beside the rails
filler_placement $fill_cells
connect_supplies
check_placement
check_spares final

save_stage final
write_verilog $build_dir/final.v
