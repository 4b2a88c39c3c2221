# One routed level (LEVEL = partition or top) at one corner (CORNER) and
# mode (MODE), with its extracted wires and propagated clocks
set common_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

# Parasitics come ahead of the constraints, because the port budgets count
# from a register's clock arrival as the SDC finds it.
if {$level eq "partition"} {
  set ::env(PART_CORNERS) $corner
  source $common_dir/../partition/setup.tcl
  load_stage final
  read_corner_parasitics final
  set ::clock_tree_built 1
  read_checked_sdc $common_dir/../../constraints/ec_partition_$mode.sdc
} else {
  set stage_corners $corner
  source $common_dir/../top/setup.tcl
  read_db $build_dir/final.odb
  source $platform_dir/setRC.tcl
  read_spef $build_dir/parasitics/final_$corner.spef
  set clock_tree_built 1
  read_sdc $repo_dir/constraints/gangkhar_ec_$mode.sdc
}
set report_dir $build_dir/reports
file mkdir $report_dir
source $common_dir/clock_gates.tcl
