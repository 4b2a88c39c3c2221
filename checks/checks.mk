# Own checks beside sign-off, on the final layouts once sign-off has written
# them, else on the placed databases. With GRADE=fast they take the fast
# grade's sign-off folders and period, and write a folder of their own.

CHECKS_BUILD := $(BUILD)/checks$(GRADE_SUFFIX)
SIGNOFF_OUT := $(BUILD)/signoff
CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_TIMEOUT := timeout 1200
CHECK_MODES := func shift capture
CHECK_CORNERS := slow fast

# The simulator starts a thread for every CPU it may use, so its runs are held
# to four CPUs.
CHECK_CPU_LIST ?= 0-3
CHECK_SIM_CPUS := taskset -c $(CHECK_CPU_LIST)

# Views by corner, as sign-off reads them
CHECK_LEFS := $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_PARTITION_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_TOP_SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
CHECK_CORNER_slow := slow_1p08V_125C
CHECK_CORNER_fast := fast_1p32V_m40C
CHECK_SRAM_CORNER_slow := slow_1p08V_125C
CHECK_SRAM_CORNER_fast := fast_1p32V_m55C
check_cells = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_$(CHECK_CORNER_$(1)).lib
check_sram = $(KIT)/sg13g2_sram/lib/$(2)_$(CHECK_SRAM_CORNER_$(1)).lib
check_liberty = $(call check_cells,$(1)) $(call check_sram,$(1),$(CHECK_PARTITION_SRAM)) \
    $(call check_sram,$(1),$(CHECK_TOP_SRAM))

# Inputs
# Sign-off leaves each level's layout, netlist and parasitics under its own
# folder. Until both levels have them, the checks take the placed databases
# with placement estimates, and say so.
CHECK_SIGNOFF_ec_partition ?= $(SIGNOFF_OUT)/ec_partition$(GRADE_SUFFIX)
CHECK_SIGNOFF_gangkhar_ec ?= $(SIGNOFF_OUT)/gangkhar_ec$(GRADE_SUFFIX)
CHECK_FINAL_FILES := $(foreach level,ec_partition gangkhar_ec,\
    $(CHECK_SIGNOFF_$(level))/layout/final.v $(CHECK_SIGNOFF_$(level))/layout/final.def \
    $(foreach corner,$(CHECK_CORNERS),$(CHECK_SIGNOFF_$(level))/parasitics/$(CHECK_CORNER_$(corner)).spef))
CHECK_STAGE ?= $(if $(strip $(foreach file,$(CHECK_FINAL_FILES),$(if $(wildcard $(file)),,$(file)))),placed,final)

ifeq ($(CHECK_STAGE),final)
CHECK_PARTITION_NETLIST ?= $(CHECK_SIGNOFF_ec_partition)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF_gangkhar_ec)/layout/final.v
CHECK_PARTITION_DEF ?= $(CHECK_SIGNOFF_ec_partition)/layout/final.def
CHECK_TOP_DEF ?= $(CHECK_SIGNOFF_gangkhar_ec)/layout/final.def
check_spef = $(CHECK_SIGNOFF_$(1))/parasitics/$(CHECK_CORNER_$(2)).spef
CHECK_CLOCK_TREE := 1
CHECK_PARASITICS := extracted by sign-off
CHECK_REQUIRE_ANNOTATED := 1
else
CHECK_PLACED := $(CHECKS_BUILD)/placed
CHECK_PARTITION_PLACED_DB ?= $(BUILD)/partition/4_place.odb
CHECK_TOP_PLACED_DB ?= $(BUILD)/top/5_place.odb
CHECK_PARTITION_NETLIST ?= $(CHECK_PLACED)/ec_partition.v
CHECK_TOP_NETLIST ?= $(CHECK_PLACED)/gangkhar_ec.v
CHECK_PARTITION_DEF ?= $(BUILD)/partition/4_place.def
CHECK_TOP_DEF ?= $(BUILD)/top/5_place.def
check_spef = $(CHECK_PLACED)/$(1).spef
CHECK_CLOCK_TREE := 0
CHECK_PARASITICS := placement estimates
CHECK_REQUIRE_ANNOTATED := 0
endif

