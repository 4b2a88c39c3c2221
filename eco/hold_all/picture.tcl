# Picture of the edited region: used spares and the cells whose data pins
# moved in one colour each, free spares in another, and the rerouted nets
set flow_root [file join [file dirname [file normalize [info script]]] .. .. flow]
source $flow_root/top/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
read_lef $partition_lef
read_def $::env(DEF)
set block [ord::get_db_block]

set used {}
set channel [open $::env(USED_SPARES)]
foreach line [split [string trim [read $channel]] \n] {
  lappend used [lindex $line 0]
}
close $channel

# A DEF keeps the backslashes of bus bits in instance names
set counts {free 0 used 0 moved 0 nets 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string map {\\ {}} $name] in $::env(MOVED_CELLS)} {
    gui::highlight_inst $name 2
    dict incr counts moved
  } elseif {$name in $used} {
    gui::highlight_inst $name 1
    dict incr counts used
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 0
    dict incr counts free
  }
}
foreach net [$block getNets] {
  if {[string match hold_all_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
    dict incr counts nets
  }
}
puts "picture: [dict get $counts used] used spares, [dict get $counts free] free, [dict get $counts moved] edited cells, [dict get $counts nets] new nets"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(WIDTH) -area $::env(AREA) $::env(OUT)
