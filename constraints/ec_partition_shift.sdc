set mode shift
source [file join [file dirname [info script]] ec_partition.sdc]
