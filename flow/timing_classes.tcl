# Worst path into every endpoint of one level (partition, top or flat), one
# mode and corner a session, with the clock arrivals at both ends
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set paths_file $::env(PATHS)
set partitions {u_part0 u_part1 u_part2 u_part3}

if {[catch {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  if {$level eq "flat"} {
    read_verilog $::env(PARTITION_NETLIST)
  }
  link_design [expr {$level eq "partition" ? "ec_partition" : "gangkhar_ec"}]

  # Parasitics go in before the constraints, because the port budgets count
  # from the mean clock arrival, which needs the wire loads.
  read_spef $::env(SPEF)
  if {$level eq "flat"} {
    foreach instance $partitions {
      if {[get_cells -quiet $instance] eq ""} {
        error "no partition instance $instance in $::env(NETLIST)"
      }
      read_spef -path $instance $::env(PARTITION_SPEF)
    }
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
} message]} {
  puts "FAIL timing classes $level $mode $corner: $message"
  exit 1
}

# Launching clock pin of a path: the pin just behind its startpoint, since the
# path's pins run from the endpoint back to the clock source
proc launch_pin {path_end} {
  set pins [[$path_end path] pins]
  set start [get_property $path_end startpoint]
  set index [lsearch -exact $pins $start]
  if {$index < 0 || $index + 1 >= [llength $pins] || [get_property $start is_port]} {
    return ""
  }
  return [lindex $pins [expr {$index + 1}]]
}

proc arrival {pin kind} {
  if {$pin eq ""} {
    return ""
  }
  return [format %.4f [get_property $pin $kind]]
}

# One row a path: delay check, check role, endpoint, startpoint, slack,
# launching clock pin and its arrival, capturing clock pin and its arrival
proc write_paths {channel scope paths delay} {
  set launch_kind [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set capture_kind [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
  set count 0
  foreach path_end $paths {
    set launch [launch_pin $path_end]
    set capture [get_property $path_end endpoint_clock_pin]
    set capture_name [expr {$capture eq "" ? "" : [get_full_name $capture]}]
    set launch_name [expr {$launch eq "" ? "" : [get_full_name $launch]}]
    puts $channel [join [list $scope $delay [$path_end check_role] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]] \
      [format %.4f [get_property $path_end slack]] \
      $launch_name [arrival $launch $launch_kind] $capture_name [arrival $capture $capture_kind]] "\t"]
    incr count
  }
  return $count
}

set channel [open $paths_file w]
puts $channel [join [list level $level mode $mode corner $corner period $::env(CORE_PERIOD_NS) \
  setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] "\t"]

# Every endpoint's worst path, late and early
set endpoints 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  incr endpoints [write_paths $channel endpoint $paths $delay]
}

# Worst path from every data input port and into every output port, whatever
# else reaches the same endpoints
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach delay {max min} {
  write_paths $channel input [find_timing_paths -path_delay $delay -from $inputs \
    -group_path_count 100000000 -endpoint_path_count 1] $delay
  write_paths $channel output [find_timing_paths -path_delay $delay -to $outputs \
    -group_path_count 100000000 -endpoint_path_count 1] $delay
}

# Read paths of every SRAM, from its clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ RM_*"]
if {[llength $macros]} {
  set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
  write_paths $channel macro [find_timing_paths -path_delay max -from $macro_clocks \
    -group_path_count 100000000 -endpoint_path_count 1] max
}
close $channel

puts [format "timing classes %-9s %-7s %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns, %d path ends" \
  $level $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $endpoints]
