set mode views
set drivers 0
set derates 0
source [file join [file dirname [info script]] gangkhar_ec.sdc]
