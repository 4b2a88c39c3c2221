# First placement and scan stitching
source [file join [file dirname [info script]] setup.tcl]
load_stage 3_power

global_placement -density $place_density

source [file join $flow_dir scan_stitch.tcl]

save_stage 4_scan
