set mode shift
source [file join [file dirname [info script]] gangkhar_ec.sdc]
