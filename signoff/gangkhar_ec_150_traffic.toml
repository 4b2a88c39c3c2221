# The top's power on the traffic run at the fast grade. The limits are the
# locked ones with the traffic run as the workload, and the second file holds
# the partition's power from its own traffic run at this grade; make writes
# both into the build folder.
include = ["build/signoff_cfg/gangkhar_ec_150_traffic.limits.toml", "build/signoff_cfg/gangkhar_ec_150_traffic.partition.toml",
           "signoff/gangkhar_ec_common.toml"]

design = "designs/gangkhar_ec_150.json"

# The fast grade: core_clk at 150 MHz, taken as 6.666 ns
[vars]
core_period = "6.666"

# Power over traffic's steady window: the standard grade's replay edges,
# 25,088 to 33,280, each edge a quarter period early (see the
# specification's power section). Edge 0 of the replay is at 2,429.757 ns.
[power]
from_ns = 169664.6985
to_ns = 224272.5705

# The hardened partition, placed four times. Each copy counts with the
# partition's traffic figure through power.macro_mw.
[[macro]]
name = "ec_partition"
lef = "${partition_views}/ec_partition.lef"
gds = "${partition_layout}.gds"
lib = { slow = "${partition_views}/ec_partition_slow.lib", typical = "${partition_views}/ec_partition_typ.lib", fast = "${partition_views}/ec_partition_fast.lib" }
