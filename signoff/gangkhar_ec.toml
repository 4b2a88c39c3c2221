include = ["signoff/gangkhar_ec.limits.toml", "signoff/gangkhar_ec_common.toml"]

# The strip is 6.3 mm2. The kit's extra rules run on one core a deck and take
# about 50 minutes on it, so the whole run checks the main rules alone, as a
# release of over 10,000 cells does. make signoff-top-extra runs them.
[decks]
extra_rules = false

# The hardened partition, placed four times
[[macro]]
name = "ec_partition"
lef = "build/top/abstract/ec_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/top/abstract/ec_partition_slow.lib", typical = "build/top/abstract/ec_partition_typ.lib", fast = "build/top/abstract/ec_partition_fast.lib" }

# Power recovery of release 1.4 on the virus, against release 1.3's top
# (run 022): the top's standard cells at least 20% lower, and the strip lower.
# Each partition counts with its own virus run.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 29.60

[[goal]]
figure = "power_mw"
max = 185.04
