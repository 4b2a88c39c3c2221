# Libraries and procedures shared by the top's stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $threads

# Slow corner views, with the partitions timed by their abstract
read_liberty $cell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty $lib
}
read_liberty $partition_lib(slow)

proc load_stage {name} {
  read_db $::build_dir/$name.odb
  read_sdc $::env(TOP_SDC)
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc find_instance {master_name name} {
  set found {}
  foreach inst [instances_of $master_name] {
    if {[string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Partition instances sort by the number in their name (u_part0 to u_part3).
proc compare_partition {a b} {
  regexp {(\d+)} [$a getName] -> index_a
  regexp {(\d+)} [$b getName] -> index_b
  return [expr {$index_a - $index_b}]
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}
