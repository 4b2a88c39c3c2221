# Partition floorplan: outline, rows, banks, keep-outs and ports
source [file dirname [info script]]/setup.tcl

read_verilog $::env(PART_NETLIST)
link_design ec_partition
set_dont_use $dont_use_cells
read_checked_sdc $::env(PART_SDC)

# Drop the synthesis buffers
remove_buffers

# Outline on whole sites and rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_sites [expr {round($core_width / $site_width)}]
set core_rows [expr {round($core_height / $row_height)}]
set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $core_sites * $site_width}]
set core_y2 [expr {$core_y1 + $core_rows * $row_height}]
set die_x2 [expr {$core_x2 + $core_margin_x}]
set die_y2 [expr {$core_y2 + $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x2 $die_y2] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
set core [$block getCoreArea]
if {[$core xMin] != round($core_x1 * $dbu) || [$core yMin] != round($core_y1 * $dbu)
    || [$core xMax] != round($core_x2 * $dbu) || [$core yMax] != round($core_y2 * $dbu)} {
  error "the core was snapped away from the planned outline"
}
puts [format "core %.2f x %.2f um, %d sites by %d rows" \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $core_sites $core_rows]

# Tracks
# Metal1 to Metal5 follow the cell grid rather than the kit's own pitches,
# which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Banks flush with the core corners
# History banks keep R0 so that their pins face south into the lane channel,
# coefficient banks are mirrored (MX) so that theirs face north.
set bank_lef [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank_lef getWidth]) / $dbu}]
set bank_height [expr {double([$bank_lef getHeight]) / $dbu}]
foreach {name orient corner} $banks {
  set inst [find_bank $name]
  switch $corner {
    north_west { set x $core_x1; set y [expr {$core_y2 - $bank_height}] }
    north_east { set x [expr {$core_x2 - $bank_width}]; set y [expr {$core_y2 - $bank_height}] }
    south_west { set x $core_x1; set y $core_y1 }
    south_east { set x [expr {$core_x2 - $bank_width}]; set y $core_y1 }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
check_banks

# Keep-outs
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# A strip along each pin edge stays free of cells, so the router can fan out
# the bank pins and the hold buffers land just beyond it.
set strip [expr {round($pin_edge_strip * $dbu)}]
foreach inst [bank_instances] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $strip}]
    set y2 [$box yMin]
  } else {
    set y1 [$box yMax]
    set y2 [expr {[$box yMax] + $strip}]
  }
  odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] $y2
}

# Ports at the two ends of the centre channel
set channel_x1 [expr {$core_x1 + $bank_width + $port_inset}]
set channel_x2 [expr {$core_x2 - $bank_width - $port_inset}]
set placed_ports {}
foreach {edge patterns} [list top $north_ports bottom $south_ports] {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$channel_x1-$channel_x2
  lappend placed_ports {*}$names
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "port [get_full_name $port] has no edge in the settings"
  }
}
place_pins -hor_layers $port_layer_horizontal -ver_layers $port_layer_vertical

save_stage 1_floorplan
