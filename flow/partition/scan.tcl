# Partition scan: scan flops, then chains stitched by location
source [file dirname [info script]]/setup.tcl
load_stage 2_spare_flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Removes a net that drives nothing, with every driver that is then unused
proc remove_unused {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set used 1
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        remove_unused $input
      }
    }
  }
}

# Swap every flop for its scan twin
# The kit's scan flops carry two more pins than the plain ones, so odb cannot
# change the master in place. Each flop is rebuilt under its own name with the
# same connections and place, and its scan enable goes to scan_en.
set scan_masters [dict values $scan_twins]
set swapped 0
foreach flop [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $flop]]
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $scan_twins $master]} {
    error "flop [$inst getName] ($master) has no scan twin in the settings"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$placed} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Test enables of the inferred clock gates
# Synthesis ties them low. In shift every gate must pass the clock, as the
# RTL's own gates do, so each one joins scan_en and its tie-off goes.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  remove_unused $old_net
  incr gates
}
global_connect
puts "scan: $gates inferred clock gates take scan_en"

# First placement, for the chain order only
set_routing_layers -signal $signal_layers
global_placement -density $place_density

# Chains by location
# The flops are split into bands of equal count from west to east. Each chain
# runs north through the western half of its band and back south through the
# eastern half, so that both ends lie near the scan ports on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chain_length [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
  error "[llength $flops] flops need chains of $chain_length, over $scan_chain_limit"
}

set dbu [$block getDbUnitsPerMicron]
set bin_height [expr {round(20.0 * $dbu)}]
set flops [lsort -integer -index 1 $flops]
set buffer_master [$db findMaster $scan_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach part [list [lrange $band 0 $half-1] [lrange $band $half end]] direction {increasing decreasing} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $bin_height}] $flop
    }
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$flip ? "-decreasing" : "-increasing"}]
      foreach flop [lsort -integer $sense -index 1 [dict get $rows $row]] {
        lappend order [lindex $flop 0]
      }
      set flip [expr {!$flip}]
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set index 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_$index"]
    }
    set previous [$output getNet]
    incr index
  }

  # The RTL ties the scan outputs low. The port gets a net of its own, driven
  # by a buffer from the last flop, and the tie-off goes if nothing else uses it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  remove_unused $tie_net
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  }
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts "scan: chain $chain has [llength $order] flops"
}
global_connect

save_stage 3_scan
