# Metal-only ECOs on the released layouts
# An ECO after tape-out may change metal and vias alone, so it reconnects the
# spare cells that the release holds. eco/metal_edit.tcl is the first stage
# of such an ECO: it applies an edit script (ECO_EDIT) to a level's routed
# database and routes the changed nets again. The level is then streamed and
# filled again. The trial edit puts one spare buffer in series in each level.
# It is not part of any release, and proves that the base takes a metal-only
# change that sign-off's frozen check passes with the base layers kept.

ECO_DIR := $(BUILD)/eco
ECO_EDIT ?= eco/trial_buffer.tcl
ECO_INPUTS = eco/metal_edit.tcl $(ECO_EDIT) flow/common/routed.tcl

# Fill after the edit
# The edited layout is filled like the release, but with the release's Activ
# and GatPoly fill carried over from its fill GDS, so that only the metal
# fill is made again. A base layer that moved would need new masks.
ECO_FILL_SCRIPT ?= flow/fill/fill.py
ECO_FILL_INPUTS = $(ECO_FILL_SCRIPT) $(wildcard $(dir $(ECO_FILL_SCRIPT))*.toml)

# $(call eco_fill,LEVEL,DIR,RELEASE_DIR) fills DIR/unfilled.gds into
# DIR/final.gds and DIR/fill.gds
eco_fill = [ -s $(3)/fill.gds ] || { echo "no released fill in $(3)/fill.gds"; exit 1; }; \
    klayout -b -r $(ECO_FILL_SCRIPT) -rd level=$(1) -rd stream=$(2)/unfilled.gds -rd def=$(2)/final.def \
        -rd out=$(2)/final.gds -rd fill_out=$(2)/fill.gds -rd carry=$(3)/fill.gds -rd threads=$(THREADS) \
        > $(2)/fill.log 2>&1 || { tail -20 $(2)/fill.log; exit 1; }

# Base layers
# Every layer below Metal1, fill datatypes included, must be the release's
# shape for shape. The check compares flattened layers, so the partitions'
# cells count at the top through the merged hierarchy.
# $(call eco_base_layers,RELEASED_GDS,EDITED_GDS,LOG)
eco_base_layers = klayout -b -r eco/base_layers.py -rd released=$(1) -rd edited=$(2) -rd threads=$(THREADS) \
        > $(3) 2>&1 || { grep '^base layers' $(3); tail -3 $(3); exit 1; }; \
    grep '^base layers' $(3)

# Sign-off of an edited layout
# Both grades judge the same layout. The grade's own configuration runs every
# check that an edit can touch, and the other grade's runs slack. Only the
# first takes the machine's sign-off lock, since slack alone takes a minute.
ECO_CHECKS := frozen,routing,antenna,drc,lvs,equiv,slack
ECO_OTHER_SUFFIX := $(if $(GRADE_SUFFIX),,_150)

.PHONY: eco-trial eco-trial-partition eco-trial-top eco-edit-fails eco-base-layers eco-base-layers-partition \
    eco-base-layers-top eco-base-layers-fails eco-antenna-trial
eco-trial: eco-trial-partition eco-trial-top

# $(call eco_config,LEVEL,CONFIG,LAYOUT,BASE,TAG) writes CONFIG's sign-off
# configuration for the edited layout, with the frozen check against the base
eco_config = mkdir -p $(ECO_DIR)/signoff_cfg && \
    sed -e 's|^layout = .*|layout = "$(3)"|' signoff/$(1)_common.toml > $(ECO_DIR)/signoff_cfg/$(1)_$(5)_common.toml && \
    sed -e 's|signoff/$(1)_common.toml|$(ECO_DIR)/signoff_cfg/$(1)_$(5)_common.toml|' signoff/$(2).toml > $(ECO_DIR)/signoff_cfg/$(2)_$(5).toml && \
    printf '\n[frozen]\nstart = "%s"\nkeep = ["base_layers", "ports", "pins", "pin_order", "outline"]\n' $(4) \
        >> $(ECO_DIR)/signoff_cfg/$(2)_$(5).toml

# $(call eco_signoff,LEVEL,LAYOUT,BASE) runs the grade's configuration and the
# slack of the other one, and fails after both if either failed
eco_signoff = $(call eco_config,$(1),$(1),$(2),$(3),trial) && $(call eco_config,$(1),$(1)_150,$(2),$(3),trial) && \
    status=0; \
    flock $(SIGNOFF_LOCK) signoff run $(ECO_DIR)/signoff_cfg/$(1)$(GRADE_SUFFIX)_trial.toml -j $(THREADS) \
        --only $(ECO_CHECKS) --out $(BUILD)/signoff/$(1)$(GRADE_SUFFIX).trial || status=1; \
    signoff run $(ECO_DIR)/signoff_cfg/$(1)$(ECO_OTHER_SUFFIX)_trial.toml -j $(THREADS) \
        --only slack --out $(BUILD)/signoff/$(1)$(ECO_OTHER_SUFFIX).trial || status=1; \
    exit $$status

