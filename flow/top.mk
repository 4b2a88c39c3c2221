# Top level (gangkhar_ec): partition abstract, strip floorplan, grid, scan, placement

TOP_DIR := $(BUILD)/top
TOP_PARTITION_DB ?= $(BUILD)/partition/4_place.odb
TOP_PARTITION_TARGET ?= $(PARTITION_PLACE_TARGET)
TOP_VIEWS_SDC ?= constraints/ec_partition_views.sdc
TOP_NETLIST ?= $(SYNTH_TOP_DIR)/netlist.v
TOP_FLOW_SDC ?= constraints/gangkhar_ec_flow.sdc
TOP_COMMON := flow/top/settings.tcl flow/top/setup.tcl flow/top.mk
TOP_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FLOW_SDC)
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
           $(TOP_DIR)/abstract/ec_partition.lef
OPENROAD ?= openroad

# $(call top_stage,SCRIPT,LOG) runs one layout script and shows the log's tail if it fails
top_stage = mkdir -p $(TOP_DIR) && { $(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(2).log 2>&1 || \
    { tail -30 $(TOP_DIR)/$(2).log; exit 1; }; }

top_abstract = mkdir -p $(TOP_DIR)/abstract && \
    { PARTITION_DB=$(TOP_PARTITION_DB) $(PNR) flow/top/abstract_lef.tcl > $(TOP_DIR)/abstract/lef.log 2>&1 || \
      { tail -30 $(TOP_DIR)/abstract/lef.log; exit 1; }; } && \
    for corner in slow typ fast; do \
        CORNER=$$corner PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_ABSTRACT_SDC=$(TOP_VIEWS_SDC) \
            $(PNR) flow/top/abstract_timing.tcl > $(TOP_DIR)/abstract/$$corner.log 2>&1 || \
            { tail -30 $(TOP_DIR)/abstract/$$corner.log; exit 1; }; \
    done

top_timing = for mode in func capture shift; do \
        MODE=$$mode STAGE=5_place $(PNR) flow/top/report_timing.tcl > $(TOP_DIR)/timing_$$mode.log 2>&1 || \
            { tail -30 $(TOP_DIR)/timing_$$mode.log; exit 1; }; \
        grep '^5_place' $(TOP_DIR)/timing_$$mode.log; \
    done

.PHONY: top top-abstract top-floorplan top-power top-scan top-place top-timing top-picture \
        top-tm2-check top-tm2-check-fails
top: top-timing top-picture top-tm2-check

# Partition LEF and one Liberty view a corner, from its latest database
top-abstract:
	$(if $(TOP_PARTITION_TARGET),@$(MAKE) --no-print-directory $(TOP_PARTITION_TARGET))
	$(call once,top-abstract,$(TOP_PARTITION_DB) $(TOP_VIEWS_SDC) constraints/ec_partition.sdc flow/top/abstract_lef.tcl flow/top/abstract_timing.tcl $(TOP_COMMON),$(TOP_DIR)/abstract/ec_partition.lef,$(top_abstract))

top-floorplan: synth-top top-abstract
	$(call once,top-floorplan,$(TOP_NETLIST) $(TOP_FLOW_SDC) constraints/gangkhar_ec.sdc $(TOP_DIR)/abstract/ec_partition.lef $(TOP_DIR)/abstract/ec_partition_slow.lib flow/top/floorplan.tcl flow/top/scan_swap.tcl $(TOP_COMMON),$(TOP_DIR)/2_floorplan.odb,$(call top_stage,floorplan,2_floorplan))

top-power: top-floorplan
	$(call once,top-power,$(TOP_DIR)/2_floorplan.odb flow/top/power_grid.tcl $(TOP_COMMON),$(TOP_DIR)/3_power.odb,$(call top_stage,power_grid,3_power))

top-scan: top-power
	$(call once,top-scan,$(TOP_DIR)/3_power.odb flow/top/place_scan.tcl flow/top/scan_stitch.tcl $(TOP_COMMON),$(TOP_DIR)/4_scan.odb,$(call top_stage,place_scan,4_scan))

top-place: top-scan
	$(call once,top-place,$(TOP_DIR)/4_scan.odb flow/top/place.tcl $(TOP_COMMON),$(TOP_DIR)/5_place.odb,$(call top_stage,place,5_place))

# Slow-corner timing of the placed strip in each mode
top-timing: top-place
	@$(top_timing)

top-picture: top-place
	STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	@echo "picture: $(TOP_DIR)/5_place.png"

# TopMetal2 wide-line spacing on the latest layout, and a run on a bad input that
# must fail
top-tm2-check: top-place
	DEF=$(TOP_DIR)/5_place.def LEFS="$(TOP_LEFS)" $(PNR) flow/top/check_tm2_spacing.tcl | grep '^TM2'

top-tm2-check-fails:
	@mkdir -p $(TOP_DIR)
	@if DEF=tests/cases/tm2_close_straps.def $(PNR) flow/top/check_tm2_spacing.tcl > $(TOP_DIR)/tm2_bad.log 2>&1; then \
	    grep '^TM2' $(TOP_DIR)/tm2_bad.log; echo "the spacing check passed straps 3 um apart"; exit 1; \
	fi
	@grep -E '^TM2.bR: .* [1-9][0-9]* violations' $(TOP_DIR)/tm2_bad.log
