# Timing of one mode at one stage: setup and hold over the loaded corners
source [file dirname [info script]]/setup.tcl
load_stage $::env(PART_STAGE)
set mode $::env(PART_MODE)

# Behind the tree the clocks are propagated, and routed wires take the
# parasitics of their corner. The parasitics come first, because the port
# budgets count from a register's clock arrival as the SDC finds it.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_corner_parasitics $::env(PART_STAGE)
} else {
  estimate_parasitics -placement
}
read_checked_sdc $::env(PART_SDC)
check_constrained

set prefix $report_dir/$::env(PART_STAGE)_${mode}_[join $corners _]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set figures [format "mode %s, %s: worst slack %.3f ns, TNS %.3f ns, hold %.3f ns" $mode [join $corners {, }] $wns $tns $hold]
puts $figures
set channel [open $prefix.summary w]
puts $channel $figures
close $channel