# Timing with fill
# Sign-off extracts from the DEF, which holds no fill, so the edited layout is
# timed like the release: on a copy of its DEF with its metal fill as grounded
# wires, with the slack of both grades. It runs after the trial's sign-off,
# whose configurations it reads.
ECO_FILL_COPY ?= checks/fill_rc/fill_copy.py

# $(call eco_fill_timing,LEVEL,DIR)
eco_fill_timing = [ -s $(2)/fill.gds ] || { echo "no edited fill in $(2)/fill.gds"; exit 1; }; \
    python3 $(ECO_FILL_COPY) --def $(2)/final.def --gds $(2)/final.gds --fill $(2)/fill.gds \
        --out $(2)/fill_rc > $(2)/fill_rc.log 2>&1 || { tail -20 $(2)/fill_rc.log; exit 1; }; \
    status=0; \
    for suffix in "" _150; do \
        signoff run $(ECO_DIR)/signoff_cfg/$(1)$${suffix}_trial.toml -j $(THREADS) --only slack \
            -D layout=$(2)/fill_rc/final --out $(BUILD)/signoff/$(1)$${suffix}.trial_fill || status=1; \
    done; \
    exit $$status

# Partition
ECO_PART_DIR := $(ECO_DIR)/partition

eco-partition-edit: partition-final-parasitics
	$(call once,eco-partition-edit,$(PART_DIR)/final.odb $(PART_CORNER_SPEF) $(PART_SDC_INPUTS) $(PART_COMMON) $(ECO_INPUTS),$(ECO_PART_DIR)/final.def,\
	mkdir -p $(ECO_PART_DIR) && \
	{ $(LAYOUT_ENV) ECO_LEVEL=partition PART_BUILD=$(abspath $(PART_DIR)) ECO_OUT=$(abspath $(ECO_PART_DIR)) BASE_DB=$(abspath $(PART_DIR))/final.odb \
	    BASE_SPEF_DIR=$(abspath $(PART_DIR))/parasitics ECO_SDC=$(abspath $(PART_FLOW_SDC)) ECO_EDIT=$(abspath $(ECO_EDIT)) \
	    $(PNR) eco/metal_edit.tcl > $(ECO_PART_DIR)/edit.log 2>&1 || { tail -30 $(ECO_PART_DIR)/edit.log; exit 1; }; } && \
	grep '^eco:' $(ECO_PART_DIR)/edit.log)

eco-partition-gds: eco-partition-edit partition-gds
	$(call once,eco-partition-gds,$(ECO_PART_DIR)/final.def flow/partition/gds.py,$(ECO_PART_DIR)/unfilled.gds,\
	PART_DEF=$(abspath $(ECO_PART_DIR)/final.def) PART_GDS=$(abspath $(ECO_PART_DIR)/unfilled.gds) \
	    klayout -b -r flow/partition/gds.py > $(ECO_PART_DIR)/gds.log 2>&1 || { tail -20 $(ECO_PART_DIR)/gds.log; exit 1; })
	$(call once,eco-partition-fill,$(ECO_PART_DIR)/unfilled.gds $(ECO_PART_DIR)/final.def $(PART_DIR)/fill.gds $(ECO_FILL_INPUTS),$(ECO_PART_DIR)/final.gds $(ECO_PART_DIR)/fill.gds,\
	$(call eco_fill,partition,$(ECO_PART_DIR),$(PART_DIR)))

eco-base-layers-partition: eco-partition-gds
	$(call once,eco-base-layers-partition,$(PART_DIR)/final.gds $(ECO_PART_DIR)/final.gds eco/base_layers.py,$(ECO_PART_DIR)/base_layers.log,\
	$(call eco_base_layers,$(PART_DIR)/final.gds,$(ECO_PART_DIR)/final.gds,$(ECO_PART_DIR)/base_layers.log))

eco-trial-partition: eco-base-layers-partition
	@$(call eco_signoff,ec_partition,$(ECO_PART_DIR)/final,$(PART_DIR)/final.def)
	@$(call eco_fill_timing,ec_partition,$(ECO_PART_DIR))

# Top
# $(call eco_top_edit,DIR,EDIT) applies an edit script to the top
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_TOP_BASE = $(TOP_DIR)/final.odb $(foreach corner,slow fast,$(TOP_DIR)/parasitics/final_$(corner).spef) $(TOP_FLOW_SDC) $(TOP_COMMON)

