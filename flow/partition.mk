# Partition layout stages, reports and the floorplan check

PART_DIR := $(BUILD)/partition
PART_NETLIST := $(SYNTH_PARTITION_DIR)/netlist.v
PART_FLOW_SDC := constraints/ec_partition_flow.sdc
PART_SDC_INPUTS := constraints/ec_partition.sdc constraints/ec_partition_flow.sdc $(LAYOUT_PERIOD_FILE)
PART_MODE_SDC := constraints/ec_partition_func.sdc constraints/ec_partition_capture.sdc
PART_SPARES := $(PART_DIR)/spares.txt
PART_COMMON := flow/partition/settings.tcl flow/partition/setup.tcl flow/partition/views.tcl flow/common/routed.tcl tools/tools.mk
OPENROAD ?= openroad

PARTITION_PLACE_TARGET := partition-place
PARTITION_PLACED_NETLIST := $(PART_DIR)/4_place.v
PARTITION_PLACED_DEF := $(PART_DIR)/4_place.def
FLOORPLAN_CHECK_TARGET := floorplan-check

# $(call part_stage,SCRIPT,LOG,EXTRA_ENVIRONMENT)
part_stage = mkdir -p $(PART_DIR) && \
    PART_BUILD=$(abspath $(PART_DIR)) PART_NETLIST=$(abspath $(PART_NETLIST)) \
    PART_SDC=$(abspath $(PART_FLOW_SDC)) $(LAYOUT_ENV) $(3) \
    $(PNR) $(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }

.PHONY: partition-floorplan partition-power partition-spare-flops partition-scan partition-place
.PHONY: partition-timing partition-congestion partition-picture partition
.PHONY: floorplan-check floorplan-check-fails

partition-floorplan: synth-partition
	$(call once,partition-floorplan,$(PART_NETLIST) $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/floorplan.tcl,$(PART_DIR)/1_floorplan.odb,$(call part_stage,flow/partition/floorplan.tcl,$(PART_DIR)/1_floorplan.log))

partition-power: partition-floorplan
	$(call once,partition-power,$(PART_DIR)/1_floorplan.odb $(PART_COMMON) flow/partition/power.tcl,$(PART_DIR)/2_power.odb,$(call part_stage,flow/partition/power.tcl,$(PART_DIR)/2_power.log))

partition-spare-flops: partition-power
	$(call once,partition-spare-flops,$(PART_DIR)/2_power.odb $(PART_COMMON) flow/partition/spare_flops.tcl,$(PART_DIR)/2_spare_flops.odb,$(call part_stage,flow/partition/spare_flops.tcl,$(PART_DIR)/2_spare_flops.log))

partition-scan: partition-spare-flops
	$(call once,partition-scan,$(PART_DIR)/2_spare_flops.odb $(PART_COMMON) flow/partition/scan.tcl,$(PART_DIR)/3_scan.odb,$(call part_stage,flow/partition/scan.tcl,$(PART_DIR)/3_scan.log))

partition-place: partition-scan
	$(call once,partition-place,$(PART_DIR)/3_scan.odb $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/place.tcl,$(PART_DIR)/4_place.odb $(PART_DIR)/4_place.v $(PART_SPARES),$(call part_stage,flow/partition/place.tcl,$(PART_DIR)/4_place.log))

