# Gangkhar-EC partition, compact derivative, fast speed grade: core clock
# 150 MHz, taken as 6.666 ns. Everything but the core period is the
# derivative's standard grade.
kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline as the derivative's standard grade: release 1.8's 1,034,105 um2
# less the 77,492 um2 that the narrower banks give back
[[goal]]
figure = "die_area_um2"
max = 956600
