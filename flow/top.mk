# Top level (gangkhar_ec): partition abstract, strip floorplan, grid, scan, placement,
# clock tree, routing, GDS and hand-off views

TOP_DIR := $(BUILD)/top
TOP_PARTITION_DB ?= $(BUILD)/partition/final.odb
TOP_PARTITION_TARGET ?= partition-final-parasitics
TOP_PARTITION_SPEF ?= $(foreach corner,slow typ fast,$(BUILD)/partition/parasitics/final_$(corner).spef)
TOP_VIEWS_SDC ?= constraints/ec_partition_views.sdc
TOP_NETLIST ?= $(SYNTH_TOP_DIR)/netlist.v
TOP_FLOW_SDC ?= constraints/gangkhar_ec_flow.sdc
TOP_COMMON := flow/top/settings.tcl flow/top/setup.tcl flow/top.mk
TOP_ENV = $(LAYOUT_ENV) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FLOW_SDC) TOP_BUILD_DIR=$(abspath $(TOP_DIR))
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_LEFS = $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(TOP_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
           $(TOP_DIR)/abstract/ec_partition.lef
OPENROAD ?= openroad

# $(call top_stage,SCRIPT,LOG) runs one layout script and shows the log's tail if it fails
top_stage = mkdir -p $(TOP_DIR) && { $(TOP_ENV) $(PNR) flow/top/$(1).tcl > $(TOP_DIR)/$(2).log 2>&1 || \
    { tail -30 $(TOP_DIR)/$(2).log; exit 1; }; }

top_abstract = mkdir -p $(TOP_DIR)/abstract && \
    { TOP_BUILD_DIR=$(abspath $(TOP_DIR)) PARTITION_DB=$(TOP_PARTITION_DB) $(PNR) flow/top/abstract_lef.tcl > $(TOP_DIR)/abstract/lef.log 2>&1 || \
      { tail -30 $(TOP_DIR)/abstract/lef.log; exit 1; }; } && \
    for corner in slow typ fast; do \
        $(LAYOUT_ENV) CORNER=$$corner TOP_BUILD_DIR=$(abspath $(TOP_DIR)) PARTITION_DB=$(TOP_PARTITION_DB) PARTITION_ABSTRACT_SDC=$(TOP_VIEWS_SDC) \
            $(PNR) flow/top/abstract_timing.tcl > $(TOP_DIR)/abstract/$$corner.log 2>&1 || \
            { tail -30 $(TOP_DIR)/abstract/$$corner.log; exit 1; }; \
    done

# $(call top_timing,STAGE) reports each mode at each corner that the stage times
top_timing = for mode in func capture shift; do \
        MODE=$$mode STAGE=$(1) $(TOP_ENV) $(PNR) flow/top/report_timing.tcl > $(TOP_DIR)/timing_$(1)_$$mode.log 2>&1 || \
            { tail -30 $(TOP_DIR)/timing_$(1)_$$mode.log; exit 1; }; \
        grep '^$(1)' $(TOP_DIR)/timing_$(1)_$$mode.log; \
    done

# The partition's filled GDS
TOP_PARTITION_GDS ?= $(BUILD)/partition/final.gds
TOP_PARTITION_GDS_TARGET ?= partition-gds
TOP_GDS_FILES = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds $(TOP_PLATFORM)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
TOP_ROUTE_CPUS ?= 0-5
KLAYOUT ?= klayout

.PHONY: top top-abstract top-floorplan top-power top-scan top-place top-place-timing top-cts \
        top-global-route top-route top-route-parasitics top-eco top-final top-final-parasitics top-gds top-timing top-picture top-tm2-check \
        top-tm2-check-fails top-doc-picture
top: top-gds top-timing top-picture top-tm2-check

# Partition LEF and one Liberty view a corner, from its latest database
top-abstract:
	$(if $(TOP_PARTITION_TARGET),@$(MAKE) --no-print-directory $(TOP_PARTITION_TARGET))
	$(call once,top-abstract,$(TOP_PARTITION_DB) $(TOP_PARTITION_SPEF) $(TOP_VIEWS_SDC) constraints/ec_partition.sdc $(LAYOUT_PERIOD_FILE) flow/top/abstract_lef.tcl flow/top/abstract_timing.tcl $(TOP_COMMON),$(TOP_DIR)/abstract/ec_partition.lef,$(top_abstract))

top-floorplan: synth-top top-abstract
	$(call once,top-floorplan,$(TOP_NETLIST) $(TOP_FLOW_SDC) constraints/gangkhar_ec.sdc $(LAYOUT_PERIOD_FILE) $(TOP_DIR)/abstract/ec_partition.lef $(TOP_DIR)/abstract/ec_partition_slow.lib flow/top/floorplan.tcl flow/top/scan_swap.tcl $(TOP_COMMON),$(TOP_DIR)/2_floorplan.odb,$(call top_stage,floorplan,2_floorplan))

top-power: top-floorplan
	$(call once,top-power,$(TOP_DIR)/2_floorplan.odb flow/top/power_grid.tcl $(TOP_COMMON),$(TOP_DIR)/3_power.odb,$(call top_stage,power_grid,3_power))

top-scan: top-power
	$(call once,top-scan,$(TOP_DIR)/3_power.odb flow/top/place_scan.tcl flow/top/scan_stitch.tcl $(TOP_COMMON),$(TOP_DIR)/4_scan.odb,$(call top_stage,place_scan,4_scan))

top-place: top-scan
	$(call once,top-place,$(TOP_DIR)/4_scan.odb flow/top/place.tcl $(TOP_COMMON),$(TOP_DIR)/5_place.odb,$(call top_stage,place,5_place))

# Slow-corner timing of the placed strip in each mode
top-place-timing: top-place
	@$(call top_timing,5_place)

# Designed trunk, leaf trees, balance and repair
top-cts: top-place
	$(call once,top-cts,$(TOP_DIR)/5_place.odb $(TOP_DIR)/abstract/ec_partition_slow.lib $(TOP_DIR)/abstract/ec_partition_fast.lib $(TOP_FLOW_SDC) constraints/gangkhar_ec.sdc $(LAYOUT_PERIOD_FILE) flow/top/cts.tcl $(TOP_COMMON),$(TOP_DIR)/6_cts.odb,$(call top_stage,cts,6_cts))

# Edge antenna cells, global route and repair on its wires
top-global-route: top-cts
	$(call once,top-global-route,$(TOP_DIR)/6_cts.odb flow/top/global_route.tcl $(TOP_COMMON),$(TOP_DIR)/7_global_route.odb,$(call top_stage,global_route,7_global_route))

# The router runs on six threads, held to six cores.
top-route: top-global-route
	$(call once,top-route,$(TOP_DIR)/7_global_route.odb flow/top/route.tcl $(TOP_COMMON),$(TOP_DIR)/8_route.odb,\
	mkdir -p $(TOP_DIR) && { $(TOP_ENV) taskset -c $(TOP_ROUTE_CPUS) $(PNR) flow/top/route.tcl > $(TOP_DIR)/8_route.log 2>&1 || \
	    { tail -30 $(TOP_DIR)/8_route.log; exit 1; }; })

# Parasitics of a routed stage at each corner, extracted in OpenROAD as at sign-off
# $(call top_parasitics,STAGE)
top_parasitics = mkdir -p $(TOP_DIR) && { STAGE=$(1) TOP_BUILD_DIR=$(abspath $(TOP_DIR)) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/top/parasitics.tcl \
    > $(TOP_DIR)/$(1)_parasitics.log 2>&1 || { tail -30 $(TOP_DIR)/$(1)_parasitics.log; exit 1; }; }
TOP_PARASITICS_INPUTS := flow/top/parasitics.tcl flow/common/routed.tcl $(TOP_COMMON) $(TOP_LEFS)

top-route-parasitics: top-route
	$(call once,top-route-parasitics,$(TOP_DIR)/8_route.def $(TOP_PARASITICS_INPUTS),$(TOP_DIR)/parasitics/8_route_fast.spef,$(call top_parasitics,8_route))

# Repair on the routed wires
top-eco: top-route-parasitics
	$(call once,top-eco,$(TOP_DIR)/8_route.odb $(TOP_DIR)/parasitics/8_route_slow.spef $(TOP_DIR)/parasitics/8_route_fast.spef $(TOP_FLOW_SDC) constraints/gangkhar_ec.sdc $(LAYOUT_PERIOD_FILE) flow/top/eco.tcl flow/common/routed.tcl $(TOP_COMMON),$(TOP_DIR)/9_eco.odb,\
	mkdir -p $(TOP_DIR) && { $(TOP_ENV) taskset -c $(TOP_ROUTE_CPUS) $(PNR) flow/top/eco.tcl > $(TOP_DIR)/9_eco.log 2>&1 || \
	    { tail -30 $(TOP_DIR)/9_eco.log; exit 1; }; })

top-final: top-eco
	$(call once,top-final,$(TOP_DIR)/9_eco.odb flow/top/final.tcl $(TOP_COMMON),$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v,$(call top_stage,final,final))

top-final-parasitics: top-final
	$(call once,top-final-parasitics,$(TOP_DIR)/final.def $(TOP_PARASITICS_INPUTS),$(TOP_DIR)/parasitics/final_fast.spef,$(call top_parasitics,final))

top-gds: top-final
	$(if $(TOP_PARTITION_GDS_TARGET),@$(MAKE) --no-print-directory $(TOP_PARTITION_GDS_TARGET))
	$(call once,top-gds,$(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_FILES) $(TOP_PARTITION_GDS) flow/top/merge_gds.py,$(TOP_DIR)/unfilled.gds,\
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(TOP_DIR)/final.def \
	    -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
	    -rd block_gds="$(TOP_PARTITION_GDS)" \
	    -rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd out=$(TOP_DIR)/unfilled.gds > $(TOP_DIR)/gds.log 2>&1 || \
	    { tail -20 $(TOP_DIR)/gds.log; exit 1; })
	$(call once,top-fill,$(TOP_DIR)/unfilled.gds $(TOP_DIR)/final.def $(FILL_INPUTS),$(TOP_DIR)/final.gds $(TOP_DIR)/fill.gds,\
	$(call fill_level,top,$(TOP_DIR)))

# Timing of the routed strip, one session for each mode and corner, on the
# extracted wires
top-timing: top-final-parasitics
	@for corner in slow typ fast; do \
	    for mode in func capture shift; do \
	        MODE=$$mode STAGE=final CORNER=$$corner $(TOP_ENV) $(PNR) flow/top/report_timing.tcl > $(TOP_DIR)/timing_final_$${mode}_$$corner.log 2>&1 || \
	            { tail -30 $(TOP_DIR)/timing_final_$${mode}_$$corner.log; exit 1; }; \
	        grep '^final' $(TOP_DIR)/timing_final_$${mode}_$$corner.log; \
	    done; \
	done

top-picture: top-final
	STAGE=final TOP_BUILD_DIR=$(abspath $(TOP_DIR)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP_DIR)/picture.log 2>&1
	@echo "picture: $(TOP_DIR)/final.png"

# The documents' copy of the routed picture, at a smaller size
top-doc-picture: top-picture
	mkdir -p doc/images
	convert $(TOP_DIR)/final.png -resize 1600x -colors 128 doc/images/gangkhar_ec_routed.png

# TopMetal2 wide-line spacing on the latest layout, and a run on a bad input that
# must fail
top-tm2-check: top-final
	DEF=$(TOP_DIR)/final.def LEFS="$(TOP_LEFS)" $(PNR) flow/top/check_tm2_spacing.tcl | grep '^TM2'

top-tm2-check-fails:
	@mkdir -p $(TOP_DIR)
	@if DEF=tests/cases/tm2_close_straps.def $(PNR) flow/top/check_tm2_spacing.tcl > $(TOP_DIR)/tm2_bad.log 2>&1; then \
	    grep '^TM2' $(TOP_DIR)/tm2_bad.log; echo "the spacing check passed straps 3 um apart"; exit 1; \
	fi
	@grep -E '^TM2.bR: .* [1-9][0-9]* violations' $(TOP_DIR)/tm2_bad.log

# The routed strip with its spare cells highlighted, and the documents' copy
.PHONY: top-spares-picture
top-spares-picture: top-final
	LEVEL=top TOP_BUILD_DIR=$(abspath $(TOP_DIR)) DEF=$(abspath $(TOP_DIR)/final.def) OUT=$(abspath $(TOP_DIR)/final_spares.png) \
	WIDTH=4000 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/spares_picture.tcl > $(TOP_DIR)/spares_picture.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/spares_picture.log; exit 1; }
	grep '^picture:' $(TOP_DIR)/spares_picture.log
	mkdir -p doc/images
	convert $(TOP_DIR)/final_spares.png -resize 1600x -colors 128 doc/images/gangkhar_ec_spares.png
	LEVEL=top TOP_BUILD_DIR=$(abspath $(TOP_DIR)) DEF=$(abspath $(TOP_DIR)/final.def) OUT=$(abspath $(TOP_DIR)/final_spares_column.png) \
	AREA="3150 0 4450 827.82" WIDTH=1600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/spares_picture.tcl \
	    > $(TOP_DIR)/spares_column_picture.log 2>&1 || { tail -5 $(TOP_DIR)/spares_column_picture.log; exit 1; }
	convert $(TOP_DIR)/final_spares_column.png -colors 128 doc/images/gangkhar_ec_spares_column.png

