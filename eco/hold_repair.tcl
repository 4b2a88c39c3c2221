# Repair of the hold ECO on its routed wires
# Fanout, slew and capacitance, then setup and hold, are repaired on the
# extracted parasitics of the edited layout, as in the flow's routed repair,
# but only the patch cells may change size and only new buffers are added. Release cells keep their cell and
# place, and only the nets whose pins change are routed again.
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow top setup.tcl]
source [file join [file dirname [info script]] .. flow common routed.tcl]
read_db $build_dir/1_edit.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
foreach corner $stage_corners {
  read_spef -corner $corner $build_dir/parasitics/1_edit_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
source $::env(PATCH_CELLS)
set patch_names {}
foreach cell $patch_cells {
  dict set patch_names [string map {[ \\[ ] \\]} [lindex $cell 0]] 1
}
set release_places {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_names [$inst getName]]} {
    dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    set_dont_touch [$inst getName]
  }
}
set before [net_pins]

# Repair, with the release cells firm so that no step makes room by moving one
dict for {name place} $release_places {
  [$block findInst $name] setPlacementStatus FIRM
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design

# The new paths are repaired to 0.3 ns of setup slack, which the release met
# everywhere (0.61 ns at the slow corner), so no release path is a target.
set eco_setup_margin 0.3
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin

# New cells into free sites
detailed_placement
dict for {name place} $release_places {
  [$block findInst $name] setPlacementStatus [lindex $place 3]
}
check_placement

set moved 0
set resized 0
dict for {name place} $release_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "release instance $name is gone"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    incr moved
    puts "eco repair: moved $name from [lrange $place 0 2] to [$inst getLocation] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] ne [lindex $place 4]} {
    incr resized
  }
}
puts "eco repair: $moved release instances moved, $resized resized"
if {$moved} {
  error "the repair moved release instances"
}

# Wires of changed and new nets
unroute_changed_nets $before
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/2_repair_drc.rpt -verbose 1
set_thread_count $threads
check_antennas -report_file $build_dir/reports/2_repair_antennas.rpt
connect_supplies
save_stage 2_repair