eco_top_edit = mkdir -p $(1) && \
    { $(TOP_ENV) ECO_LEVEL=top ECO_OUT=$(abspath $(1)) BASE_DB=$(abspath $(TOP_DIR))/final.odb \
        BASE_SPEF_DIR=$(abspath $(TOP_DIR))/parasitics ECO_SDC=$(abspath $(TOP_FLOW_SDC)) ECO_EDIT=$(abspath $(2)) \
        taskset -c $(TOP_ROUTE_CPUS) $(PNR) eco/metal_edit.tcl > $(1)/edit.log 2>&1 || \
        { tail -30 $(1)/edit.log; exit 1; }; } && \
    grep '^eco:' $(1)/edit.log

# $(call eco_top_gds,NAME,DIR) merges an edited top with the released
# partition's GDS, then fills it
define eco_top_gds
$(call once,$(1)-gds,$(2)/final.def $(TOP_LEFS) $(TOP_GDS_FILES) $(TOP_PARTITION_GDS) flow/top/merge_gds.py,$(2)/unfilled.gds,\
$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(2)/final.def \
    -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
    -rd block_gds="$(TOP_PARTITION_GDS)" \
    -rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd out=$(2)/unfilled.gds > $(2)/gds.log 2>&1 || \
    { tail -20 $(2)/gds.log; exit 1; })
$(call once,$(1)-fill,$(2)/unfilled.gds $(2)/final.def $(TOP_DIR)/fill.gds $(ECO_FILL_INPUTS),$(2)/final.gds $(2)/fill.gds,\
$(call eco_fill,top,$(2),$(TOP_DIR)))
endef

eco-top-edit: top-final-parasitics
	$(call once,eco-top-edit,$(ECO_TOP_BASE) $(ECO_INPUTS),$(ECO_TOP_DIR)/final.def,$(call eco_top_edit,$(ECO_TOP_DIR),$(ECO_EDIT)))

eco-top-gds: eco-top-edit top-gds
	$(call eco_top_gds,eco-top,$(ECO_TOP_DIR))

