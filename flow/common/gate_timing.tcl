# Worst paths into the clock gates' enable pins, with each gate's lead on its
# registers' clock
source [file join [file dirname [file normalize [info script]]] routed_level.tcl]

set enables {}
foreach gate [clock_gates] {
  lappend enables [sta::db_to_sta_pin [$gate findITerm GATE]]
}
set prefix $report_dir/gate_timing_${mode}_$corner
report_checks -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $prefix.rpt
report_checks -path_delay min -to $enables -group_path_count 5 -endpoint_path_count 1 \
  -digits 3 >> $prefix.rpt

# Lead of a gate: the mean clock arrival at its registers less the arrival
# at its own clock pin
set table [open $prefix.paths w]
set figures {}
foreach {check kind} {max arrival_max_rise min arrival_min_rise} {
  set arrivals [clock_arrivals $kind]
  set name [expr {$check eq "max" ? "setup" : "hold"}]

  # The paths come by clock, so the worst five are sorted out of all groups
  set ranked {}
  foreach path [find_timing_paths -path_delay $check -to $enables -group_path_count 5 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path slack] $path]
  }
  set paths {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
    lappend paths [lindex $entry 1]
  }
  if {[llength $paths] == 0} {
    lappend figures "$name unconstrained"
    continue
  }
  set heading [format "%s %s %s %s\n  %8s %8s %7s %7s %7s %5s  %-50s %s" $level $mode $corner $name \
    slack clock gate reg lead regs gate startpoint]
  puts $heading
  puts $table $heading
  foreach path $paths {
    set gate [[sta::sta_to_db_pin [get_property $path endpoint]] getInst]
    set gate_arrival [dict get $arrivals [$gate getName]/CLK]
    set register_arrivals {}
    foreach register [gated_registers $gate] {
      lappend register_arrivals [dict get $arrivals [$register getName]/CLK]
    }
    set register_mean [mean $register_arrivals]
    set line [format "  %8.3f %8s %7.3f %7.3f %7.3f %5d  %-50s %s" [get_property $path slack] \
      [get_name [get_property $path endpoint_clock]] $gate_arrival $register_mean \
      [expr {$register_mean - $gate_arrival}] [llength $register_arrivals] \
      [$gate getName] [get_full_name [get_property $path startpoint]]]
    puts $line
    puts $table $line
  }
  set worst [lindex $paths 0]
  lappend figures [format "%s %.3f ns at %s" $name [get_property $worst slack] \
    [[[sta::sta_to_db_pin [get_property $worst endpoint]] getInst] getName]]
}
close $table
set summary "$level $mode $corner: [llength $enables] gate enables, [join $figures {, }]"
puts $summary
set channel [open $prefix.summary w]
puts $channel $summary
close $channel
