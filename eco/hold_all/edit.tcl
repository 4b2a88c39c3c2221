# ADAPT_HOLD_ALL in spare cells, sourced by eco/metal_edit.tcl
# The register is a spare flop. The write decode of 0x05, its load mux, the OR
# into the merged can stage's hold bit and the changes to the read data (bit 0
# of 0x05, the ID's bits 2 to 0) take spare gates, each the nearest free one of
# its type to the cells that it joins. Nets that the release already has are
# found in its netlist by function, in nets.tcl.
source $out_dir/nets.tcl
source $out_dir/choice.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc place_of {inst_name} {
  return [centre [[ord::get_db_block] findInst $inst_name]]
}

# The found net of a function whose driver is nearest to a place
proc found_net {function place} {
  set block [ord::get_db_block]
  set best {}
  set best_distance 1e18
  foreach name [dict get $::found_nets $function] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set here [expr {$driver eq "NULL" ? $place : [centre [$driver getInst]]}]
    if {[distance $here $place] < $best_distance} {
      set best $name
      set best_distance [distance $here $place]
    }
  }
  return $best
}

# The nearest free spare gate of the given types
set used_spares {}
proc take_spare {master_names place} {
  set best {}
  set best_distance 1e18
  foreach inst [spare_instances] {
    if {[[$inst getMaster] getName] ni $master_names || [$inst getName] in $::used_spares} {
      continue
    }
    if {[distance [centre $inst] $place] < $best_distance} {
      set best $inst
      set best_distance [distance [centre $inst] $place]
    }
  }
  if {$best eq ""} {
    error "no free spare of $master_names"
  }
  lappend ::used_spares [$best getName]
  return [$best getName]
}

# One spare gate: a dict of pin and net, the output pin last. Inputs left out
# stay on their tie net.
proc spare_gate {master_name place connections} {
  set name [take_spare $master_name $place]
  connect_spare $name $connections
}

proc connect_spare {name connections} {
  dict for {pin net} $connections {
    move_pin $name $pin $net
  }
  set inst [[ord::get_db_block] findInst $name]
  set where [centre $inst]
  puts [format "eco: %s %s at (%.1f, %.1f) drives %s" $name [[$inst getMaster] getName] \
    [expr {[lindex $where 0] / $::dbu}] [expr {[lindex $where 1] / $::dbu}] $net]
  return $name
}

# A NOR of two nets, in a NOR gate or an AND-OR-invert with both AND inputs
# on the first net, whichever stands nearer
proc spare_nor {place first second output} {
  set name [take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} $place]
  if {[[[[ord::get_db_block] findInst $name] getMaster] getName] eq "sg13g2_nor2_1"} {
    connect_spare $name [list A $first B $second Y $output]
  } else {
    connect_spare $name [list A1 $first A2 $first B1 $second Y $output]
  }
}

proc pin_net {inst_name pin} {
  return [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
}

set flop $hold_all_flop
set flop_place [place_of $flop]
set file_place [centre [[[$block findNet [lindex [dict get $found_nets write] 0]] getFirstOutput] getInst]]
set read_place [place_of {u_reg_core.read_hold[0]$_DFFE_PP_}]
# held is the top bit of the error message struct in the merged can stage
set held_register {can_stage[39]$_DFF_P_}
set held_place [place_of $held_register]
set hold_all [[pin_net $flop Q] getName]

# Write decode of 0x05: address bits 7 to 4 low (found), 3 and 1 low, 2 and 0 high
spare_gate sg13g2_nand2_1 $file_place [list A [found_net a2 $file_place] B [found_net a0 $file_place] Y hold_all_a2_a0_n]
spare_nor $file_place [found_net a1 $file_place] [found_net a3 $file_place] hold_all_a1_a3_low
spare_gate sg13g2_nand2_1 $file_place [list A [found_net high_zero $file_place] B hold_all_a1_a3_low Y hold_all_upper_n]
spare_nor $file_place hold_all_a2_a0_n hold_all_upper_n hold_all_address

# Load mux, from the write strobe and the decode, then the register
spare_gate sg13g2_nand2_1 $file_place [list A [found_net write $file_place] B hold_all_address Y hold_all_load_n]
spare_gate sg13g2_inv_1 $file_place [list A hold_all_load_n Y hold_all_load]
spare_gate sg13g2_mux2_1 $flop_place [list A0 $hold_all A1 [found_net write_data0 $flop_place] S hold_all_load X hold_all_next]
move_pin $flop D hold_all_next
move_pin $flop RESET_B $hold_all_reset

# Read data. Reads start with the RAM read path idle; ID becomes 0xEC04, and
# 0x05 returns the register in bit 0.
set start [found_net start $read_place]
set valid [found_net ram_data_valid $read_place]
spare_gate sg13g2_nand2_1 $read_place [list A $start B [found_net id_address $read_place] Y hold_all_id_start_n]
spare_nor $read_place hold_all_id_start_n $valid hold_all_id_read
spare_gate sg13g2_nand2_1 $read_place [list A $start B hold_all_address Y hold_all_start_n]
spare_nor $read_place hold_all_start_n $valid hold_all_read

# Bit 2 rises for the ID, bits 1 and 0 fall, and bit 0 takes the register
# on a read of 0x05
set bit {u_reg_core.read_hold[2]$_DFFE_PP_}
spare_nor [place_of $bit] [[pin_net $bit D] getName] hold_all_id_read hold_all_read_data2_n
spare_gate sg13g2_inv_1 [place_of $bit] [list A hold_all_read_data2_n Y hold_all_read_data2]
move_pin $bit D hold_all_read_data2
set bit {u_reg_core.read_hold[1]$_DFFE_PP_}
spare_gate sg13g2_inv_1 [place_of $bit] [list A [[pin_net $bit D] getName] Y hold_all_read_data1_n]
spare_nor [place_of $bit] hold_all_read_data1_n hold_all_id_read hold_all_read_data1
move_pin $bit D hold_all_read_data1
set bit {u_reg_core.read_hold[0]$_DFFE_PP_}
spare_gate sg13g2_inv_1 [place_of $bit] [list A [[pin_net $bit D] getName] Y hold_all_read_data0_n]
spare_nor [place_of $bit] hold_all_read_data0_n hold_all_id_read hold_all_read_data0_id
spare_gate sg13g2_mux2_1 [place_of $bit] [list A0 hold_all_read_data0_id A1 $hold_all S hold_all_read X hold_all_read_data0]
move_pin $bit D hold_all_read_data0

# Hold bit of the merged can stage, ORed with the register. The register
# stands about 250 um from the stage, so a spare buffer beside it drives the
# way down.
spare_gate sg13g2_buf_1 $flop_place [list A $hold_all X hold_all_south]
spare_gate sg13g2_mux2_1 $held_place [list A0 [[pin_net $held_register D] getName] A1 hold_all_south S hold_all_south X hold_all_held]
move_pin $held_register D hold_all_held

# Used spares, and what is left of each type
set channel [open $out_dir/used_spares.txt w]
foreach name $used_spares {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set inst [$block findInst $flop]
lassign [$inst getLocation] x y
puts $channel [format "%s %s %.3f %.3f" $flop [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
close $channel
set left {}
foreach inst [spare_instances] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $::tie_cells $master_name] || [$inst getName] in $used_spares || [$inst getName] eq $flop} {
    continue
  }
  dict incr left $master_name
}
puts "eco: [llength $used_spares] spare gates and one spare flop used"
dict for {master_name count} $left {
  puts "eco: left $count $master_name"
}