eco-base-layers-top: eco-top-gds
	$(call once,eco-base-layers-top,$(TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds eco/base_layers.py,$(ECO_TOP_DIR)/base_layers.log,\
	$(call eco_base_layers,$(TOP_DIR)/final.gds,$(ECO_TOP_DIR)/final.gds,$(ECO_TOP_DIR)/base_layers.log))

# The top's LVS takes the partition's GDS as clean only after a whole
# sign-off run of the partition
eco-trial-top: eco-base-layers-top
	@[ -f $(BUILD)/signoff/ec_partition/report.json ] || \
	    { echo "the top's LVS needs the partition's whole sign-off run: make signoff-partition"; exit 1; }
	@$(call eco_signoff,gangkhar_ec,$(ECO_TOP_DIR)/final,$(TOP_DIR)/final.def)
	@$(call eco_fill_timing,gangkhar_ec,$(ECO_TOP_DIR))

eco-base-layers: eco-base-layers-partition eco-base-layers-top

# The base-layer check on a bad input: the top's edited GDS with one Activ
# fill square moved by 0.5 um, where it must fail on 1/22 alone. Only the top
# carries Activ fill.
ECO_BASE_FAILS_DIR := $(ECO_DIR)/moved_fill

eco-base-layers-fails: eco-top-gds
	@rm -rf $(ECO_BASE_FAILS_DIR) && mkdir -p $(ECO_BASE_FAILS_DIR)
	@klayout -b -r eco/move_fill.py -rd in=$(ECO_TOP_DIR)/final.gds -rd out=$(ECO_BASE_FAILS_DIR)/final.gds -rd layer=1/22 \
	    > $(ECO_BASE_FAILS_DIR)/move.log 2>&1 || { cat $(ECO_BASE_FAILS_DIR)/move.log; exit 1; }
	@cat $(ECO_BASE_FAILS_DIR)/move.log
	@if klayout -b -r eco/base_layers.py -rd released=$(TOP_DIR)/final.gds -rd edited=$(ECO_BASE_FAILS_DIR)/final.gds \
	    -rd threads=$(THREADS) > $(ECO_BASE_FAILS_DIR)/base_layers.log 2>&1; then \
	    echo "the base-layer check passed a moved Activ fill square"; exit 1; \
	fi
	@grep '^base layers: changed ' $(ECO_BASE_FAILS_DIR)/base_layers.log
	@[ "$$(grep -c '^base layers: changed ' $(ECO_BASE_FAILS_DIR)/base_layers.log)" = 1 ] && \
	    grep -q '^base layers: changed 1/22 Activ.filler: ' $(ECO_BASE_FAILS_DIR)/base_layers.log || \
	    { tail -5 $(ECO_BASE_FAILS_DIR)/base_layers.log; echo "the base-layer check failed, but not on the Activ fill alone"; exit 1; }

# Antenna trial
# A trial edit at the top whose new wire breaks the antenna rule, where the
# stage must wire a spare diode in metal and route again. The grade's
# configuration then judges the edited layout.
ECO_ANTENNA_DIR := $(ECO_DIR)/antenna
ECO_ANTENNA_EDIT := eco/trial_antenna.tcl

eco-antenna-edit: top-final-parasitics
	$(call once,eco-antenna-edit,$(ECO_TOP_BASE) eco/metal_edit.tcl $(ECO_ANTENNA_EDIT) flow/common/routed.tcl,$(ECO_ANTENNA_DIR)/final.def,\
	$(call eco_top_edit,$(ECO_ANTENNA_DIR),$(ECO_ANTENNA_EDIT)))

eco-antenna-gds: eco-antenna-edit top-gds
	$(call eco_top_gds,eco-antenna,$(ECO_ANTENNA_DIR))

eco-antenna-trial: eco-antenna-gds
	@grep -E '^eco: [1-9][0-9]* antenna violations on [0-9]+ nets after route 0$$' $(ECO_ANTENNA_DIR)/edit.log || \
	    { echo "the trial edit broke no antenna rule before the cure"; exit 1; }
	@grep -E '^eco: diode spare_' $(ECO_ANTENNA_DIR)/edit.log || { echo "the stage wired no spare diode"; exit 1; }
	@grep -E '^eco: no antenna violation after route [1-9]$$' $(ECO_ANTENNA_DIR)/edit.log || \
	    { echo "no clean route after the cure"; exit 1; }
	$(call once,eco-antenna-base-layers,$(TOP_DIR)/final.gds $(ECO_ANTENNA_DIR)/final.gds eco/base_layers.py,$(ECO_ANTENNA_DIR)/base_layers.log,\
	$(call eco_base_layers,$(TOP_DIR)/final.gds,$(ECO_ANTENNA_DIR)/final.gds,$(ECO_ANTENNA_DIR)/base_layers.log))
	@[ -f $(BUILD)/signoff/ec_partition/report.json ] || \
	    { echo "the top's LVS needs the partition's whole sign-off run: make signoff-partition"; exit 1; }
	@$(call eco_config,gangkhar_ec,gangkhar_ec$(GRADE_SUFFIX),$(ECO_ANTENNA_DIR)/final,$(TOP_DIR)/final.def,antenna)
	flock $(SIGNOFF_LOCK) signoff run $(ECO_DIR)/signoff_cfg/gangkhar_ec$(GRADE_SUFFIX)_antenna.toml -j $(THREADS) \
	    --only $(ECO_CHECKS) --out $(BUILD)/signoff/gangkhar_ec$(GRADE_SUFFIX).antenna

# The edit stage on a bad input: the trial edit with a new buffer in place of
# the spare, where the stage must stop before routing
ECO_FAILS_DIR := $(ECO_DIR)/added_buffer

eco-edit-fails: partition-final-parasitics
	@rm -rf $(ECO_FAILS_DIR) && mkdir -p $(ECO_FAILS_DIR)
	@if $(LAYOUT_ENV) ECO_LEVEL=partition PART_BUILD=$(abspath $(PART_DIR)) ECO_OUT=$(abspath $(ECO_FAILS_DIR)) \
	    BASE_DB=$(abspath $(PART_DIR))/final.odb BASE_SPEF_DIR=$(abspath $(PART_DIR))/parasitics \
	    ECO_SDC=$(abspath $(PART_FLOW_SDC)) ECO_EDIT=$(abspath tests/cases/eco_added_buffer.tcl) \
	    $(PNR) eco/metal_edit.tcl > $(ECO_FAILS_DIR)/edit.log 2>&1; then \
	    echo "the edit stage passed an edit that adds a buffer"; exit 1; \
	fi
	@grep '^eco: eco_added_buffer (sg13g2_buf_1) added$$' $(ECO_FAILS_DIR)/edit.log && \
	    grep 'the edit added, removed, moved or resized cells of the base (1 changes)' $(ECO_FAILS_DIR)/edit.log || \
	    { tail -5 $(ECO_FAILS_DIR)/edit.log; echo "the edit stage stopped, but not on the added buffer"; exit 1; }
	@[ ! -e $(ECO_FAILS_DIR)/final.def ] || { echo "the edit stage wrote a layout"; exit 1; }
