# Gangkhar-EC partition, fast speed grade: core clock 150 MHz (256 times a
# 585.9 kBd symbol rate). The bench's 1 ps half periods give 6.666 ns, which
# is taken as the period. Everything but the core period is the standard
# grade's (133.33 MHz): cells, drop, layers, the power workload and the
# outline frozen at RTL freeze.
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

# Outline fixed at RTL freeze: 1,599.84 x 646.38 um, as the standard grade
[[goal]]
figure = "die_area_um2"
min = 1034000
max = 1034200
