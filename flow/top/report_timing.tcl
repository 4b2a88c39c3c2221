# Placed timing of one mode at the slow corner (MODE = func, capture or shift)
source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set stage $::env(STAGE)

read_db $build_dir/$stage.odb
read_sdc $repo_dir/constraints/gangkhar_ec_$mode.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set report $build_dir/reports/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]
puts "$stage $mode slow: setup WNS $wns ns, TNS $tns ns, hold WNS $hold ns"
