set mode func
set drivers 0
source [file join [file dirname [info script]] ec_partition.sdc]
