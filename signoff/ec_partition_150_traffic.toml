# The partition's power on the traffic run at the fast grade. The limits are
# the locked ones with the traffic run as the workload, written by make into
# the build folder.
include = ["build/signoff_cfg/ec_partition_150_traffic.limits.toml", "signoff/ec_partition_common.toml"]

design = "designs/ec_partition_150.json"

# The fast grade: core_clk at 150 MHz, taken as 6.666 ns
[vars]
core_period = "6.666"

# Power over traffic's steady window: the standard grade's replay edges,
# 25,088 to 33,280, each edge a quarter period early (see the
# specification's power section). Edge 0 of the replay is at 2,429.757 ns.
[power]
from_ns = 169664.6985
to_ns = 224272.5705
