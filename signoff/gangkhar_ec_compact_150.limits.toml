# Gangkhar-EC strip, compact derivative, fast speed grade: core clock 150 MHz,
# taken as 6.666 ns. Every limit is the design's fast grade: the port budgets
# in nanoseconds as at 133.33 MHz, the register port and scan at 25 MHz, and
# throughput following the clock.
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "ref_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rx_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "can_*"
modes = ["func", "capture"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# 32 lines every 256 cycles of 6.666 ns: 18.75 cancelled samples per us
[[goal]]
figure = "bench_cancelled_msps"
min = 18.74

[[goal]]
figure = "bench_rx_to_can_cycles"
max = 10

# The strip is filled, and the kit's density rules hold over it, global and windowed
[decks]
density = true
