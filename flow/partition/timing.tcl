# Placed timing of one mode at the slow corner
source [file dirname [info script]]/setup.tcl
load_stage $::env(PART_STAGE)
set mode $::env(PART_MODE)
read_checked_sdc $::env(PART_SDC)
check_constrained

estimate_parasitics -placement
set prefix $report_dir/$::env(PART_STAGE)_$mode
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set figures [format "mode %s: worst slack %.3f ns, TNS %.3f ns" $mode $wns $tns]
puts $figures
set channel [open $prefix.summary w]
puts $channel $figures
close $channel
