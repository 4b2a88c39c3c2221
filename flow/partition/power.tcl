# Partition power grid
source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 straps lie midway between two rails, so that they never block the via
# stacks from the rails up to TopMetal1. Offsets count to a strap's centre:
# one that counts to its edge leaves 0.18 um to the rail vias' Metal5 pads,
# under the 0.21 um that Metal5 needs. The TopMetal1 straps are the supply
# pins that the top joins from TopMetal2.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_y1 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -offset $strap_offset_tm1

# Extra Metal5 straps along the pin edges
# The lane registers, the lane clock buffers and the virus hot spots sit in the
# rows just beyond each routing strip, so those rows get a strap each. The band
# moves away from the edge until it clears the regular straps.
set regular_rows [expr {round($strap_pitch_m5 / 2 / $row_height)}]
set band_rows [expr {2 * $pin_edge_straps}]
set strip_rows [expr {$pin_edge_strip / $row_height}]
foreach inst [bank_instances] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [expr {([$box yMin] / double($dbu) - $core_y1) / $row_height}]
    set first [expr {int(floor($edge - $strip_rows)) - $band_rows}]
    set step -1
  } else {
    set edge [expr {([$box yMax] / double($dbu) - $core_y1) / $row_height}]
    set first [expr {int(ceil($edge + $strip_rows))}]
    set step 1
  }
  while {($first % $regular_rows) == 0
         || ($first % $regular_rows) + $band_rows > $regular_rows} {
    incr first $step
  }
  dict set bands $first 1
}
foreach first [dict keys $bands] {
  add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 \
    -pitch [expr {2 * $row_height}] -number_of_straps $pin_edge_straps \
    -offset [expr {$first * $row_height + $row_height / 2}]
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Bank grids
# The bank supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and the
# core grid never reaches them, so Metal5 straps cross them over each bank.
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

check_supplies -floorplanning
save_stage 2_power
