# Strip power grid and supply taps
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# TopMetal2 runs the whole strip, over the partitions too. The lower layers stay in
# the channels and the centre column, because the partitions' outlines close them.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing \
  -offset $m5_offset
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -spacing $tm2_gap \
  -offset $tm2_offset -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, so the top only drops vias from TopMetal2.
define_pdn_grid -name partition -macro -cells $partition_cell -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs
# Their supply pins run upright on Metal4. Metal5 straps cross them and meet the top's
# TopMetal1.
define_pdn_grid -name sram -macro -cells $top_sram -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Supply taps
# Six VDD and six VSS taps alternate along the centreline, one twelfth of the strip
# apart. VDD taps sit on the strap just north of the centreline, VSS taps on the one
# just south of it. They are the design's only supply pins, so the IR analysis feeds
# the grid there and nowhere else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {round($tap_size * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set terms($net_name) [odb::dbBTerm_create $net $net_name]
  $terms($net_name) setIoType INOUT
  $terms($net_name) setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
}
set offset [expr {$tm2_gap / 2 + $tm2_width / 2}]
for {set tap 0} {$tap < $tap_count} {incr tap} {
  set net_name [expr {$tap % 2 ? "VSS" : "VDD"}]
  set x [expr {round(($tap + 0.5) * $tap_pitch * $dbu)}]
  set y [expr {round(($net_name eq "VDD" ? $centre_y + $offset : $centre_y - $offset) * $dbu)}]
  set on_strap 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tm2 && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half
          && [$box yMin] <= $y - $half && [$box yMax] >= $y + $half} {
        set on_strap 1
      }
    }
  }
  if {!$on_strap} {
    error "tap $tap ($net_name) at ([expr {$x / $dbu}], [expr {$y / $dbu}]) misses its TopMetal2 strap"
  }
  set pin [odb::dbBPin_create $terms($net_name)]
  odb::dbBox_create $pin $tm2 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  puts [format "tap %2d %s at (%.2f, %.2f)" $tap $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Ports
# Samples enter and leave at the middle of the strip, next to the solver. The register
# port and the test pins enter at the west end, in the two channel mouths, since
# u_part0 fills the rest of that edge. Pins keep clear of the TopMetal1 straps,
# whose via stacks down to the edge rails land on Metal4.
set excludes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        set x0 [expr {double([$box xMin]) / $dbu - 1.0}]
        set x1 [expr {double([$box xMax]) / $dbu + 1.0}]
        foreach edge {top bottom} {
          lappend excludes -exclude [format "%s:%.2f-%.2f" $edge $x0 $x1]
        }
      }
    }
  }
}
set_io_pin_constraint -pin_names [port_names {ref_*}] -region $north_port_region
set_io_pin_constraint -pin_names [port_names {rx_* can_* core_clk core_rst_n}] -region $south_port_region
set_io_pin_constraint -pin_names [port_names {reg_*}] -region $west_north_region
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] -region $west_south_region
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# Checks
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage 3_power
