# Hand-off views of both levels under build/handoff, and their read-back

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_PART_DIR = $(BUILD)/handoff/ec_partition
HANDOFF_TOP_DIR = $(BUILD)/handoff/gangkhar_ec
HANDOFF_CHECK_DIR = $(BUILD)/handoff/check
HANDOFF_SCRIPTS := flow/handoff/views.tcl flow/handoff/sdc.tcl flow/handoff/netlist.tcl

# Read-back slack may differ from sign-off's, and the partition's Liberty
# arcs from its routed timing, by this much (ps). The views carry the layout,
# parasitics and constraints that sign-off times, and the differences seen
# are under 2 ps. 5 ps is a tenth of the hold uncertainty.
HANDOFF_TOLERANCE ?= 5

# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT) runs one layout session and
# shows the log's tail if it fails
handoff_session = { $(3) $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; }

# $(call handoff_sdc,LEVEL,DIR,DATABASE,SPEF_PREFIX,ENVIRONMENT) writes the SDC
# of every mode at every corner, the port budgets resolved against the routed
# clock tree of that corner
handoff_sdc = for mode in $(HANDOFF_MODES); do \
        for corner in $(HANDOFF_CORNERS); do \
            $(call handoff_session,flow/handoff/sdc.tcl,$(2)/logs/sdc_$${mode}_$$corner.log,\
                DATABASE=$(abspath $(3)) CORNER=$$corner SPEF=$(abspath $(4))_$$corner.spef \
                MODE_SDC=$(abspath constraints/$(1)_$$mode.sdc) OUT_SDC=$(abspath $(2))/$(1)_$${mode}_$$corner.sdc $(5)); \
        done; \
    done

# Partition: GDS, netlists, LEF, Liberty and parasitics per corner, SDC per
# mode and corner, IR maps
HANDOFF_PART_INPUTS = $(PART_DIR)/final.odb $(PART_DIR)/final.gds $(PART_DIR)/final.v $(PART_CORNER_SPEF) \
    constraints/ec_partition.sdc constraints/ec_partition_views.sdc \
    $(foreach mode,$(HANDOFF_MODES),constraints/ec_partition_$(mode).sdc) \
    flow/top/abstract_lef.tcl flow/top/abstract_timing.tcl flow/top/settings.tcl $(HANDOFF_SCRIPTS) \
    $(IR_MAP_DIR)/ec_partition_VDD.png $(IR_MAP_DIR)/ec_partition_VSS.png

.PHONY: partition-handoff top-handoff handoff-check equiv-routed-top
partition-handoff: partition-gds partition-final-parasitics ir-maps
	$(call once,partition-handoff,$(HANDOFF_PART_INPUTS),$(HANDOFF_PART_DIR)/ec_partition.gds $(HANDOFF_PART_DIR)/ec_partition_capture_fast.sdc,\
	rm -rf $(HANDOFF_PART_DIR) && mkdir -p $(HANDOFF_PART_DIR)/logs && \
	$(call handoff_session,flow/top/abstract_lef.tcl,$(HANDOFF_PART_DIR)/logs/lef.log,\
	    ABSTRACT_DIR=$(abspath $(HANDOFF_PART_DIR)) PARTITION_DB=$(abspath $(PART_DIR)/final.odb)) && \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,flow/top/abstract_timing.tcl,$(HANDOFF_PART_DIR)/logs/lib_$$corner.log,\
	        CORNER=$$corner ABSTRACT_DIR=$(abspath $(HANDOFF_PART_DIR)) PARTITION_DB=$(abspath $(PART_DIR)/final.odb) \
	        PARTITION_ABSTRACT_SDC=$(abspath constraints/ec_partition_views.sdc)); \
	done && \
	$(call handoff_sdc,ec_partition,$(HANDOFF_PART_DIR),$(PART_DIR)/final.odb,$(PART_DIR)/parasitics/final) && \
	$(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_PART_DIR)/logs/netlist.log,\
	    DATABASE=$(abspath $(PART_DIR)/final.odb) OUT_NETLIST=$(abspath $(HANDOFF_PART_DIR))/ec_partition_supply.v) && \
	cp $(PART_DIR)/final.gds $(HANDOFF_PART_DIR)/ec_partition.gds && \
	cp $(PART_DIR)/final.v $(HANDOFF_PART_DIR)/ec_partition.v && \
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(PART_DIR)/parasitics/final_$$corner.spef $(HANDOFF_PART_DIR)/ec_partition_$$corner.spef; \
	done && \
	cp $(IR_MAP_DIR)/ec_partition_VDD.png $(IR_MAP_DIR)/ec_partition_VSS.png $(HANDOFF_PART_DIR)/ && \
	rm -rf $(HANDOFF_PART_DIR)/logs && ls $(HANDOFF_PART_DIR))