CHECK_PARTITION_IR ?= $(CHECK_SIGNOFF_ec_partition)/ir
CHECK_TOP_IR ?= $(CHECK_SIGNOFF_gangkhar_ec)/ir
CHECK_BENCH_LOGS ?= $(CHECK_SIGNOFF_gangkhar_ec)/bench $(CHECK_SIGNOFF_gangkhar_ec).bench/bench
CHECK_TOP_LEFS = $(CHECK_LEFS) $(KIT)/sg13g2_sram/lef/$(CHECK_TOP_SRAM).lef $(BUILD)/top/abstract/ec_partition.lef
CHECK_PARTITION_LEFS = $(CHECK_LEFS) $(KIT)/sg13g2_sram/lef/$(CHECK_PARTITION_SRAM).lef

CHECK_ITEMS := checks-flat-timing checks-scan checks-xreset checks-ir checks-figures checks-tm2 checks-macro-power lockstep top-lockstep \
    fill-bands regport-reset queue-reset

# The SRAMs' own power is held to release 1.3's at 133.33 MHz, a target of
# the standard grade alone, so the fast grade leaves that check out.
ifeq ($(GRADE),fast)
CHECK_ITEMS := $(filter-out checks-macro-power,$(CHECK_ITEMS))
endif
CHECK_DEMOS := checks-flat-timing-fails checks-scan-fails checks-scan-gate-fails checks-xreset-fails \
    checks-xreset-gate-fails checks-ir-fails checks-figures-fails top-tm2-check-fails checks-macro-power-fails lockstep-fails top-lockstep-fails \
    gating-fails symmetry-fails bench-period-fails bench-window-fails timing-classes-fails register-classes-fails \
    store-edge-fails fill-bands-fails fill-rc-fails regport-reset-fails queue-reset-fails

.PHONY: checks checks-fails checks-placed $(CHECK_ITEMS) $(CHECK_DEMOS)

# Every check in turn, each judged on its own
checks:
	@mkdir -p $(CHECKS_BUILD)
	@: > $(CHECKS_BUILD)/results.txt
	@: > $(CHECKS_BUILD)/pending.txt
	@echo "checks on the $(CHECK_STAGE) layouts ($(CHECK_PARASITICS))"
	@for item in $(CHECK_ITEMS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$item > $(CHECKS_BUILD)/$$item.log 2>&1; then result=passed; else result=failed; fi; \
	    grep -v '^make' $(CHECKS_BUILD)/$$item.log || true; \
	    grep -h '^pending: ' $(CHECKS_BUILD)/$$item.log | sed 's/^pending: //' >> $(CHECKS_BUILD)/pending.txt || true; \
	    echo "$$item $$result $$(( $$(date +%s) - start )) s" >> $(CHECKS_BUILD)/results.txt; \
	done
	@cat $(CHECKS_BUILD)/results.txt
	@echo "own checks: $$(grep -c ' passed ' $(CHECKS_BUILD)/results.txt || true) passed, $$(grep -c ' failed ' $(CHECKS_BUILD)/results.txt || true) failed"
	@! grep -q ' failed ' $(CHECKS_BUILD)/results.txt

# Each check on a bad input, where it must fail
checks-fails:
	@missing=0; \
	for demo in $(CHECK_DEMOS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$demo; then \
	        echo "$$demo: failed as it must"; \
	    else \
	        echo "$$demo: NOT SHOWN"; missing=1; \
	    fi; \
	done; \
	exit $$missing

# Placement estimates of both levels, for the checks before sign-off
checks-placed:
ifeq ($(CHECK_STAGE),placed)
	@mkdir -p $(CHECK_PLACED)
	@LIBERTY="$(call check_liberty,slow)" PLACED_DB=$(CHECK_PARTITION_PLACED_DB) \
	    OUT_SPEF=$(CHECK_PLACED)/ec_partition.spef OUT_NETLIST=$(CHECK_PLACED)/ec_partition.v \
	    $(CHECK_TIMEOUT) $(PNR) checks/timing/placed_parasitics.tcl > $(CHECK_PLACED)/ec_partition.log 2>&1 \
	    || { tail -5 $(CHECK_PLACED)/ec_partition.log; exit 1; }
	@LIBERTY="$(call check_liberty,slow) $(BUILD)/top/abstract/ec_partition_slow.lib" PLACED_DB=$(CHECK_TOP_PLACED_DB) \
	    OUT_SPEF=$(CHECK_PLACED)/gangkhar_ec.spef OUT_NETLIST=$(CHECK_PLACED)/gangkhar_ec.v \
	    $(CHECK_TIMEOUT) $(PNR) checks/timing/placed_parasitics.tcl > $(CHECK_PLACED)/gangkhar_ec.log 2>&1 \
	    || { tail -5 $(CHECK_PLACED)/gangkhar_ec.log; exit 1; }
endif

# Flat timing
# $(call flat_timing,MODE,CORNER,SDC,OUT_DIR)
flat_timing = MODE=$(1) CORNER=$(2) GRADE_SUFFIX=$(GRADE_SUFFIX) REPORT=$(4)/$(1)_$(2).rpt LIBERTY="$(call check_liberty,$(2))" \
    TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
    TOP_SPEF=$(call check_spef,gangkhar_ec,$(2)) PARTITION_SPEF=$(call check_spef,ec_partition,$(2)) \
    CLOCK_TREE=$(CHECK_CLOCK_TREE) REQUIRE_ANNOTATED=$(CHECK_REQUIRE_ANNOTATED) PARASITICS="$(CHECK_PARASITICS)" \
    SDC=$(3) $(CHECK_TIMEOUT) $(PNR) checks/timing/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1

# $(call flat_result,MODE,CORNER,OUT_DIR) shows a session's figures, and fails if it left none
flat_result = grep -E '^(flat|FAIL|pending)' $(3)/$(1)_$(2).log || \
    { echo "FAIL flat $(1) $(2): no result, see $(3)/$(1)_$(2).log"; false; }

checks-flat-timing: checks-placed
	@mkdir -p $(CHECKS_BUILD)/timing
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	    { $(call flat_timing,$(mode),$(corner),constraints/gangkhar_ec_$(mode).sdc,$(CHECKS_BUILD)/timing) || failed=1; }; \
	    $(call flat_result,$(mode),$(corner),$(CHECKS_BUILD)/timing) || failed=1;)) \
	exit $$failed

