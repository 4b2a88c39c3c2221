# Partition Liberty for one corner (CORNER = slow, typ or fast)
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CORNER)

# One corner per session, because with several loaded every view takes the slow
# corner's clock-to-output.
read_db $::env(PARTITION_DB)
read_liberty $cell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}

# The SDC carries no set_driving_cell, or the clock port's driver would be counted
# into every arc.
read_sdc $::env(PARTITION_ABSTRACT_SDC)
source $platform_dir/setRC.tcl

# Parasitics from what the database holds
set block [ord::get_db_block]
set routed 0
set placed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$placed} {
  estimate_parasitics -placement
}

file mkdir $abstract_dir
write_timing_model -library_name ${partition_cell}_$corner \
  -cell_name $partition_cell $partition_lib($corner)
