# Strip floorplan: partitions, centre column, SRAMs, keep-outs and ports
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lef {
  read_lef $lef
}
read_lef $partition_lef
read_verilog $::env(TOP_NETLIST)
link_design gangkhar_ec
read_sdc $::env(TOP_SDC)

# Partition outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster $partition_cell]
set lef_width [expr {double([$partition_master getWidth]) / $dbu}]
set lef_height [expr {double([$partition_master getHeight]) / $dbu}]
if {abs($lef_width - $partition_width) > 0.001 || abs($lef_height - $partition_height) > 0.001} {
  error "the partition LEF is $lef_width x $lef_height um, settings.tcl plans $partition_width x $partition_height"
}

# Die and core
# The core fills the die, as no ring is drawn at this level.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# Tracks on the cell grid, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions west to east
# u_part0 and u_part1 abut west of the centre column, u_part2 and u_part3 east of it.
set partitions [lsort -command compare_partition [instances_of $partition_cell]]
if {[llength $partitions] != 4} {
  error "expected four $partition_cell instances, found [llength $partitions]"
}
foreach inst $partitions x [list 0 $partition_width $centre_x1 [expr {$centre_x1 + $partition_width}]] {
  place_macro -macro_name [$inst getName] -location [list $x $south_channel_height] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.2f, %.2f) R0" [$inst getName] $x $south_channel_height]
}

# SRAMs in the centre column
# The correlation RAM sits against the north channel in R0 and the noise RAM against
# the south channel in MX, so both pin edges face the solver between them. Each halo
# ends on the channel boundary, to leave the channels their full height.
set sram_master [[ord::get_db] findMaster $top_sram]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_x [expr {$site_width * floor(($centre_x0 + ($centre_width - $sram_width) / 2) / $site_width)}]
set corr_y [expr {$south_channel_height + $partition_height - $sram_halo - $sram_height}]
set noise_y [expr {$south_channel_height + $sram_halo}]
set corr_y [expr {0.42 * floor($corr_y / 0.42)}]
set noise_y [expr {0.42 * ceil($noise_y / 0.42)}]
foreach {name orient y} [list u_corr_ram R0 $corr_y u_noise_ram MX $noise_y] {
  set inst [find_instance $top_sram $name]
  place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at (%.2f, %.2f) %s" [$inst getName] $sram_x $y $orient]
}

# Keep-outs
# Rows go where a partition and its halo stand. Across the centre column, the band
# of each SRAM and its halo loses its rows as well, since the slivers beside an SRAM
# are too narrow for both supplies' straps.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set halo [expr {round($sram_halo * $dbu)}]
set column_x0 [expr {round($centre_x0 * $dbu)}]
set column_x1 [expr {round($centre_x1 * $dbu)}]
foreach inst [instances_of $top_sram] {
  set box [$inst getBBox]
  set band_y0 [expr {[$box yMin] - $halo}]
  set band_y1 [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $block $column_x0 $band_y0 $column_x1 $band_y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $column_x0 && [$row_box xMax] <= $column_x1
        && [$row_box yMin] < $band_y1 && [$row_box yMax] > $band_y0} {
      odb::dbRow_destroy $row
    }
  }
}
set halo [expr {round($partition_halo * $dbu)}]
foreach inst $partitions {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
    [expr {min([[$block getDieArea] xMax], [$box xMax] + $halo)}] [expr {[$box yMax] + $halo}]
}

# Spare flops
# They go in ahead of the scan swap, so that they become scan flops like every
# other register and join the chains.
if {![dict exists $scan_twins $spare_flop_master]} {
  error "$spare_flop_master has no scan twin"
}
set clock_net [[$block findBTerm core_clk] getNet]
set spare_flops {}
for {set index 0} {$index < $spare_flop_count} {incr index} {
  set name [format spare_f%02d $index]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop_master] $name]
  [$flop findITerm CLK] connect $clock_net
  foreach {pin tie_master level} [list D $spare_tie_low low RESET_B $spare_tie_high high] {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${name}_tie$level]
    set net [odb::dbNet_create $block ${name}_$level]
    [$tie findITerm [dict get $tie_cells $tie_master]] connect $net
    [$flop findITerm $pin] connect $net
  }
  lappend spare_flops $name
}

# Scan flops
source [file join $flow_dir scan_swap.tcl]

# Spare flop places
# Each flop stands between its two ties and stays there through both global
# placements. Detailed placement then makes it legal.
set points [spare_points $spare_flop_channel_pitch $spare_flop_column_pitch]
if {[llength $points] != $spare_flop_count} {
  error "the spare flop pitches give [llength $points] places for $spare_flop_count flops"
}
foreach name $spare_flops point $points {
  lassign $point x y
  set flop [$block findInst $name]
  set tie_low [$block findInst ${name}_tielow]
  set tie_high [$block findInst ${name}_tiehigh]
  set flop_width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
  set tie_width [expr {double([[$tie_low getMaster] getWidth]) / $dbu}]
  place_on_grid $flop $x $y
  lassign [$flop getLocation] flop_x flop_y
  set x [expr {double($flop_x) / $dbu}]
  set y [expr {double($flop_y) / $dbu}]
  place_on_grid $tie_low [expr {$x - $tie_width}] $y
  place_on_grid $tie_high [expr {$x + $flop_width}] $y
  foreach inst [list $flop $tie_low $tie_high] {
    $inst setPlacementStatus FIRM
  }
  puts [format "spare flop %s (%s) at (%.1f, %.1f)" $name [[$flop getMaster] getName] $x $y]
}

save_stage 2_floorplan