# The same on the top's constraints with core_clk at 2 ns, where it must fail
checks-flat-timing-fails: checks-placed
	@mkdir -p $(CHECKS_BUILD)/timing_bad
	@if CORE_PERIOD_NS=2.0 $(call flat_timing,func,slow,constraints/gangkhar_ec_func.sdc,$(CHECKS_BUILD)/timing_bad); then \
	    echo "flat timing passed with core_clk at 2 ns"; exit 1; \
	fi
	@grep -E '^pending: flat_setup_func_slow' $(CHECKS_BUILD)/timing_bad/func_slow.log

# Scan shift through every chain of both levels
CHECK_SCAN_PARTITION_FILES = $(CHECK_PARTITION_NETLIST) $(SIM_MODELS) checks/scan/scan_shifter.sv checks/scan/partition_scan_tb.sv
CHECK_SCAN_TOP_FILES = $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(SIM_MODELS) \
    checks/scan/scan_shifter.sv checks/scan/top_scan_tb.sv

# $(call scan_shift,NAME,TOP_MODULE,BENCH,NETLISTS,FILES)
scan_shift = python3 checks/scan/chain_lengths.py --top $(2) --netlist $(4) --liberty $(call check_liberty,slow) \
        --plusargs $(CHECKS_BUILD)/scan/$(1).args > $(CHECKS_BUILD)/scan/$(1).lengths && \
    printf '%s\n' $(5) > $(CHECKS_BUILD)/scan/$(1).f && \
    $(CHECK_TIMEOUT) $(CHECK_SIM_CPUS) $(call SIM_RUN,$(CHECKS_BUILD)/scan/$(1).f,$(3),1,$$(cat $(CHECKS_BUILD)/scan/$(1).args)) \
        > $(CHECKS_BUILD)/scan/$(1).log 2>&1 && \
    grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan/$(1).log

