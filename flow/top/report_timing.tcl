# Timing of one stage and mode (MODE = func, capture, shift or flow) at each corner
set stage $::env(STAGE)
set mode $::env(MODE)
set clock_tree_built [expr {$stage ni {2_floorplan 3_power 4_scan 5_place}}]
if {$clock_tree_built} {
  set stage_corners {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$stage.odb
read_sdc $repo_dir/constraints/gangkhar_ec_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Parasitics as far as the stage has come
if {$stage in {8_route final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {$stage eq "7_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $stage_corners {
  set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  set wns [worst_slack {*}$corner_option -max]
  set tns [total_negative_slack {*}$corner_option -max]
  set hold [worst_slack {*}$corner_option -min]
  puts [format "%s %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode $corner $wns $tns $hold]
}
