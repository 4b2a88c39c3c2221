# Hold ECO on the routed release 1.0 top
# The patch cells go into free sites beside the registers that they join. Every
# release cell keeps its place: fillers leave for the duration, the rest stay
# firm while the new cells are legalized. The new registers hang on nearby
# clock leaves and join the scan chain of their nearest release register of
# the same kind. Only nets whose pins change lose their wires, and the router
# wires them again.
set stage_corners {slow fast}
source [file join [file dirname [info script]] .. flow top setup.tcl]
source [file join [file dirname [info script]] .. flow common routed.tcl]
source $::env(PATCH_CELLS)

read_db $::env(RELEASE_DB)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc must_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the release layout"
  }
  return $net
}

# The database keeps the brackets of bus names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Release registers by the name before their cell suffix
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set suffix [string first "\$" $name]
  if {$suffix > 0} {
    dict lappend registers [string range $name 0 [expr {$suffix - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "expected one register $name in the release layout"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Where each patch port meets the release netlist
# A tap adds loads to a release net. A cut takes a register's D pin off its
# net, whose old signal becomes the *_next input, and hands the pin to *_eco.
set taps {}
set cuts {}
set anchors {}
proc tap {port net_name} {
  set net [must_find_net $net_name]
  dict set ::taps $port $net
  dict set ::anchors $port [driver_inst $net]
}
proc tap_d {port register_name} {
  set inst [register $register_name]
  dict set ::taps $port [pin_net $inst D]
  dict set ::anchors $port $inst
}
proc cut {next_port eco_port register_name} {
  set inst [register $register_name]
  dict set ::taps $next_port [pin_net $inst D]
  dict set ::cuts $eco_port [$inst findITerm D]
  dict set ::anchors $next_port $inst
  dict set ::anchors $eco_port $inst
}

foreach bit {0 1} {
  tap core_state\[$bit\] u_reg_core.state\[$bit\]
}
tap core_request u_reg_core.u_request_sync.q
tap ready ready
tap access_write u_reg_port.hold_write
for {set bit 0} {$bit < 8} {incr bit} {
  tap access_address\[$bit\] u_reg_port.hold_address\[$bit\]
}
for {set bit 0} {$bit < 16} {incr bit} {
  tap access_wdata\[$bit\] u_reg_port.hold_wdata\[$bit\]
  cut read_hold_next\[$bit\] read_hold_eco\[$bit\] u_reg_core.read_hold\[$bit\]
}
tap ram_data_valid u_solver.read_stage2
for {set bit 0} {$bit < 5} {incr bit} {
  tap_d merge_line\[$bit\] can_stage\[[expr {34 + $bit}]\]
}
foreach bit {0 1} {
  tap write_pointer\[$bit\] u_solver.u_queue.write_pointer\[$bit\]
  tap read_pointer\[$bit\] u_solver.u_queue.read_pointer\[$bit\]
}
tap_d write_pointer_next u_solver.u_queue.write_pointer\[0\]
for {set bit 0} {$bit < 3} {incr bit} {
  tap queue_count\[$bit\] u_solver.u_queue.count\[$bit\]
}
cut head_flag tag_flag_eco u_solver.tag_flag\[1\]
for {set bit 1} {$bit < 26} {incr bit} {
  cut difference_next\[$bit\] difference_eco\[$bit\] u_solver.u_noise.difference\[$bit\]
}

# The release as it stands
set release_places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
}
set before [net_pins]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers

# Patch cells and nets
# Registers come as plain flops and take their scan twins, as the flow's scan
# swap gives every register of the top.
set new_cells {}
set new_registers {}
set clock_pins {}
set reset_pins {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set name [db_name $name]
  if {[dict exists $scan_twins $master_name]} {
    set master_name [dict get $scan_twins $master_name]
    lappend new_registers $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is in the release layout already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$net_name eq "port:clk"} {
      lappend clock_pins $iterm
      continue
    }
    if {$net_name eq "port:rst_n"} {
      lappend reset_pins $iterm
      continue
    }
    if {[string match port:* $net_name]} {
      set port [string range $net_name 5 end]
      if {[dict exists $taps $port]} {
        $iterm connect [dict get $taps $port]
        continue
      }
      if {![dict exists $cuts $port]} {
        error "patch port $port meets nothing in the release layout"
      }
      set net_name eco_hold_net_$port
    }
    set net_name [db_name $net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    $iterm connect $net
  }
}

# The cut pins leave their old nets
dict for {port iterm} $cuts {
  $iterm disconnect
  $iterm connect [must_find_net [db_name eco_hold_net_$port]]
}
puts "eco: [llength $new_cells] cells, [llength $new_registers] of them registers, [dict size $taps] taps, [dict size $cuts] cut pins"

# Targets
# Each new cell starts at the mean of the release cells that its ports name
# and of the new cells that it drives or reads. A few rounds settle the chain.
set anchor_of_inst {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  foreach {pin net_name} $pins {
    if {[string match port:* $net_name] && $net_name ni {port:clk port:rst_n}} {
      dict lappend anchor_of_inst [db_name $name] [centre [dict get $anchors [string range $net_name 5 end]]]
    }
  }
}
set sum_x 0
set sum_y 0
set count 0
dict for {name points} $anchor_of_inst {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set start [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set position {}
foreach inst $new_cells {
  dict set position [$inst getName] $start
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    if {[dict exists $anchor_of_inst $name]} {
      set points [dict get $anchor_of_inst $name]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $position $other_name]} {
          lappend points [dict get $position $other_name]
        }
      }
    }
    if {![llength $points]} {
      dict set next $name [dict get $position $name]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set position $next
}

# Nearest copy of each tapped signal
# A release register often drives its far loads through buffers. A new cell
# reads the buffered copy of the signal whose driver stands nearest to it,
# which carries the same value.
proc signal_copies {net} {
  set copies [list $net]
  set index 0
  while {$index < [llength $copies]} {
    set current [lindex $copies $index]
    incr index
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [$master getName]]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL" && $out ni $copies} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

set retapped 0
dict for {port net} $taps {
  set copies [signal_copies $net]
  if {[llength $copies] < 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $position [$inst getName]]} {
      continue
    }
    lassign [dict get $position [$inst getName]] x y
    set best $net
    set best_distance 1e30
    foreach copy $copies {
      lassign [centre [driver_inst $copy]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped patch pins read a nearer buffered copy of their signal"

# Legal sites for the new cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_places $name]} {
    $inst setPlacementStatus FIRM
  }
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x / $site_dbu) * $site_dbu}] [expr {round($y / $row_dbu) * $row_dbu}]
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name place} $release_places {
  [$block findInst $name] setPlacementStatus [lindex $place 3]
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# Clock leaf, reset and scan enable
# Each new register joins the scan chain of the nearest release register of
# its own group: ec_regfile's, the merged can stage, the solver's queue
# entries or its tag pipeline. Its clock, scan enable and reset come from the
# nearest release net of that signal that still has room under the library's
# fanout limit of 8: a core_clk leaf of the tree, a branch of the scan_en
# tree, and for the hold registers alone a branch of ec_regfile's reset.
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best {}
  set best_distance 1e30
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# A register's cell suffix tells whether it has a reset ($_DFF_PP0_) or not
# ($_DFF_P_), whose RESET_B is tied high through buffers.
proc release_registers {pattern with_reset} {
  set found {}
  dict for {name insts} $::registers {
    if {![string match $pattern $name] || [llength $insts] != 1} {
      continue
    }
    set inst [lindex $insts 0]
    if {[$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set has_reset [regexp {\$_DFFE?_[PN][PN][01]} [$inst getName]]
    if {$has_reset == $with_reset} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no release register matches $pattern"
  }
  return $found
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}

# Nets of one signal's tree as {net x y}, x and y at their driver
proc tree_nets {registers pin} {
  set found {}
  set seen {}
  foreach inst $registers {
    set net [pin_net $inst $pin]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend found [list $net {*}[centre [driver_inst $net]]]
  }
  return $found
}

set fanout_limit 8
proc attach {iterm tree} {
  lassign [centre [$iterm getInst]] x y
  set best {}
  set best_distance 1e30
  foreach entry $tree {
    lassign $entry net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance && [loads $net] < $::fanout_limit} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no net of its tree has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  return $best_distance
}

set core_registers {}
foreach inst [release_registers * 0] {
  if {![string match *reg_clk* [[pin_net $inst CLK] getName]]} {
    lappend core_registers $inst
  }
}
foreach inst [release_registers * 1] {
  if {![string match *reg_clk* [[pin_net $inst CLK] getName]]} {
    lappend core_registers $inst
  }
}
set clock_tree [tree_nets $core_registers CLK]
set scan_enable_tree [tree_nets $core_registers SCE]

# The reset of ec_regfile, traced back through its buffers to the gate that
# makes it, and every buffered copy of it
set reset_net [pin_net [lindex [release_registers u_regfile.* 1] 0] RESET_B]
while {[string match {sg13g2_buf_*} [[[driver_inst $reset_net] getMaster] getName]]} {
  set reset_net [pin_net [driver_inst $reset_net] A]
}
set reset_tree {}
foreach net [signal_copies $reset_net] {
  lappend reset_tree [list $net {*}[centre [driver_inst $net]]]
}
puts "eco: [llength $clock_tree] core_clk leaves, [llength $scan_enable_tree] scan_en nets, [llength $reset_tree] nets of the reset of ec_regfile"

set register_groups {
  u_regfile.adapt_hold* u_regfile.* 1
  can_stage* can_stage* 0
  u_solver.u_queue.entry* u_solver.u_queue.entry* 0
  u_solver.tag_hold* u_solver.tag_* 0
}
set chain_heads {}
set farthest_leaf 0
foreach name $new_registers {
  set inst [$block findInst $name]
  set group {}
  foreach {new_pattern release_pattern with_reset} $register_groups {
    if {[string match $new_pattern $name]} {
      set group [list $release_pattern $with_reset]
      break
    }
  }
  if {![llength $group]} {
    error "no register group for $name"
  }
  lassign $group release_pattern with_reset
  if {![info exists neighbours($release_pattern)]} {
    set neighbours($release_pattern) [release_registers $release_pattern $with_reset]
  }
  set distance [attach [$inst findITerm CLK] $clock_tree]
  set farthest_leaf [expr {max($farthest_leaf, $distance)}]
  attach [$inst findITerm SCE] $scan_enable_tree
  if {$with_reset} {
    attach [$inst findITerm RESET_B] $reset_tree
  }
  dict lappend chain_heads [[nearest $inst $neighbours($release_pattern)] getName] $inst
}
puts [format "eco: farthest clock leaf driver %.1f um from its new register" [expr {$farthest_leaf / double($dbu)}]]
foreach iterm [concat $clock_pins $reset_pins] {
  if {[$iterm getNet] eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock or reset"
  }
}

# Scan chains
# The release register's scan successor is found through the buffers of the
# scan path. The new registers go between the two, nearest first.
proc scan_successor {inst} {
  set nets [list [pin_net $inst Q]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set other [$iterm getInst]
      if {$pin eq "SCD"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$other getMaster] getName]]} {
        lappend nets [pin_net $other X]
      }
    }
  }
  error "no scan successor of [$inst getName]"
}

set scan_inserted 0
dict for {neighbour_name registers} $chain_heads {
  set neighbour [$block findInst $neighbour_name]
  set successor [scan_successor $neighbour]
  set net [$successor getNet]
  set last $neighbour
  set left $registers
  while {[llength $left]} {
    set next [nearest $last $left]
    set left [lsearch -all -inline -not -exact $left $next]
    [$next findITerm SCD] connect $net
    set net [pin_net $next Q]
    set last $next
    incr scan_inserted
  }
  $successor disconnect
  $successor connect $net
}
puts "eco: $scan_inserted registers joined [dict size $chain_heads] scan chains"

connect_supplies

# Nothing of the release may have moved
set moved 0
dict for {name place} $release_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "release instance $name is gone"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $moved release instances moved"
if {$moved} {
  error "the ECO moved release instances"
}

# Wires of the changed nets
unroute_changed_nets $before
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/1_edit_drc.rpt -verbose 1
set_thread_count $threads
check_antennas -report_file $build_dir/reports/1_edit_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
save_stage 1_edit
