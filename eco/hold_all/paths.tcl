# Slack of the paths that ADAPT_HOLD_ALL adds, in one mode at one corner
set stage_corners $::env(CORNER)
source [file join [file dirname [file normalize [info script]]] .. .. flow top setup.tcl]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/parasitics/final_$::env(CORNER).spef
read_sdc $repo_dir/constraints/gangkhar_ec_$::env(MODE).sdc
source $build_dir/choice.tcl

# The register write crosses from reg_clk under the constraints' maximum
# delay, with hold not timed, as for every other register
set register [get_cells $hold_all_flop]
set crossing [list -from [get_cells {u_reg_port.hold_address* u_reg_port.hold_write* u_reg_port.hold_wdata[0]*}] -to $register]
set slack [get_property [lindex [find_timing_paths {*}$crossing -path_delay max] 0] slack]
puts [format "path %s %s register write maximum delay: slack %.3f ns" $::env(MODE) $::env(CORNER) $slack]
set report $build_dir/reports/paths_$::env(MODE)_$::env(CORNER).rpt
report_checks {*}$crossing -path_delay max -fields {slew cap fanout} -digits 3 > $report

set groups [list \
  "write strobe" [list -from [get_cells {u_reg_core.state* u_reg_core.u_request_sync.q* ready*}] -to $register] \
  "register to register" [list -from $register -to $register] \
  "hold bit" [list -from $register -to [get_cells {can_stage[39]*}]] \
  "read data" [list -from $register -to [get_cells {u_reg_core.read_hold[0]*}]] \
  "ID read" [list -through [get_nets hold_all_id_read] -to [get_cells {u_reg_core.read_hold*}]]]
foreach {name options} $groups {
  foreach delay {max min} {
    set paths [find_timing_paths {*}$options -path_delay $delay]
    if {![llength $paths]} {
      error "no $name path in $::env(MODE) at $::env(CORNER)"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "path %s %s %s %s: slack %.3f ns" $::env(MODE) $::env(CORNER) $name [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    report_checks {*}$options -path_delay $delay -fields {slew cap fanout} -digits 3 >> $report
  }
}
