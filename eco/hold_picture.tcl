# Picture of the hold ECO's region: the centre column with the new cells
# highlighted over the routed strip. Needs the GUI, offscreen.
source [file join [file dirname [info script]] .. flow top settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
read_lef $partition_lef
read_def $build_dir/final.def
source $::env(PATCH_CELLS)

set release {}
set release_def [open $::env(RELEASE_DEF)]
while {[gets $release_def line] >= 0} {
  if {[regexp {^\s+- (\S+) sg13g2_} $line -> name]} {
    dict set release $name 1
  }
}
close $release_def

set new 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $release $name] && ![[$inst getMaster] isFiller]} {
    gui::highlight_inst $name 0
    incr new
  }
}
puts "picture: $new new cells highlighted"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $::env(AREA) -width 1600 $::env(OUT)
