# Partition fill and final database
source [file dirname [info script]]/setup.tcl
load_stage 8_eco
protect_spares
write_verilog $build_dir/final.v

# Decap cells are left out, because they break the kit's Metal1 spacing rule
# (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Final checks on the routed layout
if {[check_antennas -report_file $report_dir/final_antenna.rpt] != 0} {
  error "antenna violations in the final layout, see the report"
}
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set channel [open $report_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations} {
  error "$violations routing violations in the final layout, see the report"
}
check_spares $build_dir/spares.txt
report_utilization

write_db $build_dir/final.odb
write_def $build_dir/final.def