# $(call scan_result,NAME) shows the chains and the clock gates that a passing run shifted through
scan_result = echo "scan $(1): $$(head -1 $(CHECKS_BUILD)/scan/$(1).lengths), each seen at its scan_out after exactly its length"; \
    sed -n '2,$$p' $(CHECKS_BUILD)/scan/$(1).lengths | sed 's/^/scan $(1): /'

checks-scan: checks-placed
	@mkdir -p $(CHECKS_BUILD)/scan
	@failed=0; \
	if $(call scan_shift,ec_partition,ec_partition,partition_scan_tb,$(CHECK_PARTITION_NETLIST),$(CHECK_SCAN_PARTITION_FILES)); then \
	    $(call scan_result,ec_partition); \
	else \
	    cat $(CHECKS_BUILD)/scan/ec_partition.lengths; grep -E 'FAIL|ERROR|rror' $(CHECKS_BUILD)/scan/ec_partition.log | head -5; \
	    echo "pending: scan_shift_partition   a partition chain does not shift, or the run failed, see $(CHECKS_BUILD)/scan/ec_partition.log"; failed=1; \
	fi; \
	if $(call scan_shift,gangkhar_ec,gangkhar_ec,top_scan_tb,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST),$(CHECK_SCAN_TOP_FILES)); then \
	    $(call scan_result,gangkhar_ec); \
	else \
	    cat $(CHECKS_BUILD)/scan/gangkhar_ec.lengths; grep -E 'FAIL|ERROR|rror' $(CHECKS_BUILD)/scan/gangkhar_ec.log | head -5; \
	    echo "pending: scan_shift_top   a top chain does not shift, or the run failed, see $(CHECKS_BUILD)/scan/gangkhar_ec.log"; failed=1; \
	fi; \
	echo "scan: $(CHECK_STAGE) netlists $(CHECK_PARTITION_NETLIST) and $(CHECK_TOP_NETLIST)"; \
	exit $$failed

# $(call tie_scan_enable,CONDITION,NETLIST,COPY) ties the SCE pin of the first
# instance that meets an awk condition on its cell and name to 0, and fails if
# none does
CHECK_CLOCK_GATE_CELL := sg13g2_slgcp_1
tie_scan_enable = awk -v gate=$(CHECK_CLOCK_GATE_CELL) '$$1 ~ /^[A-Za-z_]/ { cell = $$1; name = $$2 } \
        !done && ($(1)) && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); done = 1; print name > "/dev/stderr" } { print }' \
        $(2) > $(3) 2> $(3).tied && \
    { [ -s $(3).tied ] || { echo "no instance to tie in $(2)"; false; }; }

# The partition netlist with one flop's scan enable tied low, where it must fail
checks-scan-fails: checks-placed
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(call tie_scan_enable,cell != gate,$(CHECK_PARTITION_NETLIST),$(CHECKS_BUILD)/scan/bad_partition.v)
	@if $(call scan_shift,bad_partition,ec_partition,partition_scan_tb,$(CHECKS_BUILD)/scan/bad_partition.v,\
	    $(CHECKS_BUILD)/scan/bad_partition.v $(SIM_MODELS) checks/scan/scan_shifter.sv checks/scan/partition_scan_tb.sv); then \
	    echo "scan shift passed with a scan enable tied low"; exit 1; \
	fi
	@echo "flop $$(cat $(CHECKS_BUILD)/scan/bad_partition.v.tied) with SCE tied low"
	@grep -m3 -E 'SCAN FAIL|chain [0-9]+: scan_out' $(CHECKS_BUILD)/scan/bad_partition.log

