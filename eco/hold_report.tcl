# Clock arrival and skew at the hold ECO's registers, one corner a session
# For every new register: the clock's arrival at its pin, and for the worst
# path into it and the worst path out of it the slack, the register at the
# other end and the skew (capture arrival less launch arrival).
set stage_corners $::env(CORNER)
source [file join [file dirname [info script]] .. flow top setup.tcl]
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
read_spef $build_dir/parasitics/final_$::env(CORNER).spef
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/gangkhar_ec_$::env(MODE).sdc
source $::env(PATCH_CELLS)

set delay [expr {$::env(CORNER) eq "fast" ? "min" : "max"}]

proc clock_arrival {pin} {
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq ""} {
    return {}
  }
  return [get_property $clock_pin arrival_${::delay}_rise]
}

proc worst {direction pin} {
  set paths [find_timing_paths -path_delay $::delay $direction $pin -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]
  set other [expr {$direction eq "-to" ? $start : $end}]
  set skew "-"
  if {$launch ne {} && $capture ne {}} {
    set skew [format %.3f [expr {$capture - $launch}]]
  }
  return [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_cells -of_objects $other]] $skew]
}

puts "register | clock arrival (ns) | worst path in: slack, from, skew | worst path out: slack, to, skew"
foreach cell $patch_cells {
  lassign $cell name master
  if {![string match {*$*} $name]} {
    continue
  }
  set inst [get_cells [string map {[ \\[ ] \\]} $name]]
  set clock_pin [get_pins [get_full_name $inst]/CLK]
  puts [format "eco_register %s | %.3f | %s | %s" $name [get_property $clock_pin arrival_${delay}_rise] \
    [worst -to [get_pins [get_full_name $inst]/D]] [worst -from $clock_pin]]
}
report_clock_skew -digits 3