# Strip: the same views, its LEF with the TopMetal2 taps and its Liberty from
# constraints without drivers or derates. The strip's SDC and Liberty read the
# partition's handed-off Liberty.
HANDOFF_TOP_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/parasitics/final_$(corner).spef \
        $(HANDOFF_PART_DIR)/ec_partition_$(corner).lib) \
    constraints/gangkhar_ec.sdc constraints/gangkhar_ec_views.sdc \
    $(foreach mode,$(HANDOFF_MODES),constraints/gangkhar_ec_$(mode).sdc) \
    $(HANDOFF_SCRIPTS) flow/handoff/strip_lef.tcl flow/handoff/strip_timing.tcl \
    $(IR_MAP_DIR)/gangkhar_ec_VDD.png $(IR_MAP_DIR)/gangkhar_ec_VSS.png

top-handoff: top-gds top-final-parasitics partition-handoff ir-maps
	$(call once,top-handoff,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_DIR)/gangkhar_ec.gds $(HANDOFF_TOP_DIR)/gangkhar_ec_capture_fast.sdc,\
	rm -rf $(HANDOFF_TOP_DIR) && mkdir -p $(HANDOFF_TOP_DIR)/logs && \
	$(call handoff_session,flow/handoff/strip_lef.tcl,$(HANDOFF_TOP_DIR)/logs/lef.log,\
	    DATABASE=$(abspath $(TOP_DIR)/final.odb) OUT_LEF=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec.lef) && \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,flow/handoff/strip_timing.tcl,$(HANDOFF_TOP_DIR)/logs/lib_$$corner.log,\
	        DATABASE=$(abspath $(TOP_DIR)/final.odb) CORNER=$$corner SPEF=$(abspath $(TOP_DIR))/parasitics/final_$$corner.spef \
	        PARTITION_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib \
	        VIEWS_SDC=$(abspath constraints/gangkhar_ec_views.sdc) OUT_LIBERTY=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec_$$corner.lib); \
	done && \
	$(call handoff_sdc,gangkhar_ec,$(HANDOFF_TOP_DIR),$(TOP_DIR)/final.odb,$(TOP_DIR)/parasitics/final,\
	    PARTITION_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib) && \
	$(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_TOP_DIR)/logs/netlist.log,\
	    DATABASE=$(abspath $(TOP_DIR)/final.odb) OUT_NETLIST=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec_supply.v) && \
	cp $(TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/gangkhar_ec.gds && \
	cp $(TOP_DIR)/final.v $(HANDOFF_TOP_DIR)/gangkhar_ec.v && \
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(TOP_DIR)/parasitics/final_$$corner.spef $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.spef; \
	done && \
	cp $(IR_MAP_DIR)/gangkhar_ec_VDD.png $(IR_MAP_DIR)/gangkhar_ec_VSS.png $(HANDOFF_TOP_DIR)/ && \
	rm -rf $(HANDOFF_TOP_DIR)/logs && ls $(HANDOFF_TOP_DIR))

# Equivalence of the routed strip with the RTL, the partitions as black boxes
# and scan held off
equiv-routed-top: top-final
	$(call once,equiv-routed-top,$(TOP_DIR)/final.v $(SYNTH_TOP_DIR)/files.f $(TOP_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) gangkhar_ec $(SYNTH_TOP_DIR)/files.f $(TOP_DIR)/final.v $(SYNTH_TOP_DIR)/stages $(BUILD)/equiv/gangkhar_ec_routed scan)

