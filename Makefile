# Gangkhar-EC: synthesis, layout, checks and sign-off of both levels

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:

BUILD := build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Source lists, in the order of the sign-off design files
json_list = $(shell python3 -c 'import functools, json, sys; print(" ".join(functools.reduce(lambda value, key: value[key], sys.argv[2:], json.load(open(sys.argv[1])))))' $(1) $(2))

PARTITION_RTL := $(call json_list,designs/ec_partition.json,files)
TOP_RTL := $(call json_list,designs/gangkhar_ec.json,files)

# Speed grade: the standard grade (133.33 MHz) unless GRADE=fast (150 MHz).
# The grade's design file gives the core period at which the checks and
# sign-off judge the layouts, and the constraints read it from CORE_PERIOD_NS.
GRADE ?= standard
ifeq ($(origin CORE_PERIOD_NS),command line)
$(error the core period comes from the grade's design file: set GRADE, not CORE_PERIOD_NS)
endif
design_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))
GRADE_SUFFIX := $(if $(filter fast,$(GRADE)),_150,$(if $(filter standard,$(GRADE)),,$(error GRADE is standard or fast)))
PARTITION_DESIGN := designs/ec_partition$(GRADE_SUFFIX).json
TOP_DESIGN := designs/gangkhar_ec$(GRADE_SUFFIX).json
export CORE_PERIOD_NS := $(call design_period,$(TOP_DESIGN))
ifneq ($(CORE_PERIOD_NS),$(call design_period,$(PARTITION_DESIGN)))
$(error $(TOP_DESIGN) and $(PARTITION_DESIGN) give different core periods)
endif
CORE_PERIOD_FILE := $(BUILD)/core_period_ns$(GRADE_SUFFIX)
$(shell mkdir -p $(BUILD) && { [ "$$(cat $(CORE_PERIOD_FILE) 2>/dev/null)" = "$(CORE_PERIOD_NS)" ] || echo $(CORE_PERIOD_NS) > $(CORE_PERIOD_FILE); })

# Each level is built once for both grades. Synthesis, placement, the clock
# tree, repair and routing aim at the fast grade's period, whatever GRADE is,
# and sign-off times the same layouts at each grade's period. A file in the
# build folder holds the layout period as an input of every layout stage.
LAYOUT_PERIOD_NS := $(call design_period,designs/gangkhar_ec_150.json)
ifneq ($(LAYOUT_PERIOD_NS),$(call design_period,designs/ec_partition_150.json))
$(error the fast grade's design files give different core periods)
endif
LAYOUT_ENV := CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS)
LAYOUT_PERIOD_FILE := $(BUILD)/layout_period_ns
$(shell { [ "$$(cat $(LAYOUT_PERIOD_FILE) 2>/dev/null)" = "$(LAYOUT_PERIOD_NS)" ] || echo $(LAYOUT_PERIOD_NS) > $(LAYOUT_PERIOD_FILE); })

