# Synthesis of the hold patch: the top's core clock, with the same margin
create_clock -name core_clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 1.225 [get_clocks core_clk]
