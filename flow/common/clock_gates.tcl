# Clock gates, clock trees and the registers behind them, for the reports and
# pictures of both levels

set gate_master sg13g2_slgcp_1
set clock_cell_pattern {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$}
set register_pattern {^sg13g2_s?dfr}

proc is_register {inst} {
  return [regexp $::register_pattern [[$inst getMaster] getName]]
}

# Synthesis names the gates it infers clockgate$_N. The RTL's own gates sit
# inside ec_clock_gate as u_cell.
proc gate_kind {inst} {
  return [expr {[string match {clockgate$_*} [$inst getName]] ? "inferred" : "rtl"}]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::gate_master} {
      lappend gates $inst
    }
  }
  return $gates
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Input pins below a net, through buffers and inverters. With gates set, the
# walk also goes on through each clock gate's output.
proc pins_below {net {gates 0}} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pass [expr {[regexp $::clock_cell_pattern $master] || ($gates && $master eq $::gate_master
        && [[$iterm getMTerm] getName] eq "CLK")}]
      if {$pass && [set below [output_net $inst]] ne ""} {
        lappend pending $below
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Registers behind a gate, spare flops left out
proc gated_registers {gate} {
  set registers {}
  set net [output_net $gate]
  if {$net eq ""} {
    return {}
  }
  foreach iterm [pins_below $net 1] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst] && ![string match spare_* [$inst getName]]} {
      lappend registers $inst
    }
  }
  return [lsort -unique $registers]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival of every register and gate clock pin, by pin name
proc clock_arrivals {kind} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrivals [pin_name [sta::sta_to_db_pin $pin]] [get_property $pin $kind]
  }
  foreach gate [clock_gates] {
    set name [$gate getName]/CLK
    dict set arrivals $name [get_property [sta::db_to_sta_pin [$gate findITerm CLK]] $kind]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}
