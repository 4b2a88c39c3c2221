# Timing of one stage and mode (MODE = func, capture, shift or flow) at each corner
# CORNER times one corner alone, as sign-off does.
set stage $::env(STAGE)
set mode $::env(MODE)
set clock_tree_built [expr {$stage ni {2_floorplan 3_power 4_scan 5_place}}]
if {[info exists ::env(CORNER)]} {
  set stage_corners $::env(CORNER)
} elseif {$clock_tree_built} {
  set stage_corners {slow fast}
}
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Parasitics as far as the stage has come
# They come ahead of the SDC, because the port budgets count from a register's
# clock arrival as the SDC finds it.
if {$stage in {8_route 9_eco final}} {
  foreach corner $stage_corners {
    set corner_option [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$corner_option $build_dir/parasitics/${stage}_$corner.spef
  }
} elseif {$stage eq "7_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc $repo_dir/constraints/gangkhar_ec_$mode.sdc

set report $build_dir/reports/${stage}_${mode}_[join $stage_corners _].rpt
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