# Each level's netlist with the test enable of one clock gate tied low, so
# that its registers stop in shift, where it must fail: in the partition a
# gate that synthesis inferred (not an ec_clock_gate cell), at the top one of
# the RTL's own gates
checks-scan-gate-fails: checks-placed
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(call tie_scan_enable,cell == gate && name !~ /u_cell/,$(CHECK_PARTITION_NETLIST),$(CHECKS_BUILD)/scan/bad_gate_partition.v)
	@$(call tie_scan_enable,cell == gate,$(CHECK_TOP_NETLIST),$(CHECKS_BUILD)/scan/bad_gate_top.v)
	@if $(call scan_shift,bad_gate_partition,ec_partition,partition_scan_tb,$(CHECKS_BUILD)/scan/bad_gate_partition.v,\
	    $(CHECKS_BUILD)/scan/bad_gate_partition.v $(SIM_MODELS) checks/scan/scan_shifter.sv checks/scan/partition_scan_tb.sv); then \
	    echo "partition scan shift passed with a clock gate's test enable tied low"; exit 1; \
	fi
	@if $(call scan_shift,bad_gate_top,gangkhar_ec,top_scan_tb,$(CHECKS_BUILD)/scan/bad_gate_top.v $(CHECK_PARTITION_NETLIST),\
	    $(CHECKS_BUILD)/scan/bad_gate_top.v $(CHECK_PARTITION_NETLIST) $(SIM_MODELS) checks/scan/scan_shifter.sv checks/scan/top_scan_tb.sv); then \
	    echo "top scan shift passed with a clock gate's test enable tied low"; exit 1; \
	fi
	@for level in partition top; do \
	    echo "$$level: gate $$(cat $(CHECKS_BUILD)/scan/bad_gate_$$level.v.tied) with SCE tied low"; \
	    sed -n '2,$$p' $(CHECKS_BUILD)/scan/bad_gate_$$level.lengths; \
	    grep -m2 -E 'SCAN FAIL|chain [0-9]+: scan_out' $(CHECKS_BUILD)/scan/bad_gate_$$level.log; \
	done

# Four-state reset check on the RTL and on the synthesized netlists. Every
# integrated clock gate cell of the library gets an enable probe by bind, and
# the netlist run must find as many gates as the netlists hold.
CHECK_TOP_RTL ?= $(TOP_RTL)
CHECK_XRESET_TOP_NETLIST ?= $(SYNTH_TOP_DIR)/netlist.v
CHECK_XRESET_PARTITION_NETLIST ?= $(SYNTH_PARTITION_DIR)/netlist.v
CHECK_XRESET_BENCH = checks/xreset/gate_probe.sv $(CHECKS_BUILD)/xreset/gate_probes.sv checks/xreset/xreset_tb.sv
CHECK_XRESET_RTL_FILES = $(CHECK_TOP_RTL) $(SIM_MODELS) $(CHECK_XRESET_BENCH)
CHECK_XRESET_NETLIST_FILES ?= $(CHECK_XRESET_TOP_NETLIST) $(CHECK_XRESET_PARTITION_NETLIST) $(SIM_MODELS) $(CHECK_XRESET_BENCH)

# $(call xreset_gates,NAME,NETLISTS) writes the bind file and the netlists' gate counts
xreset_gates = python3 checks/xreset/clock_gates.py --liberty $(call check_cells,slow) \
        --bind $(CHECKS_BUILD)/xreset/gate_probes.sv --top gangkhar_ec --netlist $(2) \
        --plusargs $(CHECKS_BUILD)/xreset/$(1).args > $(CHECKS_BUILD)/xreset/$(1).gates && \
    { grep -h '^netlist gates' $(CHECKS_BUILD)/xreset/$(1).gates || true; } || \
    { cat $(CHECKS_BUILD)/xreset/$(1).gates; false; }

# $(call xreset,NAME,FILES)
xreset = printf '%s\n' $(2) > $(CHECKS_BUILD)/xreset/$(1).f && \
    $(CHECK_TIMEOUT) $(CHECK_SIM_CPUS) $(call SIM_RUN,$(CHECKS_BUILD)/xreset/$(1).f,xreset_tb,1,$$(cat $(CHECKS_BUILD)/xreset/$(1).args)) \
        > $(CHECKS_BUILD)/xreset/$(1).log 2>&1 && \
    grep -E '^(gate enables checked|XRESET PASS)' $(CHECKS_BUILD)/xreset/$(1).log

checks-xreset:
	@mkdir -p $(CHECKS_BUILD)/xreset
	@failed=0; \
	for version in rtl netlist; do \
	    files="$(CHECK_XRESET_RTL_FILES)"; netlists=""; \
	    if [ $$version = netlist ]; then \
	        files="$(CHECK_XRESET_NETLIST_FILES)"; netlists="$(CHECK_XRESET_TOP_NETLIST) $(CHECK_XRESET_PARTITION_NETLIST)"; \
	    fi; \
	    if { $(call xreset_gates,$$version,$$netlists) && $(call xreset,$$version,$$files); } | sed "s/^/xreset $$version: /"; then :; else \
	        grep -m5 -E 'FAIL|ERROR|rror' $(CHECKS_BUILD)/xreset/$$version.log; \
	        echo "pending: xreset_$$version   a control output or gate enable is unknown after reset, or the run failed, see $(CHECKS_BUILD)/xreset/$$version.log"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# The RTL with can_valid reset to unknown, where it must fail
