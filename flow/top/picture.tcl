# Picture of the strip at one stage, drawn from its DEF by the open tools
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
read_lef $partition_lef
read_def $build_dir/$stage.def

# The supply straps hide the cells, so the picture leaves them out.
save_image -width 3000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