# Read-back of the views. Every line of results.txt is a view, its figure and
# pass or FAIL, and the target fails on any FAIL.
HANDOFF_CHECK = python3 flow/handoff/check.py
HANDOFF_LEFS_gangkhar_ec = $(abspath $(HANDOFF_PART_DIR))/ec_partition.lef
HANDOFF_LIBERTY_gangkhar_ec = $(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib
HANDOFF_LAYOUT_ec_partition = $(PART_DIR)/final.def
HANDOFF_LAYOUT_gangkhar_ec = $(TOP_DIR)/final.def

# $(call handoff_readback,LEVEL,DIR) times the level's views in every mode and
# corner and holds each against sign-off's latest run
handoff_readback = for mode in $(HANDOFF_MODES); do \
        for corner in $(HANDOFF_CORNERS); do \
            log=$(HANDOFF_CHECK_DIR)/timing_$(1)_$${mode}_$$corner.log; \
            CORNER=$$corner DESIGN=$(1) NETLIST=$(abspath $(2))/$(1).v SPEF=$(abspath $(2))/$(1)_$$corner.spef \
            SDC=$(abspath $(2))/$(1)_$${mode}_$$corner.sdc \
            BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" BLOCK_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
                $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/timing.tcl > $$log 2>&1 || true; \
            $(HANDOFF_CHECK) timing --level $(1) --mode $$mode --corner $$corner --log $$log \
                --report $(BUILD)/signoff/$(1)/report.json --layout $(HANDOFF_LAYOUT_$(1)) \
                --tolerance $(HANDOFF_TOLERANCE) >> $$results || status=1; \
        done; \
    done

# $(call handoff_equiv,LEVEL,TARGET,WORK_DIR,NETLIST,PROVEN) proves a level's
# routed netlist equal to the RTL and holds the handed-off copy to it
handoff_equiv = if $(MAKE) --no-print-directory $(2) > $(HANDOFF_CHECK_DIR)/$(2).log 2>&1; then \
        verdict=$$(grep -h '^equivalence of' $(HANDOFF_CHECK_DIR)/$(2).log | tail -1); \
        printf '%-44s %s pass\n' "$(1) equivalence" "$$verdict" >> $$results; \
        $(HANDOFF_CHECK) same --view "$(1) netlist is the proven one" $(4) $(5) >> $$results || status=1; \
    else \
        printf '%-44s %s FAIL\n' "$(1) equivalence" "no proof, see $(HANDOFF_CHECK_DIR)/$(2).log" >> $$results; \
        status=1; \
    fi

# $(call handoff_abstract,LEVEL,DIR) holds the LEF and the netlist with
# supply pins to the level's layout
handoff_abstract = $(HANDOFF_CHECK) lef --lef $(2)/$(1).lef --macro $(1) --layout $(HANDOFF_LAYOUT_$(1)) \
        >> $$results || status=1; \
    BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" NETLIST=$(abspath $(2))/$(1)_supply.v DESIGN=$(1) \
        $(OPENROAD) -no_init -no_splash -exit flow/handoff/supply.tcl > $(HANDOFF_CHECK_DIR)/supply_$(1).log 2>&1 || true; \
    $(HANDOFF_CHECK) supply --level $(1) --log $(HANDOFF_CHECK_DIR)/supply_$(1).log --layout $(HANDOFF_LAYOUT_$(1)) \
        >> $$results || status=1

handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@results=$(HANDOFF_CHECK_DIR)/results.txt; status=0; : > $$results; \
	$(call handoff_readback,ec_partition,$(HANDOFF_PART_DIR)); \
	$(call handoff_readback,gangkhar_ec,$(HANDOFF_TOP_DIR)); \
	$(call handoff_abstract,ec_partition,$(HANDOFF_PART_DIR)); \
	$(call handoff_abstract,gangkhar_ec,$(HANDOFF_TOP_DIR)); \
	$(call handoff_equiv,ec_partition,equiv-routed,$(BUILD)/equiv/ec_partition_routed,\
	    $(HANDOFF_PART_DIR)/ec_partition.v,$(PART_DIR)/final.v); \
	$(call handoff_equiv,gangkhar_ec,equiv-routed-top,$(BUILD)/equiv/gangkhar_ec_routed,\
	    $(HANDOFF_TOP_DIR)/gangkhar_ec.v,$(TOP_DIR)/final.v); \
	for corner in $(HANDOFF_CORNERS); do \
	    arcs=$(HANDOFF_CHECK_DIR)/arcs_$$corner.txt; \
	    CORNER=$$corner NETLIST=$(abspath $(HANDOFF_PART_DIR))/ec_partition.v \
	    SPEF=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.spef OUT_ARCS=$(abspath $$arcs) \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/arcs.tcl \
	        > $(HANDOFF_CHECK_DIR)/arcs_$$corner.log 2>&1 || : > $$arcs; \
	    $(HANDOFF_CHECK) arcs --corner $$corner --liberty $(HANDOFF_PART_DIR)/ec_partition_$$corner.lib \
	        --arcs $$arcs --tolerance $(HANDOFF_TOLERANCE) >> $$results || status=1; \
	    $(HANDOFF_CHECK) same --view "ec_partition $$corner Liberty of the top" \
	        $(HANDOFF_PART_DIR)/ec_partition_$$corner.lib $(TOP_DIR)/abstract/ec_partition_$$corner.lib \
	        >> $$results || status=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_CHECK) liberty --cell gangkhar_ec --corner $$corner --liberty $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.lib \
	        >> $$results || status=1; \
	done; \
	$(HANDOFF_CHECK) signed --view "ec_partition GDS" --file $(HANDOFF_PART_DIR)/ec_partition.gds \
	    --source $(PART_DIR)/final.gds --report $(BUILD)/signoff/ec_partition/report.json >> $$results || status=1; \
	$(HANDOFF_CHECK) signed --view "gangkhar_ec GDS" --file $(HANDOFF_TOP_DIR)/gangkhar_ec.gds \
	    --source $(TOP_DIR)/final.gds --report $(BUILD)/signoff/gangkhar_ec/report.json >> $$results || status=1; \
	for level in ec_partition gangkhar_ec; do \
	    for net in VDD VSS; do \
	        $(HANDOFF_CHECK) picture --view "$$level $$net IR map" --file $(BUILD)/handoff/$$level/$${level}_$$net.png \
	            >> $$results || status=1; \
	    done; \
	done; \
	for sdc in $(HANDOFF_PART_DIR)/*.sdc $(HANDOFF_TOP_DIR)/*.sdc; do \
	    if grep -q '^ *source' $$sdc; then \
	        printf '%-44s %s FAIL\n' "$$(basename $$sdc)" "sources another file" >> $$results; status=1; \
	    fi; \
	done; \
	cat $$results; \
	exit $$status

# Clock insertion delay and spread of both levels at every corner, for the
# integration notes
.PHONY: handoff-clocks
handoff-clocks: handoff
	@: > $(BUILD)/handoff/clocks.txt
	@for corner in $(HANDOFF_CORNERS); do \
	    for level in ec_partition gangkhar_ec; do \
	        dir=$(BUILD)/handoff/$$level; \
	        if [ $$level = gangkhar_ec ]; then blocks="$(abspath $(HANDOFF_PART_DIR))/ec_partition.lef"; \
	            liberty="$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib"; else blocks=; liberty=; fi; \
	        CORNER=$$corner DESIGN=$$level NETLIST=$$dir/$$level.v SPEF=$$dir/$${level}_$$corner.spef \
	        SDC=$$dir/$${level}_func_$$corner.sdc BLOCK_LEFS="$$blocks" BLOCK_LIBERTY="$$liberty" \
	            $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/clock_latency.tcl \
	            > $(BUILD)/handoff/clocks_$${level}_$$corner.log 2>&1 || { tail -5 $(BUILD)/handoff/clocks_$${level}_$$corner.log; exit 1; }; \
	        grep '^clock' $(BUILD)/handoff/clocks_$${level}_$$corner.log | sed "s/^/$$level /" >> $(BUILD)/handoff/clocks.txt; \
	    done; \
	done
	@cat $(BUILD)/handoff/clocks.txt
