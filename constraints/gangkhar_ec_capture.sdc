set mode capture
source [file join [file dirname [info script]] gangkhar_ec.sdc]
