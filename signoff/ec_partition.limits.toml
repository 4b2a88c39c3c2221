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
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Outline fixed at RTL freeze: 1,599.84 x 646.38 um, 53% utilization beside the banks
[[goal]]
figure = "die_area_um2"
min = 1034000
max = 1034200