# Clock gates of the routed strip: the worst paths into their enables at each
# mode and corner, the clock tree's figures, and a picture with every gate
# boxed and the gated registers highlighted
.PHONY: top-gate-timing top-clock-report top-gates-picture top-gates-doc-picture
top_report = LEVEL=top MODE=$(2) CORNER=$(3) TOP_BUILD_DIR=$(abspath $(TOP_DIR)) \
    $(PNR) flow/common/$(1).tcl > $(TOP_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(TOP_DIR)/$(1)_$(2)_$(3).log; exit 1; }

top-gate-timing: top-final-parasitics
	@for mode in func capture; do \
	    for corner in slow fast; do \
	        $(call top_report,gate_timing,$${mode},$${corner}); \
	    done; \
	done
	@cat $(TOP_DIR)/reports/gate_timing_{func,capture}_{slow,fast}.summary > $(TOP_DIR)/gate_timing.txt
	@cat $(TOP_DIR)/gate_timing.txt

top-clock-report: top-final-parasitics
	@for corner in slow typ; do \
	    $(call top_report,clock_tree,func,$${corner}); \
	done
	@{ cat $(TOP_DIR)/reports/clock_tree_slow.txt; grep '^insertion' $(TOP_DIR)/reports/clock_tree_typ.txt; } > $(TOP_DIR)/clock_tree.txt
	@cat $(TOP_DIR)/clock_tree.txt

top-gates-picture: top-final
	LEVEL=top TOP_BUILD_DIR=$(abspath $(TOP_DIR)) DEF=$(abspath $(TOP_DIR)/final.def) OUT=$(abspath $(TOP_DIR)/gates.png) \
	WIDTH=4000 BOX=10 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/gates_picture.tcl > $(TOP_DIR)/gates_picture.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/gates_picture.log; exit 1; }
	@grep '^picture:' $(TOP_DIR)/gates_picture.log

top-gates-doc-picture: top-gates-picture
	mkdir -p doc/images
	convert $(TOP_DIR)/gates.png -resize 1600x -colors 128 doc/images/gangkhar_ec_gates.png
