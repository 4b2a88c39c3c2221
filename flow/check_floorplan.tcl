# Floorplan and scan check of a partition layout (DEF in PART_DEF)
set partition_dir [file dirname [file normalize [info script]]]/partition
source $partition_dir/settings.tcl
source $partition_dir/views.tcl
read_def $::env(PART_DEF)

# Targets of the specification
set target_utilization 53.0
set target_aspect 2.5
set target_chains 4
set target_chain_limit 1600
set target_banks {
  u_hist0 R0 north_west
  u_hist1 R0 north_east
  u_coef0 MX south_west
  u_coef1 MX south_east
}
set target_north_ports {ref_* win_* upd_* status_*}
set target_south_ports {rx_* can_* core_clk core_rst_n test_mode scan_*}
set limits_file [file dirname [file dirname $partition_dir]]/signoff/ec_partition.limits.toml
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> target_top_layer]} {
  error "no top_layer in $limits_file"
}

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Settings against the targets
verdict [expr {$utilization_limit <= $target_utilization}] \
  "utilization limit in the settings is $utilization_limit% (target $target_utilization%)"
verdict [expr {$scan_chains == $target_chains && $scan_chain_limit <= $target_chain_limit}] \
  "settings give $scan_chains chains of at most $scan_chain_limit flops (target $target_chains, $target_chain_limit)"
verdict [expr {[string trim $banks] eq [string trim $target_banks]}] \
  "bank orientations and corners in the settings are as planned"
verdict [expr {$north_ports eq $target_north_ports && $south_ports eq $target_south_ports}] \
  "port sides in the settings are as planned"
set top_setting [lindex [split $signal_layers -] 1]
verdict [expr {[layer_number $top_setting] <= [layer_number $target_top_layer]}] \
  "top signal layer in the settings is $top_setting (limit $target_top_layer)"
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - $target_aspect) <= 0.05}] \
  [format "core %s x %s um, aspect %.3f (target %.1f)" [microns [$core dx]] [microns [$core dy]] \
    $aspect $target_aspect]

# Utilization, both definitions
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set logic_utilization [expr {100.0 * $cell_area / ($core_area - $bank_area)}]
set total_utilization [expr {100.0 * ($cell_area + $bank_area) / $core_area}]
verdict [expr {$logic_utilization <= $target_utilization}] \
  [format "utilization %.1f%% of the core less banks (target %.1f%%)" \
    $logic_utilization $target_utilization]
puts [format "info  utilization %.1f%% counting the banks" $total_utilization]

# Banks: orientation and corner
set keepouts {}
set channel_x1 [$core xMin]
set channel_x2 [$core xMax]
foreach {name orient corner} $target_banks {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    verdict 0 "$name: [llength $found] banks match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  lassign [split $corner _] vertical horizontal
  set flush [expr {
    ($vertical eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin])
    && ($horizontal eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])}]
  verdict [expr {[$inst getOrient] eq $orient && $flush && [$inst isFixed]}] \
    "$name: [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]), planned $orient flush $corner"

  set halo [expr {round($bank_halo * $dbu)}]
  lappend keepouts "$name halo" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set strip [expr {round($pin_edge_strip * $dbu)}]
  if {$orient eq "R0"} {
    lappend keepouts "$name pin strip" [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]]
  } else {
    lappend keepouts "$name pin strip" [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
  }
  if {$horizontal eq "west"} {
    set channel_x1 [expr {max($channel_x1, [$box xMax])}]
  } else {
    set channel_x2 [expr {min($channel_x2, [$box xMin])}]
  }
}

# Keep-outs
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    dict lappend intruders "outside the core" [$inst getName]
  }
  foreach {keepout area} $keepouts {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      dict lappend intruders $keepout [$inst getName]
    }
  }
}
foreach {keepout area} $keepouts {
  set cells [expr {[dict exists $intruders $keepout] ? [dict get $intruders $keepout] : {}}]
  verdict [expr {[llength $cells] == 0}] "$keepout free of cells ([llength $cells] inside)"
}
set outside [expr {[dict exists $intruders "outside the core"] ? [dict get $intruders "outside the core"] : {}}]
verdict [expr {[llength $outside] == 0}] "cells inside the core ([llength $outside] outside)"

