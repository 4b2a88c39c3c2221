# Placement with the stitched chains: global, electrical repair, detailed
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
mend_crossings

detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
save_stage 5_place
