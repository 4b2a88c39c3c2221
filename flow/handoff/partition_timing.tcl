# Liberty view of the partition at one corner, from the given parasitics
# One corner per session, because with several loaded every arc takes the
# slow corner's clock-to-output.
source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)

read_db $::env(DATABASE)
foreach lib $liberty($corner) {
  read_liberty $lib
}

read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ec_partition_$corner -cell_name ec_partition $::env(OUT_LIBERTY)
