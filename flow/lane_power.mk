# Power of each lane by register group, load class, clock-tree level and
# stage, from one sign-off run of the partition and the netlist it read

LANE_POWER_RUN ?= $(BUILD)/signoff/ec_partition
LANE_POWER_DIR := $(BUILD)/lane_power

.PHONY: lane-power
lane-power:
	@mkdir -p $(LANE_POWER_DIR)
	python3 flow/lane_power.py $(LANE_POWER_RUN) --out $(LANE_POWER_DIR)/$(notdir $(LANE_POWER_RUN)).txt
