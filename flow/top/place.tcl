# Placement with the stitched chains: global, electrical repair, detailed
source [file join [file dirname [info script]] setup.tcl]
load_stage 4_scan

global_placement -timing_driven -density $place_density

# Port and partition edge buffers
# Every port that switches gets a buffer of its own, which repair then keeps. A
# partition output comes straight from a register of drive 1 inside, so it gets a
# strong buffer beside its pin and sees nothing of the wire across the strip.
buffer_ports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in {core_clk reg_clk}} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    lassign [$term getFirstPinLocation] found x y
    insert_buffer -buffer_cell $edge_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_buffer
  }
}
set edge_buffers 0
foreach inst [instances_of $partition_cell] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set side [expr {$y > [[$inst getBBox] yMin] + [[$inst getBBox] getDY] / 2 ? 1 : -1}]
    set buffer [insert_buffer -buffer_cell $edge_buffer -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $side * ($partition_halo + $row_height)}]] \
      -buffer_name edge_buffer -net_name edge_buffer]
    set_dont_touch $buffer
    incr edge_buffers
  }
}
puts "partition outputs: $edge_buffers edge buffers"

estimate_parasitics -placement
repair_design
mend_crossings

detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
save_stage 5_place
