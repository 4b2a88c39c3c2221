# Picture of a routed level with its clock gates boxed and the registers
# behind them highlighted. Needs the GUI, offscreen.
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
source $flow_root/common/clock_gates.tcl

set gates [clock_gates]
set registers 0
foreach gate $gates {
  gui::highlight_inst [$gate getName] 1
  foreach register [gated_registers $gate] {
    gui::highlight_inst [$register getName] 2
    incr registers
  }
}
puts "picture: [llength $gates] clock gates boxed, $registers gated registers highlighted"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width $::env(WIDTH)
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $width -area $area $::env(OUT)

# Boxes around the gates
# A gate is a few pixels wide at the scale of a whole level, and the GUI
# draws no shape larger than an instance, so the boxes are drawn on the
# saved image, with the die's top left corner at the image's origin.
set scale [expr {$width * $dbu / double([$die dx])}]
set half $::env(BOX)
set boxes {}
foreach gate $gates {
  set box [$gate getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale / $dbu}]
  set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale / $dbu}]
  lappend boxes [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]]
}
set stroke [expr {max(2, $half / 3)}]
exec convert $::env(OUT) -fill none -stroke "#ff2020" -strokewidth $stroke -draw [join $boxes " "] $::env(OUT)
puts "picture: $::env(OUT)"
