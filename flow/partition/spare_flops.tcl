# Partition spare flops, added before the scan swap
source [file dirname [info script]]/setup.tcl
load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set scan_width [[$db findMaster [dict get $scan_twins $spare_flop_master]] getWidth]

# Legal site for a cell of the given width, in the row that holds y
proc legal_site {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set snapped [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    if {$snapped >= [$box xMin] && $snapped + $width <= [$box xMax]} {
      return [list $snapped [$box yMin] [$row getOrient]]
    }
  }
  error "no row has room for a spare flop at ($x, $y)"
}

# One flop in each column of the spare grid, on alternate rows
# The flops are fixed at their sites, so that the scan stitching orders them
# by their final place and the tree builder finds them there. Each flop's
# clock pin is on core_clk with the ungated registers and its data input is
# tied low. Its reset is tied inactive until the clock tree stage moves it to
# a leaf of the core_rst_n tree.
lassign [spare_grid] points
set columns [expr {[lindex $points end 0] + 1}]
set rows [expr {[llength $points] / $columns}]
if {$spare_flops > $columns} {
  error "$spare_flops spare flops for $columns grid columns"
}
for {set index 0} {$index < $spare_flops} {incr index} {
  set column_points [lsearch -all -inline -exact -integer -index 0 $points $index]
  lassign [lindex $column_points [expr {$index % $rows}]] column row x y
  set name [format spare_f%02d $index]
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] $name]
  [$flop findITerm CLK] connect $clock_net

  set low [odb::dbNet_create $block ${name}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tie_low]
  [$tie findITerm [dict get $tie_cells $spare_tie_low]] connect $low
  [$flop findITerm D] connect $low

  set high [odb::dbNet_create $block ${name}_high]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${name}_tie_high]
  [$tie findITerm [dict get $tie_cells $spare_tie_high]] connect $high
  [$flop findITerm RESET_B] connect $high

  lassign [legal_site $x $y $scan_width] site_x site_y orient
  $flop setOrient $orient
  $flop setLocation $site_x $site_y
  $flop setPlacementStatus FIRM
  puts [format "spare flop: %s at (%.2f, %.2f) %s" $name \
    [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $orient]
}
global_connect

save_stage 2_spare_flops
