include = ["signoff/gangkhar_ec_150.limits.toml", "signoff/gangkhar_ec_common.toml"]

design = "designs/gangkhar_ec_150.json"

# The fast grade: core_clk at 150 MHz, taken as 6.666 ns
[vars]
core_period = "6.666"

# Power over the virus's steady window: the standard grade's replay edges,
# 25,600 to 33,792, each edge a quarter period early (see the
# specification's power section). Edge 0 of the replay is at 2,429.757 ns.
[power]
from_ns = 173077.6905
to_ns = 227685.5625

# The kit's extra DRC rules are run on the strip by make signoff-top-extra,
# as at the standard grade: the layout is the same.
[decks]
extra_rules = false

# The hardened partition, placed four times
[[macro]]
name = "ec_partition"
lef = "${partition_views}/ec_partition.lef"
gds = "${partition_layout}.gds"
lib = { slow = "${partition_views}/ec_partition_slow.lib", typical = "${partition_views}/ec_partition_typ.lib", fast = "${partition_views}/ec_partition_fast.lib" }
report = "build/signoff/ec_partition_150/report.json"
