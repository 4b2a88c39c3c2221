# Hand-off views of both levels under build/handoff, and their read-back

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_PART_DIR = $(BUILD)/handoff/ec_partition
HANDOFF_TOP_DIR = $(BUILD)/handoff/gangkhar_ec
HANDOFF_CHECK_DIR = $(BUILD)/handoff/check
HANDOFF_SCRIPTS := flow/handoff/views.tcl flow/handoff/sdc.tcl flow/handoff/netlist.tcl flow/handoff/spares.tcl

# Read-back slack may differ from sign-off's, and each level's Liberty arcs
# from its routed timing, by this much (ps). The views carry the layout,
# parasitics and constraints that sign-off times. 5 ps is a tenth of the hold
# uncertainty.
HANDOFF_TOLERANCE ?= 5

# $(call handoff_session,SCRIPT,LOG,ENVIRONMENT[,COMMAND]) runs one layout
# session, or one of COMMAND, and shows the log's tail if it fails
handoff_session = { $(3) $(or $(4),$(PNR)) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; }

# The top whose views are handed off: its layout folder, the stages that make
# it, its sign-off run and the proof of its routed netlist
HANDOFF_TOP_LAYOUT ?= $(TOP_DIR)
HANDOFF_TOP_STAGES ?= top-gds top-final-parasitics
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/gangkhar_ec
HANDOFF_TOP_EQUIV ?= equiv-routed-top
HANDOFF_TOP_EQUIV_DIR ?= $(BUILD)/equiv/gangkhar_ec_routed

# Views with fill. The flow's extraction reads the DEF, which holds no fill,
# so the parasitics of each level come from a copy of its DEF that carries
# the fill as grounded wires, and the Liberty, SDC and SPEF are written from them.
HANDOFF_COPY_TARGET ?= fill-rc-copies
HANDOFF_COPY_ec_partition ?= $(BUILD)/fill_rc/partition.fill
HANDOFF_COPY_gangkhar_ec ?= $(BUILD)/fill_rc/top.fill
HANDOFF_EXTRACTION_DIR = $(BUILD)/handoff/extraction
HANDOFF_SPEF_ec_partition = $(HANDOFF_EXTRACTION_DIR)/ec_partition/parasitics/final
HANDOFF_SPEF_gangkhar_ec = $(HANDOFF_EXTRACTION_DIR)/gangkhar_ec/parasitics/final

