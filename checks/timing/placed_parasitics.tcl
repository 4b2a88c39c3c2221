# Placement estimates of one level, as a netlist and a SPEF for the flat timing
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
write_verilog $::env(OUT_NETLIST)
puts "estimates: $::env(OUT_SPEF) from $::env(PLACED_DB)"
