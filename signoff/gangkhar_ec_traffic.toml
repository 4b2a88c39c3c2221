# The top's power on the traffic run. The limits are the locked ones with the
# traffic run as the workload, and the second file holds the partition's
# power from its own traffic run; make writes both into the build folder.
include = ["build/signoff_cfg/gangkhar_ec_traffic.limits.toml", "build/signoff_cfg/gangkhar_ec_traffic.partition.toml",
           "signoff/gangkhar_ec_common.toml"]

design = "designs/gangkhar_ec.json"

# The standard grade: core_clk at 133.33 MHz
[vars]
core_period = "7.5"

# Power over traffic's steady window: replay edges 25,088 to 33,280, frames
# 98 to 129, each edge a quarter period early (see the specification's power
# section). Edge 0 of the replay is at 2,673.75 ns.
[power]
from_ns = 190831.875
to_ns = 252271.875

# The hardened partition, placed four times. Sign-off does not take the
# partition's power from the report of its traffic run, which checks power
# alone, so each copy counts with that run's figure through power.macro_mw.
[[macro]]
name = "ec_partition"
lef = "${partition_views}/ec_partition.lef"
gds = "${partition_layout}.gds"
lib = { slow = "${partition_views}/ec_partition_slow.lib", typical = "${partition_views}/ec_partition_typ.lib", fast = "${partition_views}/ec_partition_fast.lib" }

# Release 1.4's power target on the steady traffic window, against release
# 1.3's top measured the same way (run 024: 37.156 mW of standard cells,
# 202.260 mW for the strip): the top's standard cells at least 20% lower, and
# the strip lower
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 29.724

[[goal]]
figure = "power_mw"
max = 202.260