# Ports: sides and layers
set misplaced {}
set high_pins {}
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend high_pins $name
        }
      }
    }
    continue
  }
  incr port_count
  set side ""
  foreach pattern $target_north_ports {
    if {[string match $pattern $name]} { set side north }
  }
  foreach pattern $target_south_ports {
    if {[string match $pattern $name]} { set side south }
  }
  set box [$bterm getBBox]
  set on_side [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
  if {$side eq "" || !$on_side || [$box xMin] < $channel_x1 || [$box xMax] > $channel_x2} {
    lappend misplaced $name
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[layer_number [[$pin_box getTechLayer] getName]] > [layer_number $target_top_layer]} {
        lappend high_pins $name
      }
    }
  }
}
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([llength $names] not, such as [lrange [lsort -unique $names] 0 4])"
}
verdict [expr {[llength $misplaced] == 0}] \
  "$port_count ports at their end of the centre channel[examples $misplaced]"
verdict [expr {[llength $high_pins] == 0}] \
  "signal pins within $target_top_layer, supply pins on TopMetal1[examples $high_pins]"

# Routing layers
set text [read [open $::env(PART_DEF)]]
set signal_section [string range $text [string first "\nNETS " $text] end]
set used_layers [lsort -unique [regexp -all -inline {(?:ROUTED|NEW) (\w+)} $signal_section]]
set high_layers {}
foreach {match layer} $used_layers {
  if {[$tech findLayer $layer] ne "NULL"
      && [layer_number $layer] > [layer_number $target_top_layer]} {
    lappend high_layers $layer
  }
}
verdict [expr {[llength $high_layers] == 0}] "signal wiring within $target_top_layer ([llength $high_layers] layers above)"

# Scan chains
# A link may pass through the buffers, inverters and delay cells that repair
# inserted.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}
proc reached_from {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

set scan_masters [dict values $scan_twins]
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict set scan_flops [$inst getName] 0
  } elseif {[dict exists $scan_twins $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

for {set chain 0} {$chain < $target_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL"} {
    verdict 0 "chain $chain: no scan ports"
    continue
  }
  set net [$input getNet]
  set length 0
  set problem ""
  while {$problem eq ""} {
    set next [reached_from $net SCD]
    if {[llength $next] != 1} {
      set problem "the link after $length flops reaches [llength $next] scan inputs"
      break
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne $output_name} {
        set problem "ends at [$next getName]"
      }
      break
    }
    set flop [[$next getInst] getName]
    if {![dict exists $scan_flops $flop] || [dict get $scan_flops $flop]} {
      set problem "reaches $flop twice or a cell that is no scan flop"
      break
    }
    dict set scan_flops $flop 1
    incr length
    set net [[[$next getInst] findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "$flop drives no net"
    }
  }
  if {$problem eq ""} {
    verdict [expr {$length <= $target_chain_limit}] \
      "chain $chain: $length flops from scan_in\[$chain\] to $output_name (limit $target_chain_limit)"
  } else {
    verdict 0 "chain $chain: $problem"
  }
}
set unchained 0
dict for {flop on_chain} $scan_flops {
  if {!$on_chain} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop on a chain ($unchained not)"

set clock_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr clock_gates
  }
}
set enabled_flops 0
set enabled_gates 0
foreach target [reached_from [[$block findBTerm scan_en] getNet] SCE] {
  lassign $target kind iterm
  if {$kind ne "pin"} {
    continue
  }
  set inst [$iterm getInst]
  if {[dict exists $scan_flops [$inst getName]]} {
    incr enabled_flops
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr enabled_gates
  }
}
verdict [expr {$enabled_flops == [dict size $scan_flops] && $enabled_gates == $clock_gates}] \
  "scan_en reaches $enabled_flops of [dict size $scan_flops] scan flops and $enabled_gates of $clock_gates clock gates"

# Every flop on core_clk, directly or through clock buffers and clock gates
set clocked 0
set nets [list [[$block findBTerm core_clk] getNet]]
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $scan_flops [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr clocked
    } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
verdict [expr {$clocked == [dict size $scan_flops]}] \
  "core_clk reaches $clocked of [dict size $scan_flops] scan flops"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