checks-xreset-fails:
	@mkdir -p $(CHECKS_BUILD)/xreset/bad
	@$(call xreset_gates,bad,) > /dev/null
	@sed 's/^\( *\)can_valid <= 1.b0;/\1can_valid <= 1'"'"'bx;/' $(filter %/gangkhar_ec.sv,$(CHECK_TOP_RTL)) > $(CHECKS_BUILD)/xreset/bad/gangkhar_ec.sv
	@if $(call xreset,bad,$(subst $(filter %/gangkhar_ec.sv,$(CHECK_TOP_RTL)),$(CHECKS_BUILD)/xreset/bad/gangkhar_ec.sv,$(CHECK_XRESET_RTL_FILES))); then \
	    echo "the reset check passed an unknown can_valid"; exit 1; \
	fi
	@grep -m3 -E 'XRESET FAIL|can_valid' $(CHECKS_BUILD)/xreset/bad.log

# The RTL with no reset on the normalizer's window_valid, the enable of its
# fine gate, which then starts unknown. It must fail on that gate's enable.
CHECK_XRESET_GATE_FILE = $(filter %/ec_normalize.sv,$(CHECK_TOP_RTL))

checks-xreset-gate-fails:
	@mkdir -p $(CHECKS_BUILD)/xreset/bad_gate
	@$(call xreset_gates,bad_gate,) > /dev/null
	@sed '/^ *window_valid <= 1.b0;/d' $(CHECK_XRESET_GATE_FILE) > $(CHECKS_BUILD)/xreset/bad_gate/ec_normalize.sv
	@! cmp -s $(CHECK_XRESET_GATE_FILE) $(CHECKS_BUILD)/xreset/bad_gate/ec_normalize.sv || \
	    { echo "the reset line of window_valid was not found in $(CHECK_XRESET_GATE_FILE)"; exit 1; }
	@if $(call xreset,bad_gate,$(subst $(CHECK_XRESET_GATE_FILE),$(CHECKS_BUILD)/xreset/bad_gate/ec_normalize.sv,$(CHECK_XRESET_RTL_FILES))); then \
	    echo "the reset check passed an unknown gate enable"; exit 1; \
	fi
	@grep -m1 'gate enable .*u_fine_gate' $(CHECKS_BUILD)/xreset/bad_gate.log
	@grep -m1 'XRESET FAIL' $(CHECKS_BUILD)/xreset/bad_gate.log

# Static IR of both levels added up
# $(call ir_budget,PARTITION_IR,TOP_IR)
ir_budget = python3 checks/ir/ir_budget.py --partition-ir $(1) --partition-def $(CHECK_PARTITION_DEF) \
    --top-ir $(2) --top-def $(CHECK_TOP_DEF) --note "layouts: $(CHECK_STAGE)"

checks-ir:
	@$(call ir_budget,$(CHECK_PARTITION_IR),$(CHECK_TOP_IR))

# A hand-made pair of levels in tests/cases/ir_budget, which passes as it is,
# with 30 mV more drop at the partition bank, where it must fail
CHECK_IR_CASE := tests/cases/ir_budget

