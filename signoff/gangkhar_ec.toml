include = ["signoff/gangkhar_ec.limits.toml", "signoff/gangkhar_ec_common.toml"]

design = "designs/gangkhar_ec.json"

# The standard grade: core_clk at 133.33 MHz
[vars]
core_period = "7.5"

# Power over the virus's steady window: replay edges 25,600 to 33,792, frames
# 98 to 129, each edge a quarter period early (see the specification's power
# section). Edge 0 of the replay is at 2,673.75 ns.
[power]
from_ns = 194671.875
to_ns = 256111.875

# The strip is 6.3 mm2. The kit's extra rules run on one core a deck and take
# about 50 minutes on it, so the whole run checks the main rules alone, as a
# release of over 10,000 cells does. make signoff-top-extra runs them.
[decks]
extra_rules = false

# The hardened partition, placed four times
[[macro]]
name = "ec_partition"
lef = "${partition_views}/ec_partition.lef"
gds = "${partition_layout}.gds"
lib = { slow = "${partition_views}/ec_partition_slow.lib", typical = "${partition_views}/ec_partition_typ.lib", fast = "${partition_views}/ec_partition_fast.lib" }
report = "build/signoff/ec_partition/report.json"

# Release 1.4's power target on the steady virus window, against release
# 1.3's top measured the same way (run 024: 38.396 mW of standard cells,
# 259.371 mW for the strip): the top's standard cells at least 20% lower, and
# the strip lower. Each partition counts with its own virus run.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.716

[[goal]]
figure = "power_mw"
max = 259.371
