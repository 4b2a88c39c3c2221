# Partition LEF for the top, from the partition's latest database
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

read_db $partition_db

# Every layer that the partition uses is closed over its whole outline, so the top
# routes round it in the channels. Only its pins stay open.
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $partition_lef