checks-ir-fails:
	@rm -rf $(CHECKS_BUILD)/ir_bad && mkdir -p $(CHECKS_BUILD)/ir_bad
	@cp -r $(CHECK_IR_CASE)/partition $(CHECK_IR_CASE)/top $(CHECKS_BUILD)/ir_bad/
	@awk -F, -v OFS=, '$$1 == "u_coef0.u_mem" { $$6 = sprintf("%.6f", $$6 - 0.03) } { print }' \
	    $(CHECK_IR_CASE)/partition/VDD.voltage.csv > $(CHECKS_BUILD)/ir_bad/partition/VDD.voltage.csv
	@python3 checks/ir/ir_budget.py --partition-ir $(CHECK_IR_CASE)/partition --partition-def $(CHECK_IR_CASE)/partition.def \
	    --top-ir $(CHECK_IR_CASE)/top --top-def $(CHECK_IR_CASE)/top.def > $(CHECKS_BUILD)/ir_bad/good.txt \
	    || { cat $(CHECKS_BUILD)/ir_bad/good.txt; echo "the IR check failed the unchanged case"; exit 1; }
	@if python3 checks/ir/ir_budget.py --partition-ir $(CHECKS_BUILD)/ir_bad/partition --partition-def $(CHECK_IR_CASE)/partition.def \
	    --top-ir $(CHECKS_BUILD)/ir_bad/top --top-def $(CHECK_IR_CASE)/top.def > $(CHECKS_BUILD)/ir_bad/result.txt; then \
	    cat $(CHECKS_BUILD)/ir_bad/result.txt; echo "the IR check passed 30 mV more at a bank"; exit 1; \
	fi
	@grep -E '^FAIL' $(CHECKS_BUILD)/ir_bad/result.txt

# Utilization, port register clocks and latency, as one table
# $(call level_figures,LEVEL,LEFS,LIBERTY,DEF,SDC,INPUTS,OUTPUTS,LOG)
level_figures = LEVEL=$(1) LEFS="$(strip $(2))" LIBERTY="$(strip $(3))" DEF=$(strip $(4)) SPEF=$(call check_spef,$(1),slow) \
    CLOCK_TREE=$(CHECK_CLOCK_TREE) SDC=$(strip $(5)) INPUTS="$(strip $(6))" OUTPUTS="$(strip $(7))" \
    $(CHECK_TIMEOUT) $(PNR) checks/figures/level_figures.tcl > $(strip $(8)) 2>&1 || \
    { grep -m3 '^FAIL' $(strip $(8)) || tail -3 $(strip $(8)); false; }
CHECK_PARTITION_INPUTS := ref_* rx_* upd_* status_clear
CHECK_PARTITION_OUTPUTS := can_* win_* status_*
CHECK_TOP_INPUTS := ref_* rx_* reg_req reg_we reg_addr* reg_wdata*
CHECK_TOP_OUTPUTS := can_* reg_ack reg_rdata*

# $(call figures,PARTITION_DEF,OUT_DIR)
figures = $(call level_figures,ec_partition,$(CHECK_PARTITION_LEFS),$(call check_liberty,slow),$(1),\
        constraints/ec_partition_func.sdc,$(CHECK_PARTITION_INPUTS),$(CHECK_PARTITION_OUTPUTS),$(2)/ec_partition.log) && \
    $(call level_figures,gangkhar_ec,$(CHECK_TOP_LEFS),$(call check_liberty,slow) $(BUILD)/top/abstract/ec_partition_slow.lib,\
        $(CHECK_TOP_DEF),constraints/gangkhar_ec_func.sdc,$(CHECK_TOP_INPUTS),$(CHECK_TOP_OUTPUTS),$(2)/gangkhar_ec.log) && \
    python3 checks/figures/figures_table.py --figures $(2)/ec_partition.log $(2)/gangkhar_ec.log \
        --bench $(CHECK_BENCH_LOGS) --note "layouts: $(CHECK_STAGE), $(CHECK_PARASITICS)"

checks-figures: checks-placed
	@mkdir -p $(CHECKS_BUILD)/figures
	@$(call figures,$(CHECK_PARTITION_DEF),$(CHECKS_BUILD)/figures)

# The partition with every small buffer and inverter at 16 times the drive,
# which takes it over its utilization target, where it must fail
checks-figures-fails: checks-placed
	@mkdir -p $(CHECKS_BUILD)/figures_bad
	@sed -E '/^COMPONENTS/,/^END COMPONENTS/s/ sg13g2_(buf|inv)_1 / sg13g2_\1_16 /' $(CHECK_PARTITION_DEF) \
	    > $(CHECKS_BUILD)/figures_bad/partition.def
	@if $(call figures,$(CHECKS_BUILD)/figures_bad/partition.def,$(CHECKS_BUILD)/figures_bad) \
	    > $(CHECKS_BUILD)/figures_bad/result.txt; then \
	    cat $(CHECKS_BUILD)/figures_bad/result.txt; echo "the figures passed a partition over its target"; exit 1; \
	fi
	@grep -E '^(pending|FAIL)' $(CHECKS_BUILD)/figures_bad/result.txt

