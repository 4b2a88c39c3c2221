# Picture of a routed level with its spare cells highlighted. Needs the GUI,
# offscreen.
set flow_root [file join [file dirname [file normalize [info script]]] ..]
if {$::env(LEVEL) eq "partition"} {
  source $flow_root/partition/settings.tcl
  source $flow_root/partition/views.tcl
} else {
  source $flow_root/top/settings.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lef {
    read_lef $lef
  }
  read_lef $partition_lef
}
read_def $::env(DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr spares
  }
}
puts "picture: $spares spare cells highlighted"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Without an area the offscreen window writes no image. AREA, in um, draws
# a part of the level.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -width $::env(WIDTH) -area $area $::env(OUT)
