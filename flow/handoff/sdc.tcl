# Constraints of one mode at one corner, with the port budgets resolved
source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)

read_db $::env(DATABASE)
foreach lib $liberty($corner) {
  read_liberty $lib
}
if {[info exists ::env(PARTITION_LIBERTY)]} {
  read_liberty $::env(PARTITION_LIBERTY)
}

# The parasitics go in first, because the mode SDC picks the reference
# register of every port budget from the clock arrivals that it finds.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)