# TopMetal2 wide-line spacing of the top, from flow/top
checks-tm2:
	@if DEF=$(CHECK_TOP_DEF) LEFS="$(TOP_LEFS)" $(CHECK_TIMEOUT) $(PNR) flow/top/check_tm2_spacing.tcl \
	    > $(CHECKS_BUILD)/tm2.log 2>&1; then \
	    grep '^TM2' $(CHECKS_BUILD)/tm2.log | tail -3; \
	else \
	    grep '^TM2' $(CHECKS_BUILD)/tm2.log | tail -3 || tail -3 $(CHECKS_BUILD)/tm2.log; \
	    echo "pending: tm2_spacing   TM2.bR fails or can't run on $(CHECK_TOP_DEF), see $(CHECKS_BUILD)/tm2.log"; \
	    exit 1; \
	fi

# Own internal power of every SRAM against release 1.3's, in the virus and in
# traffic
CHECK_MACRO_BOUNDS ?= checks/power/macro_bounds.toml
CHECK_SIGNOFF_ec_partition_traffic ?= $(SIGNOFF_OUT)/ec_partition_traffic
CHECK_SIGNOFF_gangkhar_ec_traffic ?= $(SIGNOFF_OUT)/gangkhar_ec_traffic
CHECK_MACRO_RUNS = --run ec_partition virus $(CHECK_SIGNOFF_ec_partition) \
    --run ec_partition traffic $(CHECK_SIGNOFF_ec_partition_traffic) \
    --run gangkhar_ec virus $(CHECK_SIGNOFF_gangkhar_ec) \
    --run gangkhar_ec traffic $(CHECK_SIGNOFF_gangkhar_ec_traffic)

checks-macro-power:
	@python3 checks/power/macro_power.py --bounds $(CHECK_MACRO_BOUNDS) $(CHECK_MACRO_RUNS)

# The partition's virus file with the internal power of u_coef0 set 1 uW above
# its bound, where it must fail
checks-macro-power-fails:
	@rm -rf $(CHECKS_BUILD)/macro_power_bad && mkdir -p $(CHECKS_BUILD)/macro_power_bad/power
	@bound=$$(awk '/^\[/ { table = $$0 } table == "[ec_partition.virus]" && $$1 == "\"u_coef0.u_mem\"" { print $$3 }' \
	    $(CHECK_MACRO_BOUNDS)); \
	[ -n "$$bound" ] || { echo "no bound of u_coef0.u_mem in $(CHECK_MACRO_BOUNDS)"; exit 1; }; \
	awk -F'\t' -v OFS='\t' -v bound=$$bound 'NR == 1 { for (i = 1; i <= NF; i++) column[$$i] = i } \
	    $$1 == "u_coef0.u_mem" { $$column["internal_w"] = sprintf("%.17g", bound + 1e-6); raised = 1 } { print } \
	    END { exit !raised }' \
	    $(CHECK_SIGNOFF_ec_partition)/power/instances.tsv > $(CHECKS_BUILD)/macro_power_bad/power/instances.tsv
	@if python3 checks/power/macro_power.py --bounds $(CHECK_MACRO_BOUNDS) \
	    --run ec_partition virus $(CHECKS_BUILD)/macro_power_bad > $(CHECKS_BUILD)/macro_power_bad/result.txt; then \
	    cat $(CHECKS_BUILD)/macro_power_bad/result.txt; echo "the macro power check passed u_coef0 1 uW above its bound"; exit 1; \
	fi
	@grep -E '^ABOVE .* u_coef0\.u_mem ' $(CHECKS_BUILD)/macro_power_bad/result.txt || \
	    { cat $(CHECKS_BUILD)/macro_power_bad/result.txt; echo "the macro power check failed, but not on u_coef0"; exit 1; }
	@tail -1 $(CHECKS_BUILD)/macro_power_bad/result.txt

include checks/fill/fill.mk
