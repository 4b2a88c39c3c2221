set mode func
source [file join [file dirname [info script]] ec_partition.sdc]
