# Partition Liberty for one corner (CORNER = slow, typ or fast)
source [file join [file dirname [info script]] settings.tcl]

# Source database and output folder
# The routed database wins once it exists. ABSTRACT_DIR sends the views to
# another folder, such as the hand-off.
set partition_db $::env(PARTITION_DB)
set routed_db [file join [file dirname $build_dir] partition final.odb]
if {[file exists $routed_db]} {
  set partition_db $routed_db
}
puts "views from $partition_db"

if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir [file normalize $::env(ABSTRACT_DIR)]
  set partition_lef $abstract_dir/ec_partition.lef
  foreach corner {slow typ fast} {
    set partition_lib($corner) $abstract_dir/ec_partition_$corner.lib
  }
}
set corner $::env(CORNER)

# One corner per session, because with several loaded every view takes the slow
# corner's clock-to-output. The cells are timed with the platform's Liberty, as
# in the partition's own sign-off.
read_db $partition_db
set view_cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set view_cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set view_cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $view_cell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}

# A routed database has its tree, so its clocks are propagated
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
set ::clock_tree_built $routed

# Parasitics from what the database holds: a routed partition's own
# extraction at this corner, the one that its sign-off reads
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef [file dirname $partition_db]/parasitics/final_$corner.spef
} elseif {$placed} {
  estimate_parasitics -placement
}

# The SDC carries no set_driving_cell, or the clock port's driver would be counted
# into every arc, and no derates, which the top applies itself.
read_sdc $::env(PARTITION_ABSTRACT_SDC)

file mkdir $abstract_dir
write_timing_model -library_name ${partition_cell}_$corner \
  -cell_name $partition_cell $partition_lib($corner)
