# Flat timing of the strip: the top's netlist linked with the partition's
# netlist for all four instances, one mode and one corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set partitions {u_part0 u_part1 u_part2 u_part3}

if {[catch {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(PARTITION_NETLIST)
  link_design gangkhar_ec

  foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
      error "no partition instance $instance in $::env(TOP_NETLIST)"
    }
  }

  # Parasitics go in before the constraints, because the port budgets count
  # from the mean clock arrival, which needs the wire loads.
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }

  set ::clock_tree_built $::env(CLOCK_TREE)
  read_sdc $::env(SDC)

  # Flat figures
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  set setup_end [get_full_name [[lindex [find_timing_paths -path_delay max -sort_by_slack] 0] pin]]
  set hold_end [get_full_name [[lindex [find_timing_paths -path_delay min -sort_by_slack] 0] pin]]

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
  set annotation [file rootname $report].annotation
  report_parasitic_annotation -report_unannotated > $annotation
  set channel [open $annotation]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "no annotation count in $annotation"
  }

  # Unannotated drivers that load nothing
  # Extraction writes no net without a load (unused RAM outputs, a spare
  # leaf of the tree), so only drivers with loads count.
  set unannotated 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      incr unannotated
    }
  }
} message]} {
  puts "FAIL flat $mode $corner: $message"
  exit 1
}

set clocks [expr {$::env(CLOCK_TREE) ? "propagated clocks" : "ideal clocks"}]
puts [format "flat %-7s %-4s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns (%s, %s, %d loaded nets unannotated)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $::env(PARASITICS) $clocks $unannotated]

# Keys of the fast grade end in its suffix (_150)
set grade $::env(GRADE_SUFFIX)
set failed 0
if {$setup_wns < 0} {
  puts [format "pending: flat_setup_%s_%s%s   WNS %.3f ns at %s, TNS %.3f ns across both levels" \
    $mode $corner $grade $setup_wns $setup_end $setup_tns]
  set failed 1
}
if {$hold_wns < 0} {
  puts [format "pending: flat_hold_%s_%s%s   WNS %.3f ns at %s, TNS %.3f ns across both levels" \
    $mode $corner $grade $hold_wns $hold_end $hold_tns]
  set failed 1
}

# Extracted parasitics must cover every driver. The placement estimates leave
# out some repair buffers' nets, which the count above shows.
if {$::env(REQUIRE_ANNOTATED) && $unannotated > 0} {
  puts "pending: flat_parasitics_${mode}_$corner$grade   $unannotated loaded nets without parasitics, see $annotation"
  set failed 1
}
exit $failed
