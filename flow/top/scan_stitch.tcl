# Stitch the top's scan chains by location
# Each clock's flops are split west to east into its chains and ordered along a
# snake of vertical bands, so each shift hop stays short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_width * $dbu)}]
set scan_masters [dict values $scan_twins]

proc scan_order {a b} {
  lassign $a band_a x_a y_a
  lassign $b band_b x_b y_b
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  if {$band_a % 2} {
    return [expr {$y_b - $y_a}]
  }
  return [expr {$y_a - $y_b}]
}

proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A flop whose data input sees no register of its own clock is the first stage of a
# synchronizer, or an input register. Ending a chain there puts a metastable node on
# a scan output.
proc first_stage {name clock_flops} {
  set cell [lindex [dict get $clock_flops $name] 1]
  set data [get_pins -of_objects $cell -filter "name == D"]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_register_clock]
        && [dict exists $clock_flops [get_full_name [get_property $start instance]]]} {
      return 0
    }
  }
  return 1
}

set chains_of {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}

set report [open $build_dir/reports/scan_chains.txt w]
foreach clock [dict keys $chains_of] {
  set chains [dict get $chains_of $clock]

  # Scan flops of this clock
  set clock_flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict set clock_flops [get_full_name $cell] [list $inst $cell]
    }
  }
  set count [dict size $clock_flops]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$per_chain > $scan_chain_limit} {
    error "$clock has $count flops, over $scan_chain_limit a chain in [llength $chains] chains"
  }

  # West to east, then along the snake
  set by_x {}
  dict for {name flop} $clock_flops {
    lassign [[lindex $flop 0] getLocation] x y
    lappend by_x [list $x $y $name]
  }
  set by_x [lsort -integer -index 0 $by_x]

  foreach chain $chains {
    set members [lrange $by_x 0 [expr {$per_chain - 1}]]
    set by_x [lrange $by_x $per_chain end]
    set keyed {}
    foreach member $members {
      lassign $member x y name
      lappend keyed [list [expr {$x / $band}] $x $y $name]
    }
    set ordered {}
    foreach item [lsort -command scan_order $keyed] {
      lappend ordered [lindex $item 3]
    }

    # A chain that would end on a first stage swaps its last flop with the nearest
    # one that is not.
    set last [expr {[llength $ordered] - 1}]
    if {[first_stage [lindex $ordered $last] $clock_flops]} {
      set swap -1
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $ordered $index] $clock_flops]} {
          set swap $index
          break
        }
      }
      if {$swap < 0} {
        error "chain $chain holds only synchronizer first stages and input registers"
      }
      set tail [lindex $ordered $last]
      lset ordered $last [lindex $ordered $swap]
      lset ordered $swap $tail
    }

    # Wiring
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach name $ordered {
      set inst [lindex [dict get $clock_flops $name] 0]
      [$inst findITerm SCD] connect $previous
      set previous [output_net $block $inst]
    }
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $previous

    puts $report "chain $chain $clock [llength $ordered]"
    foreach name $ordered {
      puts $report "  $name"
    }
    puts "scan: chain $chain on $clock, [llength $ordered] flops, ends on [lindex $ordered end]"
  }
}
close $report
