# Clock tree of a routed level: its cells, leaves and gates, and the clock
# arrival at its registers
source [file join [file dirname [file normalize [info script]]] routed_level.tcl]
set block [ord::get_db_block]
set output [open $report_dir/clock_tree_$corner.txt w]
proc show {line} {
  puts $line
  puts $::output $line
}

# Registers and gates
set registers 0
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match spare_* [$inst getName]]} {
    incr registers
  }
}
set gated {}
set gate_counts {inferred 0 rtl 0}
set behind {inferred 0 rtl 0}
foreach gate [clock_gates] {
  set kind [gate_kind $gate]
  set below [gated_registers $gate]
  dict incr gate_counts $kind
  dict incr behind $kind [llength $below]
  lappend gated {*}$below
}
set gated [lsort -unique $gated]
dict for {kind count} $gate_counts {
  show [format "gates: %s %d, %d registers behind them, %.1f per gate" $kind $count \
    [dict get $behind $kind] [expr {$count ? double([dict get $behind $kind]) / $count : 0}]]
}
show [format "gates: %d registers of %d gated (%.1f%%), spare flops left out" \
  [llength $gated] $registers [expr {100.0 * [llength $gated] / $registers}]]

# Tree of each clock
# A leaf is a net that drives a register or gate clock pin.
set arrivals [clock_arrivals arrival_max_rise]
set gated_names {}
foreach inst $gated {
  dict set gated_names [$inst getName] 1
}
foreach clock {core_clk reg_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    continue
  }
  set cells {}
  set leaves 0
  set sinks {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::clock_cell_pattern $master]} {
        dict incr cells $master
        if {[set below [output_net $inst]] ne ""} {
          lappend pending $below
        }
      } elseif {$master eq $gate_master && $pin eq "CLK"} {
        set leaf 1
        lappend pending [output_net $inst]
      } elseif {$pin eq "CLK" && [is_register $inst]} {
        set leaf 1
        if {![string match spare_* [$inst getName]]} {
          lappend sinks [$inst getName]
        }
      }
    }
    incr leaves $leaf
  }
  set cell_list {}
  foreach master [lsort -dictionary [dict keys $cells]] {
    lappend cell_list "[dict get $cells $master] $master"
  }
  show "tree: $clock [tcl::mathop::+ 0 {*}[dict values $cells]] cells ([join $cell_list {, }])"
  show "tree: $clock $leaves leaves, [llength $sinks] registers"

  # Insertion delay, late arrivals with the derate
  set groups [list all {} gated {} ungated {}]
  foreach name $sinks {
    set arrival [dict get $arrivals $name/CLK]
    dict lappend groups all $arrival
    dict lappend groups [expr {[dict exists $gated_names $name] ? "gated" : "ungated"}] $arrival
  }
  dict for {group values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    show [format "insertion: %s %s %s registers (%d): min %.3f, mean %.3f, max %.3f ns, spread %.3f ns" \
      $corner $clock $group [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  }
}

# Bank read registers
# They take the banks' read data straight from the pins, through buffers at
# most, and the read leaves them about 1.35 ns of the cycle.
if {$level eq "partition"} {
  set readers {}
  foreach bank [bank_instances] {
    foreach iterm [$bank getITerms] {
      if {[$iterm isOutputSignal] && [string match *DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach load [pins_below [$iterm getNet]] {
          if {[[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} {
            dict set readers [[$load getInst] getName] 1
          }
        }
      }
    }
  }
  set groups {read {} other {}}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![is_register $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set group [expr {[dict exists $readers [$inst getName]] ? "read" : "other"}]
    dict lappend groups $group [dict get $arrivals [$inst getName]/CLK]
  }
  dict for {group values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    show [format "insertion: %s bank %s registers (%d): min %.3f, mean %.3f, max %.3f ns, spread %.3f ns" \
      $corner $group [llength $values] $low [mean $values] $high [expr {$high - $low}]]
  }
}
close $output
