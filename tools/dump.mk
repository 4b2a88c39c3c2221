# Value dumps of the simulator. Kept apart from tools.mk, whose content every
# build stage's stamp takes as an input.

# Plusarg that adds unpacked arrays to a value dump
SIM_DUMP_ARRAYS = +vcd_arrays
