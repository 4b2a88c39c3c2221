# Netlist with supply pins, from the final database
read_db $::env(DATABASE)
write_verilog -include_pwr_gnd $::env(OUT_NETLIST)
