set ::so::net "VDD"
set ::so::volts "1.2"
