# Worst setup path from each bank's read clock of a routed partition
source [file join [file dirname [file normalize [info script]]] routed_level.tcl]

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach path [find_timing_paths -from [get_pins [$inst getName]/A_CLK] -group_path_count 1 -sort_by_slack] {
    puts [format "bank read: %s A_CLK to %s, slack %.3f ns" [$inst getName] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
