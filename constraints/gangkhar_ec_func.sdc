set mode func
source [file join [file dirname [info script]] gangkhar_ec.sdc]
