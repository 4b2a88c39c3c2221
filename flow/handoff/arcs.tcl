# Port arcs of the routed partition at one corner, measured as its Liberty
# view defines them: ideal edges at the ports, the 20 fF load on every output,
# propagated clocks and neither uncertainty nor derates
source [file join [file dirname [info script]] views.tcl]
set corner $::env(CORNER)

foreach lef $lefs {
  read_lef $lef
}
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ec_partition
read_spef $::env(SPEF)

# Inputs and outputs at the clock edge itself
set period $::env(CORE_PERIOD_NS)
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_output_delay 0 -clock core_clk [all_outputs]

# Worst slack of the paths from or to one port, or "" where there is none.
# A search frees the paths of the one before, so each slack is taken at once.
proc port_slack {direction port side} {
  set ends [find_timing_paths $direction $port -path_delay $side]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup and hold constraints of each input, and the latest and earliest
# clock-to-output of each output, in ns
set channel [open $::env(OUT_ARCS) w]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  set late [port_slack -from $port max]
  set early [port_slack -from $port min]
  if {$late eq "" || $early eq ""} {
    puts $channel "$name input none"
    continue
  }
  puts $channel [format "%s input %.5f %.5f" $name [expr {$period - $late}] [expr {-$early}]]
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set late [port_slack -to $port max]
  set early [port_slack -to $port min]
  if {$late eq "" || $early eq ""} {
    puts $channel "$name output none"
    continue
  }
  puts $channel [format "%s output %.5f %.5f" $name [expr {$period - $late}] $early]
}
close $channel
