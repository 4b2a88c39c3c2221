# Parasitics of a routed stage (STAGE), one SPEF for each corner
# The extraction runs in OpenROAD, as sign-off's does, on the stage's DEF in a
# database of its own, because the stage databases carry the platform's
# estimated layer figures (vias at a tenth of their resistance).
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
read_lef $partition_lef
set stage $::env(STAGE)
read_def $build_dir/$stage.def

source [file join [file dirname [info script]] .. common routed.tcl]
write_corner_parasitics $platform_dir/IHP_rcx_patterns.rules $build_dir/parasitics $stage \
  [list slow $rc_scale(slow) typ $rc_scale(typ) fast $rc_scale(fast)]