# A stage runs again only when its inputs change by name or content, never
# because of a file's date, so a build folder that is restored from elsewhere
# is taken as it is. $(call once,NAME,INPUTS,OUTPUTS,COMMAND)
define once
@mkdir -p $(BUILD)/stamps
@sum=$$(sha256sum $(sort $(2)) | sha256sum | cut -c1-16); \
stamp=$(BUILD)/stamps/$(1); \
if [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$(1) is up to date"; \
else \
    rm -f $$stamp; \
    echo "$(1)"; \
    $(4); \
    echo $$sum > $$stamp; \
fi
endef

# $(call synthesize,TOP,OUT_DIR,SDC,FILES)
synthesize = rm -rf $(2) && mkdir -p $(2) && printf '%s\n' $(4) > $(2)/files.f && \
    { $(LAYOUT_ENV) $(SYNTH_RUN) $(1) $(2) $(3) $(2)/files.f > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; } && \
    grep -E '^(cells|registers|area|worst slack)' $(2)/results.txt

# Lint
.PHONY: lint lint-partition lint-top
lint: lint-partition lint-top

lint-partition:
	@mkdir -p $(BUILD)/lint/ec_partition
	@printf '%s\n' $(PARTITION_RTL) > $(BUILD)/lint/ec_partition/files.f
	$(call LINT_RUN,ec_partition,$(BUILD)/lint/ec_partition/files.f,$(BUILD)/lint/ec_partition)

lint-top:
	@mkdir -p $(BUILD)/lint/gangkhar_ec
	@printf '%s\n' $(TOP_RTL) > $(BUILD)/lint/gangkhar_ec/files.f
	$(call LINT_RUN,gangkhar_ec,$(BUILD)/lint/gangkhar_ec/files.f,$(BUILD)/lint/gangkhar_ec)

# Synthesis
SYNTH_PARTITION_DIR := $(BUILD)/synth/ec_partition
SYNTH_TOP_DIR := $(BUILD)/synth/gangkhar_ec

.PHONY: synth synth-partition synth-top
synth: synth-partition synth-top

synth-partition:
	$(call once,synth-partition,designs/ec_partition.json $(LAYOUT_PERIOD_FILE) $(PARTITION_RTL) constraints/ec_partition.sdc constraints/ec_partition_flow.sdc $(SYNTH_INPUTS),$(SYNTH_PARTITION_DIR)/netlist.v,$(call synthesize,ec_partition,$(SYNTH_PARTITION_DIR),constraints/ec_partition_flow.sdc,$(PARTITION_RTL)))

synth-top:
	$(call once,synth-top,designs/gangkhar_ec.json $(LAYOUT_PERIOD_FILE) $(TOP_RTL) constraints/gangkhar_ec.sdc constraints/gangkhar_ec_flow.sdc $(SYNTH_INPUTS),$(SYNTH_TOP_DIR)/netlist.v,$(call synthesize,gangkhar_ec,$(SYNTH_TOP_DIR),constraints/gangkhar_ec_flow.sdc,$(TOP_RTL)))

# Standard cells of each level by unit, from its synthesized netlist. The sum
# must equal the standard cells of the level's cell report.
.PHONY: synth-unit-cells
synth-unit-cells: synth-partition synth-top
	for dir in $(SYNTH_PARTITION_DIR) $(SYNTH_TOP_DIR); do \
	    level=$$(basename $$dir); \
	    total=$$(awk '$$3 ~ /^sg13g2_/ {sum += $$1} END {print sum}' $$dir/cells.txt); \
	    python3 flow/unit_cells.py $$level $$dir/netlist.v --total $$total > $$dir/units.txt; \
	    python3 flow/unit_cells.py $$level $$dir/netlist.v --rst "Standard cells of $$level by unit" > $$dir/units.rst; \
	    cat $$dir/units.txt; \
	done

# One testbench run in the simulator: make sim TEST=traffic SEED=1 [PERIOD_NS=6.666]
TEST ?= traffic
SEED ?= 1
BENCH_FILES := $(call json_list,designs/gangkhar_ec.json,bench files)
EXTRA_BENCH_FILES := tb/gangkhar_ec_settings_tb.sv tb/gangkhar_ec_hold_all_tb.sv tb/gangkhar_ec_exact_edges_tb.sv tb/gangkhar_ec_gating_tb.sv \
                     tb/gangkhar_ec_regport_reset_tb.sv tb/gangkhar_ec_queue_reset_tb.sv
SIM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(TOP_RTL) $(BENCH_FILES) $(SIM_MODELS) > $(BUILD)/sim/files.f
	$(call SIM_RUN,$(BUILD)/sim/files.f,gangkhar_ec_tb,$(SEED),+test=$(TEST) $(PERIOD_PLUSARG)) 2>&1 | tee $(BUILD)/sim/$(TEST).log

# The top and its sign-off
TOP_SIGNOFF_NAME ?= gangkhar_ec
TOP_SIGNOFF_STAGES ?= top-gds
TOP_FUNCTION_SOURCES ?=
TOP_FUNCTION_INPUTS ?=
TOP_SYNTH_TARGET ?= synth-top
TOP_SYNTH_NETLIST ?= $(SYNTH_TOP_DIR)/netlist.v
TOP_FUNCTION_EQUIV ?=

# Layout of each level, from flow/*.mk
include $(wildcard flow/*.mk)
include checks/checks.mk
include eco/eco.mk
PARTITION_PLACE_TARGET ?= partition-place
PARTITION_PLACED_NETLIST ?= $(BUILD)/partition/place.v
PARTITION_PLACED_DEF ?= $(BUILD)/partition/place.def
FLOORPLAN_CHECK_TARGET ?= floorplan-check

# Equivalence with the RTL
.PHONY: equiv equiv-partition equiv-top equiv-placed
equiv: equiv-partition equiv-top equiv-placed

equiv-partition: synth-partition
	$(call once,equiv-partition,$(SYNTH_PARTITION_DIR)/netlist.v $(SYNTH_PARTITION_DIR)/files.f $(PARTITION_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) ec_partition $(SYNTH_PARTITION_DIR)/files.f $(SYNTH_PARTITION_DIR)/netlist.v $(SYNTH_PARTITION_DIR)/stages $(BUILD)/equiv/ec_partition)

equiv-top: synth-top
	$(call once,equiv-top,$(SYNTH_TOP_DIR)/netlist.v $(SYNTH_TOP_DIR)/files.f $(TOP_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) gangkhar_ec $(SYNTH_TOP_DIR)/files.f $(SYNTH_TOP_DIR)/netlist.v $(SYNTH_TOP_DIR)/stages $(BUILD)/equiv/gangkhar_ec)

equiv-placed: $(PARTITION_PLACE_TARGET)
	$(call once,equiv-placed,$(PARTITION_PLACED_NETLIST) $(SYNTH_PARTITION_DIR)/files.f $(PARTITION_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) ec_partition $(SYNTH_PARTITION_DIR)/files.f $(PARTITION_PLACED_NETLIST) $(SYNTH_PARTITION_DIR)/stages $(BUILD)/equiv/ec_partition_placed scan)

# Sign-off checks that need only the sources
.PHONY: signoff-design signoff-design-top signoff-design-partition bench
signoff-design: signoff-design-top signoff-design-partition

signoff-design-top: $(TOP_FUNCTION_SOURCES)
	signoff run signoff/$(TOP_SIGNOFF_NAME).toml --only lock,design --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).design

signoff-design-partition:
	signoff run signoff/ec_partition.toml --only lock,design --out $(BUILD)/signoff/ec_partition.design

BENCH_INPUTS = designs/gangkhar_ec.json $(TOP_RTL) $(BENCH_FILES) $(EXTRA_BENCH_FILES) $(shell find tests/cases -type f) \
               signoff/$(TOP_SIGNOFF_NAME).toml signoff/gangkhar_ec.limits.toml $(TOP_FUNCTION_INPUTS)

bench: $(TOP_FUNCTION_SOURCES)
	$(call once,bench,$(BENCH_INPUTS),,signoff run signoff/$(TOP_SIGNOFF_NAME).toml --only bench --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).bench)

.PHONY: coverage
coverage: $(TOP_FUNCTION_SOURCES)
	$(call once,coverage,$(BENCH_INPUTS),,signoff run signoff/$(TOP_SIGNOFF_NAME).toml --only coverage --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).coverage)

.PHONY: mutants
mutants: $(TOP_FUNCTION_SOURCES)
	$(call once,mutants,$(BENCH_INPUTS),,signoff run signoff/$(TOP_SIGNOFF_NAME).toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).mutants)

# Constraints and taps before routing: the partition on its placed layout,
# the top on its synthesized netlist
.PHONY: early early-partition early-top
early: early-partition early-top

early-partition: $(PARTITION_PLACE_TARGET)
	$(call once,early-partition,$(PARTITION_PLACED_DEF) constraints/ec_partition*.sdc signoff/ec_partition.toml signoff/ec_partition.limits.toml,,signoff run signoff/ec_partition.toml --early $(PARTITION_PLACED_DEF) --out $(BUILD)/signoff/ec_partition.early)

early-top: $(TOP_SYNTH_TARGET)
	$(call once,early-top,$(TOP_SYNTH_NETLIST) constraints/gangkhar_ec*.sdc signoff/$(TOP_SIGNOFF_NAME).toml signoff/gangkhar_ec.limits.toml,,signoff run signoff/$(TOP_SIGNOFF_NAME).toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).early)

# Full sign-off of every level from a clean checkout: each level is built to its
# GDS, then the sign-off command runs on the partition and on the top, one whole
# run at a time on the machine. SIGNOFF_CHECKS lists the project's own checks of
# the final layouts, which run after both and fail the target like a level does.
SIGNOFF_LOCK ?= /tmp/signoff_full.lock
SIGNOFF_CHECKS += signoff-traffic-partition signoff-traffic-top fill-rc checks checks-fails ir-maps

# Hand-off views of both levels (GDS, LEF, Liberty per corner, netlists,
# parasitics, SDC per mode and corner) under build/handoff, with the IR maps,
# from flow/handoff.mk
.PHONY: handoff
handoff: partition-handoff top-handoff ir-maps

# Virus IR maps of both levels for the hand-off, from sign-off's pin voltages
IR_MAP_DIR := $(BUILD)/ir_maps
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@for net in VDD VSS; do \
	    python3 checks/ir/ir_map.py $(BUILD)/signoff/ec_partition/ir $$net $(IR_MAP_DIR)/ec_partition_$$net.png --width 850 --tile 10 && \
	    python3 checks/ir/ir_map.py $(BUILD)/signoff/$(TOP_SIGNOFF_NAME)/ir $$net $(IR_MAP_DIR)/gangkhar_ec_$$net.png --width 1600 --tile 20; \
	done

.PHONY: signoff signoff-partition signoff-top
signoff:
	@status=0; \
	for step in signoff-partition signoff-top $(SIGNOFF_CHECKS); do \
	    if ! $(MAKE) --no-print-directory $$step; then echo "$$step failed"; status=1; fi; \
	done; \
	exit $$status

signoff-partition: partition-gds
	flock $(SIGNOFF_LOCK) signoff run signoff/ec_partition.toml

signoff-top: $(TOP_SIGNOFF_STAGES) $(TOP_FUNCTION_SOURCES) $(TOP_SYNTH_TARGET)
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP_SIGNOFF_NAME).toml

# The kit's extra DRC rules on the strip, which the whole run leaves out above
# 10,000 cells. Each extra deck runs on one core, so this takes over an hour:
# run it beside other work. The configuration is the top's with the extra
# rules turned on and four times the time-outs.
.PHONY: signoff-top-extra
signoff-top-extra: $(TOP_SIGNOFF_STAGES)
	@mkdir -p $(BUILD)/signoff_cfg
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^\(include = .*\)$$/\1\npatience = 4/' \
	    signoff/$(TOP_SIGNOFF_NAME).toml > $(BUILD)/signoff_cfg/$(TOP_SIGNOFF_NAME)_extra.toml
	signoff run $(BUILD)/signoff_cfg/$(TOP_SIGNOFF_NAME)_extra.toml --only drc --out $(BUILD)/signoff/$(TOP_SIGNOFF_NAME).extra

# Power of each level on the traffic run, with the traffic goals. Each
# traffic configuration includes the locked limits with the traffic run as
# the workload, and the top counts each partition at the partition's own
# traffic run. Each run also takes the checks that measure the figures of the
# locked goals: the die area of the partition, the bench figures of the top.
# $(call traffic_partition,GRADE_SUFFIX) and $(call traffic_top,GRADE_SUFFIX)
# run them at one grade.
TRAFFIC_LIMITS = $(BUILD)/signoff_cfg/$(1)$(2)_traffic.limits.toml

traffic_partition = mkdir -p $(BUILD)/signoff_cfg && \
    sed -e 's/^workload = .*/workload = "test=traffic"/' signoff/ec_partition$(1).limits.toml > $(call TRAFFIC_LIMITS,ec_partition,$(1)) && \
    flock $(SIGNOFF_LOCK) signoff run signoff/ec_partition$(1)_traffic.toml --only placement,power,goals

traffic_top = mkdir -p $(BUILD)/signoff_cfg && \
    sed -e 's/^workload = .*/workload = "test=traffic"/' signoff/gangkhar_ec$(1).limits.toml > $(call TRAFFIC_LIMITS,gangkhar_ec,$(1)) && \
    python3 -c 'import json, sys; print("[power]\nmacro_mw.ec_partition = %.4f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
        $(BUILD)/signoff/ec_partition$(1)_traffic/report.json > $(BUILD)/signoff_cfg/gangkhar_ec$(1)_traffic.partition.toml && \
    flock $(SIGNOFF_LOCK) signoff run signoff/gangkhar_ec$(1)_traffic.toml --only bench,power,goals

.PHONY: signoff-traffic signoff-traffic-partition signoff-traffic-top
signoff-traffic: signoff-traffic-partition signoff-traffic-top

signoff-traffic-partition: partition-gds
	$(call traffic_partition,)

signoff-traffic-top: $(TOP_SIGNOFF_STAGES) $(TOP_FUNCTION_SOURCES)
	$(call traffic_top,)

# The fast grade (150 MHz) on the standard grade's layouts: both levels, the
# traffic runs, the own checks and the register classes' power windows at
# 6.666 ns. Each step runs whatever the others gave.
.PHONY: signoff-fast signoff-fast-partition signoff-fast-top signoff-fast-traffic-partition signoff-fast-traffic-top
signoff-fast:
	@status=0; \
	for step in signoff-fast-partition signoff-fast-top signoff-fast-traffic-partition signoff-fast-traffic-top; do \
	    if ! $(MAKE) --no-print-directory $$step; then echo "$$step failed"; status=1; fi; \
	done; \
	if ! $(MAKE) --no-print-directory GRADE=fast checks; then \
	    if $(call checks_open,$(BUILD)/checks_150); then \
	        echo "own checks at the fast grade: open on rows of signoff/pending alone"; \
	    else \
	        echo "checks failed at the fast grade"; status=1; \
	    fi; \
	fi; \
	if ! $(MAKE) --no-print-directory GRADE=fast register-classes; then echo "register-classes failed at the fast grade"; status=1; fi; \
	if ! $(MAKE) --no-print-directory GRADE=fast fill-rc; then echo "fill-rc failed at the fast grade"; status=1; fi; \
	exit $$status

# $(call checks_open,CHECKS_DIR) passes when every own check that failed
# printed at least one pending key and every such key stands in
# signoff/pending
checks_open = awk '$$2 == "failed" {print $$1}' $(1)/results.txt | while read -r item; do \
        keys=$$(sed -n 's/^pending: \([^ ]*\).*/\1/p' $(1)/$$item.log); \
        [ -n "$$keys" ] || { echo "$$item failed without a pending line"; exit 1; }; \
        for key in $$keys; do \
            grep -q "^$$key " signoff/pending || { echo "$$item: $$key is not in signoff/pending"; exit 1; }; \
        done; \
    done

signoff-fast-partition: partition-gds
	flock $(SIGNOFF_LOCK) signoff run signoff/ec_partition_150.toml

signoff-fast-top: top-gds synth-top
	flock $(SIGNOFF_LOCK) signoff run signoff/gangkhar_ec_150.toml

signoff-fast-traffic-partition: partition-gds
	$(call traffic_partition,_150)

signoff-fast-traffic-top: top-gds
	$(call traffic_top,_150)

# Continuous integration: every step runs, and each one's result is kept
CI_STEPS = lint signoff-design-top signoff-design-partition bench coverage mutants synth-partition synth-top \
           $(PARTITION_PLACE_TARGET) equiv-placed equiv-partition equiv-top $(TOP_FUNCTION_EQUIV) \
           early-partition early-top $(FLOORPLAN_CHECK_TARGET) queue-reset-fails

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@: > $(BUILD)/ci/results.txt
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
	    echo "$$step $$result $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci/results.txt; \
	done
	@cat $(BUILD)/ci/results.txt
	@! grep -q ' failed ' $(BUILD)/ci/results.txt

# Case files written again by their generators into the build folder and
# compared with the committed ones: at the standard grade the power workloads,
# release 1.3's cases and the queue reset case, at the fast grade every case,
# each set into its own folder
WORKLOAD_CASES := virus traffic
HOLD_ALL_CASES := hold_all_traffic hold_all_edges hold_all_lines hold_all_resets queued_delta queued_settings
FAST_PERIOD_NS := 6.666
.PHONY: cases-check
cases-check:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases/fast
	python3 model/gen_cases.py --out $(BUILD)/cases $(WORKLOAD_CASES)
	python3 -m model.gen_hold_all --out $(BUILD)/cases $(HOLD_ALL_CASES)
	PYTHONPATH=. python3 model/gen_urgent_window.py --out $(BUILD)/cases
	python3 -m model.gen_queue_reset --out $(BUILD)/cases
	python3 model/gen_cases.py --period-ns $(FAST_PERIOD_NS) --out $(BUILD)/cases/fast
	python3 -m model.gen_hold_all --period-ns $(FAST_PERIOD_NS) --out $(BUILD)/cases/fast
	PYTHONPATH=. python3 model/gen_urgent_window.py --period-ns $(FAST_PERIOD_NS) --out $(BUILD)/cases/fast
	python3 -m model.gen_queue_reset --period-ns $(FAST_PERIOD_NS) --out $(BUILD)/cases/fast
	for file in $(BUILD)/cases/*.hex $(BUILD)/cases/fast/*.hex; do cmp $$file tests/cases/$${file#$(BUILD)/cases/}; done
	@for file in tests/cases/fast/*.hex; do [ -f $(BUILD)/cases/fast/$$(basename $$file) ] || { echo "$$file was not written again"; exit 1; }; done
	@echo "$$(ls $(BUILD)/cases/*.hex | wc -l) standard case files written again, equal to tests/cases"
	@echo "$$(ls $(BUILD)/cases/fast/*.hex | wc -l) fast-grade case files written again, equal to tests/cases/fast, which holds $$(ls tests/cases/fast/*.hex | wc -l)"
