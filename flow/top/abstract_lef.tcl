# Partition LEF for the top, from the partition's latest database
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(PARTITION_DB)

# Every layer that the partition uses is closed over its whole outline, so the top
# routes round it in the channels. Only its pins stay open.
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $partition_lef
