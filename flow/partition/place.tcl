# Partition placement
source [file dirname [info script]]/setup.tcl
load_stage 3_scan
read_checked_sdc $::env(PART_SDC)
check_constrained

# Global placement
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density

# Electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design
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
