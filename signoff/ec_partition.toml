include = ["signoff/ec_partition.limits.toml", "signoff/ec_partition_common.toml"]

# Power recovery of release 1.4 on the virus, against release 1.3's
# partition (run 022): standard cells at least 20% lower, banks no higher
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.98

[[goal]]
figure = "macro_power_mw"
max = 16.02