# The flow's own extraction on each copy. The copies are made once both
# levels' GDS and fill exist, whatever make's order. The top's session reads
# the partition's LEF from the abstract folder beside the DEF.
.PHONY: handoff-extraction
handoff-extraction: partition-gds $(HANDOFF_TOP_STAGES)
	$(if $(HANDOFF_COPY_TARGET),@$(MAKE) --no-print-directory $(HANDOFF_COPY_TARGET))
	$(call once,handoff-extraction,$(HANDOFF_COPY_ec_partition)/final.def $(HANDOFF_COPY_gangkhar_ec)/final.def \
	    $(PART_PARASITICS_INPUTS) $(TOP_PARASITICS_INPUTS),$(HANDOFF_SPEF_ec_partition)_fast.spef $(HANDOFF_SPEF_gangkhar_ec)_fast.spef,\
	rm -rf $(HANDOFF_EXTRACTION_DIR) && mkdir -p $(HANDOFF_EXTRACTION_DIR)/ec_partition $(HANDOFF_EXTRACTION_DIR)/gangkhar_ec && \
	ln -s $(abspath $(HANDOFF_COPY_ec_partition))/final.def $(HANDOFF_EXTRACTION_DIR)/ec_partition/final.def && \
	ln -s $(abspath $(HANDOFF_COPY_gangkhar_ec))/final.def $(HANDOFF_EXTRACTION_DIR)/gangkhar_ec/final.def && \
	ln -s $(abspath $(TOP_DIR))/abstract $(HANDOFF_EXTRACTION_DIR)/gangkhar_ec/abstract && \
	$(call handoff_session,flow/partition/parasitics.tcl,$(HANDOFF_EXTRACTION_DIR)/ec_partition.log,\
	    PART_BUILD=$(abspath $(HANDOFF_EXTRACTION_DIR))/ec_partition PART_STAGE=final,$(OPENROAD) -no_init -threads $(THREADS) -exit) && \
	$(call handoff_session,flow/top/parasitics.tcl,$(HANDOFF_EXTRACTION_DIR)/gangkhar_ec.log,\
	    TOP_BUILD_DIR=$(abspath $(HANDOFF_EXTRACTION_DIR))/gangkhar_ec STAGE=final,$(OPENROAD) -no_init -threads $(THREADS) -exit) && \
	grep -h '^parasitics:' $(HANDOFF_EXTRACTION_DIR)/*.log)

# Both grades get their own SDC: LEVEL_MODE_CORNER.sdc at the standard
# grade's period and LEVEL_150_MODE_CORNER.sdc at the fast grade's
HANDOFF_GRADES := standard fast
HANDOFF_PERIOD_standard := $(call design_period,designs/gangkhar_ec.json)
HANDOFF_PERIOD_fast := $(LAYOUT_PERIOD_NS)
HANDOFF_SUFFIX_standard :=
HANDOFF_SUFFIX_fast := _150
HANDOFF_GRADE_DESIGNS := designs/gangkhar_ec.json designs/gangkhar_ec_150.json designs/ec_partition.json designs/ec_partition_150.json

# $(call handoff_sdc,LEVEL,DIR,DATABASE,SPEF_PREFIX,ENVIRONMENT) writes the SDC
# of every grade, mode and corner, the port budgets resolved against the
# routed clock tree of that corner
handoff_sdc = { $(foreach grade,$(HANDOFF_GRADES),\
    for mode in $(HANDOFF_MODES); do \
        for corner in $(HANDOFF_CORNERS); do \
            $(call handoff_session,flow/handoff/sdc.tcl,$(2)/logs/sdc$(HANDOFF_SUFFIX_$(grade))_$${mode}_$$corner.log,\
                CORE_PERIOD_NS=$(HANDOFF_PERIOD_$(grade)) DATABASE=$(abspath $(3)) CORNER=$$corner SPEF=$(abspath $(4))_$$corner.spef \
                MODE_SDC=$(abspath constraints/$(1)_$$mode.sdc) \
                OUT_SDC=$(abspath $(2))/$(1)$(HANDOFF_SUFFIX_$(grade))_$${mode}_$$corner.sdc $(5)); \
        done; \
    done;) }

# Partition: GDS, netlists, LEF, Liberty and parasitics per corner, SDC per
# grade, mode and corner, IR maps. Its Liberty is written at the layout
# period, as the top's abstract is, and serves both grades (handoff-check).
HANDOFF_PART_INPUTS = $(PART_DIR)/final.odb $(PART_DIR)/final.gds $(PART_DIR)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_ec_partition)_$(corner).spef) \
    constraints/ec_partition.sdc constraints/ec_partition_views.sdc $(HANDOFF_GRADE_DESIGNS) $(LAYOUT_PERIOD_FILE) \
    $(foreach mode,$(HANDOFF_MODES),constraints/ec_partition_$(mode).sdc) \
    flow/top/abstract_lef.tcl flow/top/settings.tcl flow/handoff/partition_timing.tcl $(HANDOFF_SCRIPTS) \
    $(IR_MAP_DIR)/ec_partition_VDD.png $(IR_MAP_DIR)/ec_partition_VSS.png

.PHONY: partition-handoff top-handoff handoff-check equiv-routed-top
partition-handoff: partition-gds handoff-extraction ir-maps
	$(call once,partition-handoff,$(HANDOFF_PART_INPUTS),$(HANDOFF_PART_DIR)/ec_partition.gds $(HANDOFF_PART_DIR)/ec_partition_150_capture_fast.sdc,\
	rm -rf $(HANDOFF_PART_DIR) && mkdir -p $(HANDOFF_PART_DIR)/logs && \
	$(call handoff_session,flow/top/abstract_lef.tcl,$(HANDOFF_PART_DIR)/logs/lef.log,\
	    ABSTRACT_DIR=$(abspath $(HANDOFF_PART_DIR)) PARTITION_DB=$(abspath $(PART_DIR)/final.odb)) && \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,flow/handoff/partition_timing.tcl,$(HANDOFF_PART_DIR)/logs/lib_$$corner.log,\
	        $(LAYOUT_ENV) CORNER=$$corner DATABASE=$(abspath $(PART_DIR)/final.odb) SPEF=$(abspath $(HANDOFF_SPEF_ec_partition))_$$corner.spef \
	        VIEWS_SDC=$(abspath constraints/ec_partition_views.sdc) OUT_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib); \
	done && \
	$(call handoff_sdc,ec_partition,$(HANDOFF_PART_DIR),$(PART_DIR)/final.odb,$(HANDOFF_SPEF_ec_partition)) && \
	$(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_PART_DIR)/logs/netlist.log,\
	    DATABASE=$(abspath $(PART_DIR)/final.odb) OUT_NETLIST=$(abspath $(HANDOFF_PART_DIR))/ec_partition_supply.v) && \
	$(call handoff_session,flow/handoff/spares.tcl,$(HANDOFF_PART_DIR)/logs/spares.log,\
	    DATABASE=$(abspath $(PART_DIR)/final.odb) LEVEL=ec_partition OUT_SPARES=$(abspath $(HANDOFF_PART_DIR))/ec_partition_spares.csv) && \
	cp $(PART_DIR)/final.gds $(HANDOFF_PART_DIR)/ec_partition.gds && \
	cp $(PART_DIR)/final.v $(HANDOFF_PART_DIR)/ec_partition.v && \
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SPEF_ec_partition)_$$corner.spef $(HANDOFF_PART_DIR)/ec_partition_$$corner.spef; \
	done && \
	cp $(IR_MAP_DIR)/ec_partition_VDD.png $(IR_MAP_DIR)/ec_partition_VSS.png $(HANDOFF_PART_DIR)/ && \
	rm -rf $(HANDOFF_PART_DIR)/logs && ls $(HANDOFF_PART_DIR))

# Strip: the same views, its LEF with the TopMetal2 taps and its Liberty from
# constraints without drivers or derates. The strip's SDC and Liberty read the
# partition's handed-off Liberty. The strip's Liberty is written at the layout
# period and serves both grades (handoff-check).
HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_LAYOUT)/final.odb $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_TOP_LAYOUT)/final.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_gangkhar_ec)_$(corner).spef \
        $(HANDOFF_PART_DIR)/ec_partition_$(corner).lib) \
    constraints/gangkhar_ec.sdc constraints/gangkhar_ec_views.sdc $(HANDOFF_GRADE_DESIGNS) $(LAYOUT_PERIOD_FILE) \
    $(foreach mode,$(HANDOFF_MODES),constraints/gangkhar_ec_$(mode).sdc) \
    $(HANDOFF_SCRIPTS) flow/handoff/strip_lef.tcl flow/handoff/strip_timing.tcl \
    $(IR_MAP_DIR)/gangkhar_ec_VDD.png $(IR_MAP_DIR)/gangkhar_ec_VSS.png

top-handoff: $(HANDOFF_TOP_STAGES) partition-handoff handoff-extraction ir-maps
	$(call once,top-handoff,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_DIR)/gangkhar_ec.gds $(HANDOFF_TOP_DIR)/gangkhar_ec_150_capture_fast.sdc,\
	rm -rf $(HANDOFF_TOP_DIR) && mkdir -p $(HANDOFF_TOP_DIR)/logs && \
	$(call handoff_session,flow/handoff/strip_lef.tcl,$(HANDOFF_TOP_DIR)/logs/lef.log,\
	    DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) OUT_LEF=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec.lef) && \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,flow/handoff/strip_timing.tcl,$(HANDOFF_TOP_DIR)/logs/lib_$$corner.log,\
	        $(LAYOUT_ENV) DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) CORNER=$$corner SPEF=$(abspath $(HANDOFF_SPEF_gangkhar_ec))_$$corner.spef \
	        PARTITION_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib \
	        VIEWS_SDC=$(abspath constraints/gangkhar_ec_views.sdc) OUT_LIBERTY=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec_$$corner.lib); \
	done && \
	$(call handoff_sdc,gangkhar_ec,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_LAYOUT)/final.odb,$(HANDOFF_SPEF_gangkhar_ec),\
	    PARTITION_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib) && \
	$(call handoff_session,flow/handoff/netlist.tcl,$(HANDOFF_TOP_DIR)/logs/netlist.log,\
	    DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) OUT_NETLIST=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec_supply.v) && \
	$(call handoff_session,flow/handoff/spares.tcl,$(HANDOFF_TOP_DIR)/logs/spares.log,\
	    DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) LEVEL=gangkhar_ec OUT_SPARES=$(abspath $(HANDOFF_TOP_DIR))/gangkhar_ec_spares.csv) && \
	cp $(HANDOFF_TOP_LAYOUT)/final.gds $(HANDOFF_TOP_DIR)/gangkhar_ec.gds && \
	cp $(HANDOFF_TOP_LAYOUT)/final.v $(HANDOFF_TOP_DIR)/gangkhar_ec.v && \
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SPEF_gangkhar_ec)_$$corner.spef $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.spef; \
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
HANDOFF_LAYOUT_gangkhar_ec = $(HANDOFF_TOP_LAYOUT)/final.def
HANDOFF_DIR_ec_partition = $(HANDOFF_PART_DIR)
HANDOFF_DIR_gangkhar_ec = $(HANDOFF_TOP_DIR)
HANDOFF_ARCS_ec_partition = flow/handoff/arcs.tcl
HANDOFF_ARCS_gangkhar_ec = flow/handoff/strip_arcs.tcl

# A view may be pessimistic by more than the tolerance, never optimistic.
# The partition's arcs keep 5 ps both ways. The strip's Liberty writer keeps
# three load points (0.26, 180 and 300 fF) in the tables of the scan_out
# arcs, whose drivers are drive-1 buffers, so at the 20 fF load the view is up
# to 11.5 ps later than the layout. Its hold arcs of the register port inputs
# come from the layout tool's timing, which puts them 9.4 ps above OpenROAD's
# at the slow corner, one gate's slew apart. Both err on the safe side, and
# the strip's pessimistic arcs are held to 15 ps.
HANDOFF_PESSIMISM_ec_partition = $(HANDOFF_TOLERANCE)
HANDOFF_PESSIMISM_gangkhar_ec = 15

# Timing with fill: sign-off's slack groups on each level's filled copy at
# both grades, the strip with the partition's handed-off views, in
# build/signoff/LEVEL.handoff and LEVEL_150.handoff. A run whose slack fails
# still serves as the reference, and the read-back shows its figures.
handoff_reference = $(BUILD)/signoff/$(1)$(2).handoff
HANDOFF_REFERENCE_INPUTS = $(HANDOFF_COPY_ec_partition)/final.def $(HANDOFF_COPY_gangkhar_ec)/final.def \
    $(HANDOFF_PART_DIR)/ec_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_DIR)/ec_partition_$(corner).lib) \
    $(wildcard signoff/ec_partition*.toml signoff/gangkhar_ec*.toml constraints/*.sdc) $(HANDOFF_GRADE_DESIGNS)

# $(call handoff_signoff,CONFIG,OUT,OPTIONS)
handoff_signoff = signoff run $(1) --only slack -j $(THREADS) $(3) --out $(2) > $(2).log 2>&1 || true; \
    [ -s $(2)/report.json ] || { tail -20 $(2).log; exit 1; }; \
    { grep -E '^(PASS|FAIL|figures)' $(2).log || true; } | sed 's|^|$(notdir $(2)): |'

.PHONY: handoff-reference
handoff-reference: partition-handoff handoff-extraction
	$(call once,handoff-reference,$(HANDOFF_REFERENCE_INPUTS),$(call handoff_reference,gangkhar_ec,_150)/report.json,\
	{ $(foreach grade,$(HANDOFF_GRADES),\
	    $(call handoff_signoff,signoff/ec_partition$(HANDOFF_SUFFIX_$(grade)).toml,\
	        $(call handoff_reference,ec_partition,$(HANDOFF_SUFFIX_$(grade))),-D layout=$(HANDOFF_COPY_ec_partition)/final); \
	    $(call handoff_signoff,signoff/gangkhar_ec$(HANDOFF_SUFFIX_$(grade)).toml,\
	        $(call handoff_reference,gangkhar_ec,$(HANDOFF_SUFFIX_$(grade))),\
	        -D layout=$(HANDOFF_COPY_gangkhar_ec)/final -D partition_views=$(HANDOFF_PART_DIR));) })

# $(call handoff_readback,LEVEL,DIR) times the level's views in every grade,
# mode and corner and holds each against sign-off's timing with fill
handoff_readback = { $(foreach grade,$(HANDOFF_GRADES),\
    for mode in $(HANDOFF_MODES); do \
        for corner in $(HANDOFF_CORNERS); do \
            log=$(HANDOFF_CHECK_DIR)/timing_$(1)$(HANDOFF_SUFFIX_$(grade))_$${mode}_$$corner.log; \
            CORNER=$$corner DESIGN=$(1) NETLIST=$(abspath $(2))/$(1).v SPEF=$(abspath $(2))/$(1)_$$corner.spef \
            SDC=$(abspath $(2))/$(1)$(HANDOFF_SUFFIX_$(grade))_$${mode}_$$corner.sdc \
            BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" BLOCK_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
                $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/timing.tcl > $$log 2>&1 || true; \
            $(HANDOFF_CHECK) timing --level $(1)$(HANDOFF_SUFFIX_$(grade)) --mode $$mode --corner $$corner --log $$log \
                --report $(call handoff_reference,$(1),$(HANDOFF_SUFFIX_$(grade)))/report.json \
                --layout $(HANDOFF_COPY_$(1))/final.def --tolerance $(HANDOFF_TOLERANCE) >> $$results || status=1; \
        done; \
    done;) }

# $(call handoff_equiv,LEVEL,TARGET,WORK_DIR,NETLIST,PROVEN) proves a level's
# routed netlist equal to the RTL and holds the handed-off copy to it. A proof
# that is up to date prints no verdict, and its stamp stands for exit 0.
handoff_equiv = if $(MAKE) --no-print-directory $(2) > $(HANDOFF_CHECK_DIR)/$(2).log 2>&1; then \
        verdict=$$(grep -h '^equivalence of' $(HANDOFF_CHECK_DIR)/$(2).log | tail -1 || echo "proven before on the same inputs"); \
        printf '%-44s %s pass\n' "$(1) equivalence" "$$verdict" >> $$results; \
        $(HANDOFF_CHECK) same --view "$(1) netlist is the proven one" $(4) $(5) >> $$results || status=1; \
    else \
        printf '%-44s %s FAIL\n' "$(1) equivalence" "no proof, see $(HANDOFF_CHECK_DIR)/$(2).log" >> $$results; \
        status=1; \
    fi

# $(call handoff_arcs,LEVEL,LIBERTY,ARCS) times the level's handed-off netlist
# and parasitics at $$corner, writes each port's arcs to ARCS and holds
# LIBERTY to them
handoff_arcs = CORNER=$$corner DESIGN=$(1) NETLIST=$(abspath $(HANDOFF_DIR_$(1)))/$(1).v \
        SPEF=$(abspath $(HANDOFF_DIR_$(1)))/$(1)_$$corner.spef \
        BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" BLOCK_LIBERTY="$(HANDOFF_LIBERTY_$(1))" \
        VIEWS_SDC=$(abspath constraints/$(1)_views.sdc) OUT_ARCS=$(abspath $(3)) \
        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_ARCS_$(1)) \
        > $(patsubst %.txt,%.log,$(3)) 2>&1 || : > $(3); \
    $(HANDOFF_CHECK) arcs --cell $(1) --corner $$corner --liberty $(2) --arcs $(3) --tolerance $(HANDOFF_TOLERANCE) \
        --pessimism $(HANDOFF_PESSIMISM_$(1))

# $(call handoff_abstract,LEVEL,DIR) holds the LEF and the netlist with
# supply pins to the level's layout
handoff_abstract = $(HANDOFF_CHECK) lef --lef $(2)/$(1).lef --macro $(1) --layout $(HANDOFF_LAYOUT_$(1)) \
        >> $$results || status=1; \
    BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" NETLIST=$(abspath $(2))/$(1)_supply.v DESIGN=$(1) \
        $(OPENROAD) -no_init -no_splash -exit flow/handoff/supply.tcl > $(HANDOFF_CHECK_DIR)/supply_$(1).log 2>&1 || true; \
    $(HANDOFF_CHECK) supply --level $(1) --log $(HANDOFF_CHECK_DIR)/supply_$(1).log --layout $(HANDOFF_LAYOUT_$(1)) \
        >> $$results || status=1

# $(call handoff_liberty,LEVEL,SCRIPT,SPEF_PREFIX,OUT,ENVIRONMENT) writes a
# level's Liberty again at $$corner, or an empty file if the session fails
handoff_liberty = $(5) CORNER=$$corner SPEF=$(abspath $(3))_$$corner.spef OUT_LIBERTY=$(abspath $(4)) \
    VIEWS_SDC=$(abspath constraints/$(1)_views.sdc) $(PNR) $(2) > $(patsubst %.lib,%.log,$(4)) 2>&1 || : > $(4)

# Each level's Liberty, written at the layout period, is read back against
# one written at the standard grade's. The two differ only where a figure
# taken from the period rounds the other way in its last digit (ns).
HANDOFF_GRADE_ROUNDING := 0.0001

# The fill the handed-off GDS must hold: every shape of the level's fill
# stage, none on TopMetal2
HANDOFF_FILL_ec_partition ?= $(PART_DIR)/fill.gds
HANDOFF_FILL_gangkhar_ec ?= $(HANDOFF_TOP_LAYOUT)/fill.gds

handoff-check: handoff handoff-reference
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@results=$(HANDOFF_CHECK_DIR)/results.txt; status=0; : > $$results; \
	$(call handoff_readback,ec_partition,$(HANDOFF_PART_DIR)); \
	$(call handoff_readback,gangkhar_ec,$(HANDOFF_TOP_DIR)); \
	$(call handoff_abstract,ec_partition,$(HANDOFF_PART_DIR)); \
	$(call handoff_abstract,gangkhar_ec,$(HANDOFF_TOP_DIR)); \
	for level in ec_partition gangkhar_ec; do \
	    $(HANDOFF_CHECK) spares --level $$level --spares $(BUILD)/handoff/$$level/$${level}_spares.csv \
	        --layout $$([ $$level = ec_partition ] && echo $(PART_DIR) || echo $(HANDOFF_TOP_LAYOUT))/final.def >> $$results || status=1; \
	done; \
	$(call handoff_equiv,ec_partition,equiv-routed,$(BUILD)/equiv/ec_partition_routed,\
	    $(HANDOFF_PART_DIR)/ec_partition.v,$(PART_DIR)/final.v); \
	$(call handoff_equiv,gangkhar_ec,$(HANDOFF_TOP_EQUIV),$(HANDOFF_TOP_EQUIV_DIR),\
	    $(HANDOFF_TOP_DIR)/gangkhar_ec.v,$(HANDOFF_TOP_LAYOUT)/final.v); \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_arcs,ec_partition,$(HANDOFF_PART_DIR)/ec_partition_$$corner.lib,\
	        $(HANDOFF_CHECK_DIR)/arcs_ec_partition_$$corner.txt) >> $$results || status=1; \
	    $(call handoff_liberty,ec_partition,flow/handoff/partition_timing.tcl,$(PART_DIR)/parasitics/final,\
	        $(HANDOFF_CHECK_DIR)/ec_partition_unfilled_$$corner.lib,$(LAYOUT_ENV) DATABASE=$(abspath $(PART_DIR)/final.odb)); \
	    $(HANDOFF_CHECK) same --view "ec_partition $$corner Liberty of the top" \
	        $(HANDOFF_CHECK_DIR)/ec_partition_unfilled_$$corner.lib $(TOP_DIR)/abstract/ec_partition_$$corner.lib \
	        >> $$results || status=1; \
	    $(call handoff_liberty,ec_partition,flow/handoff/partition_timing.tcl,$(HANDOFF_SPEF_ec_partition),\
	        $(HANDOFF_CHECK_DIR)/ec_partition_standard_$$corner.lib,CORE_PERIOD_NS=$(HANDOFF_PERIOD_standard) \
	        DATABASE=$(abspath $(PART_DIR)/final.odb)); \
	    $(HANDOFF_CHECK) alike --view "ec_partition $$corner Liberty of both grades" --within $(HANDOFF_GRADE_ROUNDING) \
	        $(HANDOFF_CHECK_DIR)/ec_partition_standard_$$corner.lib $(HANDOFF_PART_DIR)/ec_partition_$$corner.lib \
	        >> $$results || status=1; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_CHECK) liberty --cell gangkhar_ec --corner $$corner --liberty $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.lib \
	        >> $$results || status=1; \
	    $(call handoff_liberty,gangkhar_ec,flow/handoff/strip_timing.tcl,$(HANDOFF_SPEF_gangkhar_ec),\
	        $(HANDOFF_CHECK_DIR)/gangkhar_ec_standard_$$corner.lib,CORE_PERIOD_NS=$(HANDOFF_PERIOD_standard) \
	        DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) PARTITION_LIBERTY=$(abspath $(HANDOFF_PART_DIR))/ec_partition_$$corner.lib); \
	    $(HANDOFF_CHECK) alike --view "gangkhar_ec $$corner Liberty of both grades" --within $(HANDOFF_GRADE_ROUNDING) \
	        $(HANDOFF_CHECK_DIR)/gangkhar_ec_standard_$$corner.lib $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.lib \
	        >> $$results || status=1; \
	    $(call handoff_arcs,gangkhar_ec,$(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.lib,\
	        $(HANDOFF_CHECK_DIR)/arcs_gangkhar_ec_$$corner.txt) >> $$results || status=1; \
	done; \
	$(HANDOFF_CHECK) signed --view "ec_partition GDS" --file $(HANDOFF_PART_DIR)/ec_partition.gds \
	    --source $(PART_DIR)/final.gds --report $(BUILD)/signoff/ec_partition/report.json >> $$results || status=1; \
	$(HANDOFF_CHECK) signed --view "gangkhar_ec GDS" --file $(HANDOFF_TOP_DIR)/gangkhar_ec.gds \
	    --source $(HANDOFF_TOP_LAYOUT)/final.gds --report $(HANDOFF_TOP_SIGNOFF)/report.json >> $$results || status=1; \
	for level in ec_partition gangkhar_ec; do \
	    $(HANDOFF_CHECK) fill --view "$$level GDS fill" --gds $(BUILD)/handoff/$$level/$$level.gds --cell $$level \
	        --fill $$([ $$level = ec_partition ] && echo $(HANDOFF_FILL_ec_partition) || echo $(HANDOFF_FILL_gangkhar_ec)) \
	        >> $$results || status=1; \
	done; \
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

# The arcs comparison of both levels on a copy of each Liberty whose setup
# arcs of ref_valid are 20 ps later, and of the strip's with them 8 ps
# earlier (optimistic), where it must fail. It runs at the fast
# corner, where both levels' views agree with their routed timing within the
# tolerance as handed off, so that the changed arc is what fails it.
HANDOFF_FAILS_DIR = $(BUILD)/handoff/check_fails
HANDOFF_FAILS_CORNER := fast

.PHONY: handoff-arcs-fails
handoff-arcs-fails: handoff
	@rm -rf $(HANDOFF_FAILS_DIR) && mkdir -p $(HANDOFF_FAILS_DIR)
	@corner=$(HANDOFF_FAILS_CORNER); \
	$(foreach level,ec_partition gangkhar_ec,\
	    awk -v pin=ref_valid -v kind=setup_rising -v shift=0.020 -f flow/handoff/late_arc.awk \
	        $(HANDOFF_DIR_$(level))/$(level)_$$corner.lib > $(HANDOFF_FAILS_DIR)/$(level)_$$corner.lib; \
	    if cmp -s $(HANDOFF_DIR_$(level))/$(level)_$$corner.lib $(HANDOFF_FAILS_DIR)/$(level)_$$corner.lib; then \
	        echo "no $(level) arc was changed"; exit 1; \
	    fi; \
	    $(call handoff_arcs,$(level),$(HANDOFF_DIR_$(level))/$(level)_$$corner.lib,\
	        $(HANDOFF_FAILS_DIR)/arcs_$(level)_$$corner.txt) || \
	        { echo "the $(level) arcs check failed the Liberty as handed off"; exit 1; }; \
	    if $(HANDOFF_CHECK) arcs --cell $(level) --corner $$corner --liberty $(HANDOFF_FAILS_DIR)/$(level)_$$corner.lib \
	        --arcs $(HANDOFF_FAILS_DIR)/arcs_$(level)_$$corner.txt --tolerance $(HANDOFF_TOLERANCE); then \
	        echo "the $(level) arcs check passed a setup arc 20 ps late"; exit 1; \
	    fi;) \
	awk -v pin=ref_valid -v kind=setup_rising -v shift=-0.008 -f flow/handoff/late_arc.awk \
	    $(HANDOFF_TOP_DIR)/gangkhar_ec_$$corner.lib > $(HANDOFF_FAILS_DIR)/gangkhar_ec_early_$$corner.lib; \
	if $(HANDOFF_CHECK) arcs --cell gangkhar_ec --corner $$corner --liberty $(HANDOFF_FAILS_DIR)/gangkhar_ec_early_$$corner.lib \
	    --arcs $(HANDOFF_FAILS_DIR)/arcs_gangkhar_ec_$$corner.txt --tolerance $(HANDOFF_TOLERANCE) \
	    --pessimism $(HANDOFF_PESSIMISM_gangkhar_ec); then \
	    echo "the gangkhar_ec arcs check passed a setup arc 8 ps optimistic"; exit 1; \
	fi

# The spare view read back against copies that must fail: one spare moved by
# one site, one spare left out, and the strip's first used spare listed free
.PHONY: handoff-spares-fails
handoff-spares-fails: handoff
	@mkdir -p $(HANDOFF_FAILS_DIR)
	@spares=$(HANDOFF_PART_DIR)/ec_partition_spares.csv; \
	awk -F, -v OFS=, 'NR == 2 {$$4 = sprintf("%.3f", $$4 + 0.48)} {print}' $$spares > $(HANDOFF_FAILS_DIR)/moved_spares.csv; \
	awk 'NR != 2' $$spares > $(HANDOFF_FAILS_DIR)/missing_spares.csv; \
	for copy in moved missing; do \
	    if $(HANDOFF_CHECK) spares --level ec_partition --spares $(HANDOFF_FAILS_DIR)/$${copy}_spares.csv \
	        --layout $(PART_DIR)/final.def; then \
	        echo "the spare check passed the $$copy copy"; exit 1; \
	    fi; \
	done; \
	awk -F, -v OFS=, '!done && $$7 == "free" {$$7 = "used"; done = 1} {print}' $(HANDOFF_TOP_DIR)/gangkhar_ec_spares.csv \
	    > $(HANDOFF_FAILS_DIR)/relabeled_spares.csv; \
	if cmp -s $(HANDOFF_FAILS_DIR)/relabeled_spares.csv $(HANDOFF_TOP_DIR)/gangkhar_ec_spares.csv; then \
	    echo "the strip lists no free spare to relabel"; exit 1; \
	fi; \
	if $(HANDOFF_CHECK) spares --level gangkhar_ec --spares $(HANDOFF_FAILS_DIR)/relabeled_spares.csv \
	    --layout $(HANDOFF_TOP_LAYOUT)/final.def; then \
	    echo "the spare check passed the relabeled copy"; exit 1; \
	fi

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

# Change of each level's port arcs and clock arrivals with fill, at every
# corner: the handed-off netlist timed on the flow's extraction of the
# release DEF (with the top's partition Liberty) and on that of the filled
# copy (with the handed-off one)
HANDOFF_CHANGE_DIR = $(BUILD)/handoff/fill_change
HANDOFF_UNFILLED_SPEF_ec_partition = $(PART_DIR)/parasitics/final
HANDOFF_UNFILLED_SPEF_gangkhar_ec = $(HANDOFF_TOP_LAYOUT)/parasitics/final
HANDOFF_UNFILLED_LIBERTY_gangkhar_ec = $(abspath $(TOP_DIR))/abstract/ec_partition_$$corner.lib

# $(call handoff_timed,LEVEL,KIND,SPEF_PREFIX,PARTITION_LIBERTY) writes the
# level's arcs and clock arrivals at $$corner to KIND_LEVEL_CORNER.txt and .log
handoff_timed = CORNER=$$corner DESIGN=$(1) NETLIST=$(abspath $(HANDOFF_DIR_$(1)))/$(1).v SPEF=$(abspath $(3))_$$corner.spef \
        BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" BLOCK_LIBERTY="$(4)" VIEWS_SDC=$(abspath constraints/$(1)_views.sdc) \
        OUT_ARCS=$(abspath $(HANDOFF_CHANGE_DIR))/arcs_$(2)_$(1)_$$corner.txt \
        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(HANDOFF_ARCS_$(1)) \
        > $(HANDOFF_CHANGE_DIR)/arcs_$(2)_$(1)_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHANGE_DIR)/arcs_$(2)_$(1)_$$corner.log; exit 1; }; \
    CORNER=$$corner DESIGN=$(1) NETLIST=$(abspath $(HANDOFF_DIR_$(1)))/$(1).v SPEF=$(abspath $(3))_$$corner.spef \
        SDC=$(abspath $(HANDOFF_DIR_$(1)))/$(1)_func_$$corner.sdc BLOCK_LEFS="$(HANDOFF_LEFS_$(1))" BLOCK_LIBERTY="$(4)" \
        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff/clock_latency.tcl \
        > $(HANDOFF_CHANGE_DIR)/clocks_$(2)_$(1)_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHANGE_DIR)/clocks_$(2)_$(1)_$$corner.log; exit 1; }

.PHONY: handoff-fill-change
handoff-fill-change: handoff
	@rm -rf $(HANDOFF_CHANGE_DIR) && mkdir -p $(HANDOFF_CHANGE_DIR)
	@: > $(HANDOFF_CHANGE_DIR)/change.txt; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_timed,ec_partition,unfilled,$(HANDOFF_UNFILLED_SPEF_ec_partition),); \
	    $(call handoff_timed,ec_partition,filled,$(HANDOFF_SPEF_ec_partition),); \
	    $(call handoff_timed,gangkhar_ec,unfilled,$(HANDOFF_UNFILLED_SPEF_gangkhar_ec),$(HANDOFF_UNFILLED_LIBERTY_gangkhar_ec)); \
	    $(call handoff_timed,gangkhar_ec,filled,$(HANDOFF_SPEF_gangkhar_ec),$(HANDOFF_LIBERTY_gangkhar_ec)); \
	    for level in ec_partition gangkhar_ec; do \
	        $(HANDOFF_CHECK) change --level $$level --corner $$corner \
	            --before-arcs $(HANDOFF_CHANGE_DIR)/arcs_unfilled_$${level}_$$corner.txt \
	            --after-arcs $(HANDOFF_CHANGE_DIR)/arcs_filled_$${level}_$$corner.txt \
	            --before-clocks $(HANDOFF_CHANGE_DIR)/clocks_unfilled_$${level}_$$corner.log \
	            --after-clocks $(HANDOFF_CHANGE_DIR)/clocks_filled_$${level}_$$corner.log >> $(HANDOFF_CHANGE_DIR)/change.txt; \
	    done; \
	done
	@cat $(HANDOFF_CHANGE_DIR)/change.txt

# Views written without fill, read back against the timing with fill, where
# they must fail: each level's Liberty at the slow corner from the flow's
# extraction of the release DEF, held to the arcs of its filled copy
.PHONY: handoff-unfilled-fails
handoff-unfilled-fails: handoff
	@rm -rf $(HANDOFF_FAILS_DIR)/unfilled && mkdir -p $(HANDOFF_FAILS_DIR)/unfilled
	@corner=slow; dir=$(HANDOFF_FAILS_DIR)/unfilled; \
	$(call handoff_liberty,ec_partition,flow/handoff/partition_timing.tcl,$(HANDOFF_UNFILLED_SPEF_ec_partition),\
	    $$dir/ec_partition_$$corner.lib,$(LAYOUT_ENV) DATABASE=$(abspath $(PART_DIR)/final.odb)); \
	$(call handoff_liberty,gangkhar_ec,flow/handoff/strip_timing.tcl,$(HANDOFF_UNFILLED_SPEF_gangkhar_ec),\
	    $$dir/gangkhar_ec_$$corner.lib,$(LAYOUT_ENV) DATABASE=$(abspath $(HANDOFF_TOP_LAYOUT)/final.odb) \
	    PARTITION_LIBERTY=$(HANDOFF_UNFILLED_LIBERTY_gangkhar_ec)); \
	$(foreach level,ec_partition gangkhar_ec,\
	    [ -s $$dir/$(level)_$$corner.lib ] || { echo "no unfilled $(level) Liberty"; exit 1; }; \
	    $(call handoff_arcs,$(level),$(HANDOFF_DIR_$(level))/$(level)_$$corner.lib,$$dir/arcs_$(level)_$$corner.txt) || \
	        { echo "the $(level) arcs check failed the Liberty as handed off"; exit 1; }; \
	    if $(HANDOFF_CHECK) arcs --cell $(level) --corner $$corner --liberty $$dir/$(level)_$$corner.lib \
	        --arcs $$dir/arcs_$(level)_$$corner.txt --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM_$(level)); then \
	        echo "the $(level) arcs check passed a Liberty written without fill"; exit 1; \
	    fi;)

# The fill check on each level's GDS as streamed, before fill, where it must
# fail on the missing shapes
.PHONY: handoff-fill-fails
handoff-fill-fails: partition-gds $(HANDOFF_TOP_STAGES)
	@for level in ec_partition gangkhar_ec; do \
	    dir=$$([ $$level = ec_partition ] && echo $(PART_DIR) || echo $(HANDOFF_TOP_LAYOUT)); \
	    line=$$($(HANDOFF_CHECK) fill --view "$$level GDS before fill" --gds $$dir/unfilled.gds --cell $$level \
	        --fill $$dir/fill.gds) && { echo "$$line"; echo "the fill check passed the unfilled $$level GDS"; exit 1; }; \
	    echo "$$line"; \
	    echo "$$line" | grep -q 'against the fill stage' || { echo "the fill check failed the $$level GDS for another reason"; exit 1; }; \
	done
