set ::so::net "VSS"
set ::so::volts "1.2"
