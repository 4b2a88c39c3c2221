# Partition layout stages, reports and the floorplan check

PART_DIR := $(BUILD)/partition
PART_NETLIST := $(SYNTH_PARTITION_DIR)/netlist.v
PART_FLOW_SDC := constraints/ec_partition_flow.sdc
PART_SDC_INPUTS := constraints/ec_partition.sdc constraints/ec_partition_flow.sdc
PART_MODE_SDC := constraints/ec_partition_func.sdc constraints/ec_partition_capture.sdc
PART_COMMON := flow/partition/settings.tcl flow/partition/setup.tcl flow/partition/views.tcl tools/tools.mk
OPENROAD ?= openroad

PARTITION_PLACE_TARGET := partition-place
PARTITION_PLACED_NETLIST := $(PART_DIR)/4_place.v
PARTITION_PLACED_DEF := $(PART_DIR)/4_place.def
FLOORPLAN_CHECK_TARGET := floorplan-check

# $(call part_stage,SCRIPT,LOG,EXTRA_ENVIRONMENT)
part_stage = mkdir -p $(PART_DIR) && \
    PART_BUILD=$(abspath $(PART_DIR)) PART_NETLIST=$(abspath $(PART_NETLIST)) \
    PART_SDC=$(abspath $(PART_FLOW_SDC)) $(3) \
    $(PNR) $(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }

.PHONY: partition-floorplan partition-power partition-scan partition-place
.PHONY: partition-timing partition-congestion partition-picture partition
.PHONY: floorplan-check floorplan-check-fails

partition-floorplan: synth-partition
	$(call once,partition-floorplan,$(PART_NETLIST) $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/floorplan.tcl,$(PART_DIR)/1_floorplan.odb,$(call part_stage,flow/partition/floorplan.tcl,$(PART_DIR)/1_floorplan.log))

partition-power: partition-floorplan
	$(call once,partition-power,$(PART_DIR)/1_floorplan.odb $(PART_COMMON) flow/partition/power.tcl,$(PART_DIR)/2_power.odb,$(call part_stage,flow/partition/power.tcl,$(PART_DIR)/2_power.log))

partition-scan: partition-power
	$(call once,partition-scan,$(PART_DIR)/2_power.odb $(PART_COMMON) flow/partition/scan.tcl,$(PART_DIR)/3_scan.odb,$(call part_stage,flow/partition/scan.tcl,$(PART_DIR)/3_scan.log))

partition-place: partition-scan
	$(call once,partition-place,$(PART_DIR)/3_scan.odb $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/place.tcl,$(PART_DIR)/4_place.odb $(PART_DIR)/4_place.v,$(call part_stage,flow/partition/place.tcl,$(PART_DIR)/4_place.log))

# Placed timing at the slow corner, one session per mode
partition-timing: partition-place
	$(call once,partition-timing,$(PART_DIR)/4_place.odb $(PART_SDC_INPUTS) $(PART_MODE_SDC) $(PART_COMMON) flow/partition/timing.tcl,$(PART_DIR)/reports/4_place_capture.summary,\
	for mode in func capture; do \
	    $(call part_stage,flow/partition/timing.tcl,$(PART_DIR)/4_place_$$mode.log,PART_STAGE=4_place PART_MODE=$$mode PART_SDC=$(abspath constraints/ec_partition_$$mode.sdc)); \
	done; \
	cat $(PART_DIR)/reports/4_place_*.summary)

# Trial global route of the placed design, for its congestion figures
partition-congestion: partition-place
	$(call once,partition-congestion,$(PART_DIR)/4_place.odb $(PART_COMMON) flow/partition/congestion.tcl,$(PART_DIR)/4_place_congestion.log,\
	$(call part_stage,flow/partition/congestion.tcl,$(PART_DIR)/4_place_congestion.log))

partition-picture: partition-place
	$(call once,partition-picture,$(PART_DIR)/4_place.def flow/partition/picture.tcl flow/partition/views.tcl,$(PART_DIR)/4_place.png,\
	PART_DEF=$(abspath $(PART_DIR)/4_place.def) PART_PICTURE=$(abspath $(PART_DIR)/4_place.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/partition/picture.tcl > $(PART_DIR)/picture.log 2>&1 \
	    || { tail -5 $(PART_DIR)/picture.log; exit 1; })

partition: partition-place partition-timing partition-congestion partition-picture floorplan-check

# Floorplan and scan targets, held on the placed DEF
floorplan-check: partition-place
	PART_DEF=$(abspath $(PART_DIR)/4_place.def) $(OPENROAD) -exit flow/check_floorplan.tcl \
	    2>&1 | grep -E '^(pass|FAIL|info|floorplan check)'

# The same check on a copy whose history bank u_hist0 is turned to MX (FS in
# DEF): it must fail.
floorplan-check-fails: partition-place
	sed -E '/u_hist0/s/ N ;$$/ FS ;/' $(PART_DIR)/4_place.def > $(PART_DIR)/turned_bank.def
	! PART_DEF=$(abspath $(PART_DIR)/turned_bank.def) $(OPENROAD) -exit flow/check_floorplan.tcl \
	    2>&1 | grep -E '^(FAIL|floorplan check)'
