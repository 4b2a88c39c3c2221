include = ["signoff/ec_partition.limits.toml", "signoff/ec_partition_common.toml"]

design = "designs/ec_partition.json"

# The standard grade: core_clk at 133.33 MHz
[vars]
core_period = "7.5"

# Power over the virus's steady window: replay edges 25,600 to 33,792, frames
# 98 to 129, each edge a quarter period early (see the specification's power
# section). Edge 0 of the replay is at 2,673.75 ns.
[power]
from_ns = 194671.875
to_ns = 256111.875

# Release 1.4's power target on the steady virus window, against release
# 1.3's partition measured the same way (run 024: 30.725 mW of standard
# cells): at least 20% lower, so at most 24.580 mW, less 0.5 mW. A rebuild
# moves the banks' output-net switching, which macro_power_mw carries and
# this figure leaves out, by tens of microwatts (14.2 uW from release 1.3 to
# 1.4), and the margin keeps the goal from resting on it. The banks' own
# power is held by the project's macro-power check.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 24.080
