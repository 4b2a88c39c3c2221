include = ["signoff/ec_partition_150.limits.toml", "signoff/ec_partition_common.toml"]

design = "designs/ec_partition_150.json"

# The fast grade: core_clk at 150 MHz, taken as 6.666 ns
[vars]
core_period = "6.666"

# Power over the virus's steady window: the standard grade's replay edges,
# 25,600 to 33,792, each edge a quarter period early (see the
# specification's power section). Edge 0 of the replay is at 2,429.757 ns.
[power]
from_ns = 173077.6905
to_ns = 227685.5625
