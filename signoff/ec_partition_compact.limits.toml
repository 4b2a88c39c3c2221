# Gangkhar-EC partition, compact derivative: the third lane's history and
# coefficient banks on 256x16 RAMs. Everything but the outline is the
# design's standard grade (133.33 MHz).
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

# The narrower banks give back 2 x (702.83 - 419.95) x 136.97 = 77,492 um2,
# and the outline gives back at least as much: release 1.8's 1,034,105 um2
# less that. Utilization stays at most 53%.
[[goal]]
figure = "die_area_um2"
max = 956600