# Placed timing at the slow corner, one session per mode
partition-timing: partition-place
	$(call once,partition-timing,$(PART_DIR)/4_place.odb $(PART_SDC_INPUTS) $(PART_MODE_SDC) $(PART_COMMON) flow/partition/timing.tcl,$(PART_DIR)/reports/4_place_capture_slow.summary,\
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

# Clock tree to GDS. These stages time the slow and fast corners together.
PART_LATE_CORNERS := PART_CORNERS="slow fast"

.PHONY: partition-cts partition-global-route partition-route partition-route-parasitics partition-eco
.PHONY: partition-final partition-final-parasitics partition-gds
.PHONY: partition-routed partition-routed-timing partition-routed-picture

partition-cts: partition-place
	$(call once,partition-cts,$(PART_DIR)/4_place.odb $(PART_SPARES) $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/cts.tcl,$(PART_DIR)/5_cts.odb,$(call part_stage,flow/partition/cts.tcl,$(PART_DIR)/5_cts.log,$(PART_LATE_CORNERS)))

partition-global-route: partition-cts
	$(call once,partition-global-route,$(PART_DIR)/5_cts.odb $(PART_SPARES) $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/global_route.tcl,$(PART_DIR)/6_global_route.odb,$(call part_stage,flow/partition/global_route.tcl,$(PART_DIR)/6_global_route.log,$(PART_LATE_CORNERS)))

partition-route: partition-global-route
	$(call once,partition-route,$(PART_DIR)/6_global_route.odb $(PART_SPARES) $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/detail_route.tcl,$(PART_DIR)/7_route.odb,$(call part_stage,flow/partition/detail_route.tcl,$(PART_DIR)/7_route.log,$(PART_LATE_CORNERS)))

# Parasitics of a routed stage at each corner, extracted in OpenROAD as at sign-off
# $(call part_parasitics,STAGE)
part_parasitics = mkdir -p $(PART_DIR) && \
    PART_BUILD=$(abspath $(PART_DIR)) PART_STAGE=$(1) \
    $(OPENROAD) -no_init -threads $(THREADS) -exit flow/partition/parasitics.tcl > $(PART_DIR)/$(1)_parasitics.log 2>&1 || \
    { tail -25 $(PART_DIR)/$(1)_parasitics.log; exit 1; }
PART_PARASITICS_INPUTS := $(PART_COMMON) flow/partition/parasitics.tcl

partition-route-parasitics: partition-route
	$(call once,partition-route-parasitics,$(PART_DIR)/7_route.def $(PART_PARASITICS_INPUTS),$(PART_DIR)/parasitics/7_route_fast.spef,$(call part_parasitics,7_route))

# Repair on the routed wires
partition-eco: partition-route-parasitics
	$(call once,partition-eco,$(PART_DIR)/7_route.odb $(PART_SPARES) $(PART_DIR)/parasitics/7_route_slow.spef $(PART_DIR)/parasitics/7_route_fast.spef $(PART_SDC_INPUTS) $(PART_COMMON) flow/partition/eco.tcl,$(PART_DIR)/8_eco.odb,$(call part_stage,flow/partition/eco.tcl,$(PART_DIR)/8_eco.log,$(PART_LATE_CORNERS)))

partition-final: partition-eco
	$(call once,partition-final,$(PART_DIR)/8_eco.odb $(PART_SPARES) $(PART_COMMON) flow/partition/finish.tcl,$(PART_DIR)/final.odb $(PART_DIR)/final.def $(PART_DIR)/final.v,$(call part_stage,flow/partition/finish.tcl,$(PART_DIR)/final.log,$(PART_LATE_CORNERS)))

partition-final-parasitics: partition-final
	$(call once,partition-final-parasitics,$(PART_DIR)/final.def $(PART_PARASITICS_INPUTS),$(PART_DIR)/parasitics/final_fast.spef,$(call part_parasitics,final))

# The stream, then the fill into final.gds
partition-gds: partition-final
	$(call once,partition-gds,$(PART_DIR)/final.def flow/partition/gds.py,$(PART_DIR)/unfilled.gds,\
	PART_DEF=$(abspath $(PART_DIR)/final.def) PART_GDS=$(abspath $(PART_DIR)/unfilled.gds) \
	    klayout -b -r flow/partition/gds.py > $(PART_DIR)/gds.log 2>&1 || { tail -20 $(PART_DIR)/gds.log; exit 1; }; \
	grep '^gds:' $(PART_DIR)/gds.log)
	$(call once,partition-fill,$(PART_DIR)/unfilled.gds $(PART_DIR)/final.def $(FILL_INPUTS),$(PART_DIR)/final.gds $(PART_DIR)/fill.gds,\
	$(call fill_level,partition,$(PART_DIR)))

PART_CORNER_SPEF = $(foreach corner,slow typ fast,$(PART_DIR)/parasitics/final_$(corner).spef)

# Routed timing, one session for each mode and corner, on the extracted wires
partition-routed-timing: partition-final-parasitics
	$(call once,partition-routed-timing,$(PART_DIR)/final.odb $(PART_CORNER_SPEF) $(PART_SDC_INPUTS) $(PART_MODE_SDC) constraints/ec_partition_shift.sdc $(PART_COMMON) flow/partition/timing.tcl,$(PART_DIR)/reports/final_shift_fast.summary,\
	for mode in func capture shift; do \
	    for corner in slow typ fast; do \
	        $(call part_stage,flow/partition/timing.tcl,$(PART_DIR)/final_$${mode}_$$corner.log,PART_CORNERS=$$corner PART_STAGE=final PART_MODE=$$mode PART_SDC=$(abspath constraints/ec_partition_$$mode.sdc)); \
	    done; \
	done; \
	cat $(PART_DIR)/reports/final_*.summary)

partition-routed-picture: partition-final
	$(call once,partition-routed-picture,$(PART_DIR)/final.def flow/partition/picture.tcl flow/partition/views.tcl,$(PART_DIR)/final.png,\
	PART_DEF=$(abspath $(PART_DIR)/final.def) PART_PICTURE=$(abspath $(PART_DIR)/final.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/partition/picture.tcl > $(PART_DIR)/final_picture.log 2>&1 \
	    || { tail -5 $(PART_DIR)/final_picture.log; exit 1; })

# Equivalence of the routed netlist with the RTL, scan held off
.PHONY: equiv-routed
equiv-routed: partition-final
	$(call once,equiv-routed,$(PART_DIR)/final.v $(SYNTH_PARTITION_DIR)/files.f $(PARTITION_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) ec_partition $(SYNTH_PARTITION_DIR)/files.f $(PART_DIR)/final.v $(SYNTH_PARTITION_DIR)/stages $(BUILD)/equiv/ec_partition_routed scan)

# The README's copy of the routed picture, at a smaller size
.PHONY: partition-doc-picture
partition-doc-picture: partition-routed-picture
	mkdir -p doc/images
	convert $(PART_DIR)/final.png -resize 1400x -colors 128 doc/images/ec_partition_routed.png

partition-routed: partition-gds partition-routed-timing partition-routed-picture

# Floorplan and scan targets, held on the placed DEF
floorplan-check: partition-place
	PART_DEF=$(abspath $(PART_DIR)/4_place.def) $(OPENROAD) -exit flow/check_floorplan.tcl \
	    2>&1 | grep -E '^(pass|FAIL|info|floorplan check)'

# The same targets on the final layout, fill excluded
.PHONY: floorplan-check-final
floorplan-check-final: partition-final
	PART_DEF=$(abspath $(PART_DIR)/final.def) $(OPENROAD) -exit flow/check_floorplan.tcl \
	    2>&1 | grep -E '^(pass|FAIL|info|floorplan check)'

# The same check on a copy whose history bank u_hist0 is turned to MX (FS in
# DEF): it must fail.
floorplan-check-fails: partition-place
	sed -E '/u_hist0/s/ N ;$$/ FS ;/' $(PART_DIR)/4_place.def > $(PART_DIR)/turned_bank.def
	! PART_DEF=$(abspath $(PART_DIR)/turned_bank.def) $(OPENROAD) -exit flow/check_floorplan.tcl \
	    2>&1 | grep -E '^(FAIL|floorplan check)'

# The routed partition with its spare cells highlighted, and the documents' copy
.PHONY: partition-spares-picture
partition-spares-picture: partition-final
	LEVEL=partition DEF=$(abspath $(PART_DIR)/final.def) OUT=$(abspath $(PART_DIR)/final_spares.png) WIDTH=1400 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/spares_picture.tcl > $(PART_DIR)/spares_picture.log 2>&1 \
	    || { tail -5 $(PART_DIR)/spares_picture.log; exit 1; }
	grep '^picture:' $(PART_DIR)/spares_picture.log
	mkdir -p doc/images
	convert $(PART_DIR)/final_spares.png -resize 1400x -colors 128 doc/images/ec_partition_spares.png

# Clock gates of the routed partition: the worst paths into their enables at
# each mode and corner, the clock tree's figures, and a picture with every
# gate boxed and the gated registers highlighted
.PHONY: partition-gate-timing partition-clock-report partition-gates-picture partition-gates-doc-picture
part_report = LEVEL=partition MODE=$(2) CORNER=$(3) PART_BUILD=$(abspath $(PART_DIR)) \
    $(PNR) flow/common/$(1).tcl > $(PART_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(PART_DIR)/$(1)_$(2)_$(3).log; exit 1; }

partition-gate-timing: partition-final-parasitics
	@for mode in func capture; do \
	    for corner in slow fast; do \
	        $(call part_report,gate_timing,$${mode},$${corner}); \
	    done; \
	done
	@cat $(PART_DIR)/reports/gate_timing_{func,capture}_{slow,fast}.summary > $(PART_DIR)/gate_timing.txt
	@cat $(PART_DIR)/gate_timing.txt

partition-clock-report: partition-final-parasitics
	@for corner in slow typ; do \
	    $(call part_report,clock_tree,func,$${corner}); \
	done
	@{ cat $(PART_DIR)/reports/clock_tree_slow.txt; grep '^insertion' $(PART_DIR)/reports/clock_tree_typ.txt; } > $(PART_DIR)/clock_tree.txt
	@cat $(PART_DIR)/clock_tree.txt

partition-gates-picture: partition-final
	LEVEL=partition DEF=$(abspath $(PART_DIR)/final.def) OUT=$(abspath $(PART_DIR)/gates.png) WIDTH=2800 BOX=10 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/gates_picture.tcl > $(PART_DIR)/gates_picture.log 2>&1 \
	    || { tail -5 $(PART_DIR)/gates_picture.log; exit 1; }
	@grep '^picture:' $(PART_DIR)/gates_picture.log

partition-gates-doc-picture: partition-gates-picture
	mkdir -p doc/images
	convert $(PART_DIR)/gates.png -resize 1400x -colors 128 doc/images/ec_partition_gates.png

# Setup slack of the bank read paths, at the slow corner
.PHONY: partition-bank-read-timing
partition-bank-read-timing: partition-final-parasitics
	@$(call part_report,bank_read_timing,func,slow)
	@grep '^bank read:' $(PART_DIR)/bank_read_timing_func_slow.log
