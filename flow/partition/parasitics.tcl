# Parasitics of a routed stage, one SPEF for each corner
# The extraction runs in OpenROAD, as sign-off's does, on the stage's DEF in a
# database of its own. The stage databases carry the platform's estimated
# layer figures, vias at a tenth of their resistance, and the router's own
# extraction of the same DEF came out 4% higher in capacitance.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/views.tcl
set build_dir $::env(PART_BUILD)
set stage $::env(PART_STAGE)
read_def $build_dir/$stage.def

source $flow_dir/../common/routed.tcl
write_corner_parasitics $platform_dir/IHP_rcx_patterns.rules $build_dir/parasitics $stage \
  [list slow $rc_scale(slow) typ $rc_scale(typ) fast $rc_scale(fast)]
