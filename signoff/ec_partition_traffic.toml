# The partition's power on the traffic run. The limits are the locked ones
# with the traffic run as the workload, written by make into the build folder.
include = ["build/signoff_cfg/ec_partition_traffic.limits.toml", "signoff/ec_partition_common.toml"]

design = "designs/ec_partition.json"

# The standard grade: core_clk at 133.33 MHz
[vars]
core_period = "7.5"

# Power over traffic's steady window: replay edges 25,088 to 33,280, frames
# 98 to 129, each edge a quarter period early (see the specification's power
# section). Edge 0 of the replay is at 2,673.75 ns.
[power]
from_ns = 190831.875
to_ns = 252271.875

# Release 1.4's power target on the steady traffic window, against release
# 1.3's partition measured the same way (run 024: 25.308 mW of standard
# cells): at least 20% lower
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.246
