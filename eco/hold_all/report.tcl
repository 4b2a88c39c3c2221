# Before the edit: the leaves of the synchronized core reset, the spare flops,
# and the choice of the flop and leaf for ADAPT_HOLD_ALL
set flow_root [file join [file dirname [file normalize [info script]]] .. .. flow]
set stage_corners {slow fast}
source $flow_root/top/setup.tcl
set out_dir [file normalize $::env(ECO_OUT)]
file mkdir $out_dir

read_db $::env(BASE_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE_SPEF_DIR)/final_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Root of the reset that clears ADAPT_HOLD0 and ADAPT_HOLD1
# Walk back from each register's reset pin through buffers and inverters. Both
# halves must reach the same gate, the synchronizer output ORed with test_mode.
set roots {}
foreach register {u_regfile.adapt_hold[0]$_DFFE_PP0P_ u_regfile.adapt_hold[16]$_DFFE_PP0P_} {
  set net [[[$block findInst $register] findITerm RESET_B] getNet]
  set inversions 0
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_repeater $driver]} {
      break
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2} {
    error "$register is reset through an odd number of inverters"
  }
  lappend roots [$net getName]
}
if {[lindex $roots 0] ne [lindex $roots 1]} {
  error "the hold registers are reset from different roots: $roots"
}
set root [$block findNet [lindex $roots 0]]
set root_driver [[$root getFirstOutput] getInst]
puts "report: reset root [$root getName], driven by [$root_driver getName] ([[$root_driver getMaster] getName])"

# Leaves: nets of the tree, of the root's sense, that reach reset pins
set leaves {}
set queue [list [list $root 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inversions
  set resets 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set odd [string match *inv* [[$inst getMaster] getName]]
      lappend queue [list [[$inst findITerm [expr {$odd ? "Y" : "X"}]] getNet] [expr {$inversions + $odd}]]
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets && $inversions % 2 == 0} {
    lappend leaves $net
  }
}

# Each leaf with its load, place and the worst recovery and removal slack of
# its registers
set channel [open $out_dir/reset_leaves.txt w]
puts $channel "# leaf net, loads, driver x and y (um), worst recovery slack (slow), worst removal slack (fast)"
set leaf_places {}
foreach net $leaves {
  set driver [[$net getFirstOutput] getInst]
  set recovery 1e9
  set removal 1e9
  foreach iterm [loads $net] {
    if {[[$iterm getMTerm] getName] ne "RESET_B"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/RESET_B]
    set recovery [expr {min($recovery, [get_property $pin slack_max])}]
    set removal [expr {min($removal, [get_property $pin slack_min])}]
  }
  set place [centre $driver]
  dict set leaf_places [$net getName] [list [llength [loads $net]] $place]
  puts $channel [format "%s %d %.1f %.1f %.3f %.3f" [$net getName] [llength [loads $net]] {*}$place $recovery $removal]
}
close $channel
puts "report: [llength $leaves] leaves of the core reset written to reset_leaves.txt"

# Anchor of the new register: the write strobe's driver in the register file
source $out_dir/nets.tcl
set anchor [centre [[[$block findNet [lindex [dict get $found_nets write] 0]] getFirstOutput] getInst]]

# Spare flops, each with its nearest leaf that has room for one more load
set best {}
set best_score 1e9
foreach inst [spare_instances] {
  if {![is_flop $inst]} {
    continue
  }
  set place [centre $inst]
  set clock [[$inst findITerm CLK] getNet]
  set nearest {}
  set nearest_distance 1e9
  dict for {name info} $leaf_places {
    lassign $info fanout leaf_place
    if {$fanout >= $max_fanout} {
      continue
    }
    set leaf_distance [distance $place $leaf_place]
    if {$leaf_distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $leaf_distance
    }
  }
  set score [expr {$nearest_distance + [distance $place $anchor]}]
  puts [format "report: spare flop %s at (%.1f, %.1f), clock %s with %d loads, leaf %s %.1f um away, register file %.1f um away" \
    [$inst getName] {*}$place [$clock getName] [llength [loads $clock]] $nearest $nearest_distance [distance $place $anchor]]
  if {$nearest ne "" && $score < $best_score} {
    set best [list [$inst getName] $nearest]
    set best_score $score
  }
}
if {![llength $best]} {
  error "no spare flop has a reset leaf with room"
}
lassign $best flop leaf
puts "report: chosen flop $flop on reset leaf $leaf ([lindex [dict get $leaf_places $leaf] 0] loads)"
set channel [open $out_dir/choice.tcl w]
puts $channel "# Written by eco/hold_all/report.tcl from the release layout"
puts $channel [list set hold_all_flop $flop]
puts $channel [list set hold_all_reset $leaf]
close $channel

# The endpoints that the change passes through, as they stand
foreach pin {u_regfile.adapt_hold[0]$_DFFE_PP0P_/D can_stage[39]$_DFF_P_/D u_reg_core.read_hold[0]$_DFFE_PP_/D
             u_reg_core.read_hold[1]$_DFFE_PP_/D u_reg_core.read_hold[2]$_DFFE_PP_/D} {
  set found [get_pins $pin]
  puts [format "report: %s setup slack %.3f ns (slow), hold slack %.3f ns (fast)" $pin \
    [get_property $found slack_max] [get_property $found slack_min]]
}
