# Partition constraints for the hand-off, one mode at a time, written out with
# the port budgets resolved against the routed clock tree
source [file dirname [info script]]/setup.tcl
load_stage final
set ::clock_tree_built 1
read_checked_sdc $::env(PART_SDC)
write_sdc -no_timestamp $::env(PART_HANDOFF_SDC)
