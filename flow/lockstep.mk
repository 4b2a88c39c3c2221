# Release 1.5's partition RTL beside the current one in every main-bench run,
# compared on every core_clk edge at the ports and the bank pins

LOCKSTEP_RELEASE := fb3fb2f
LOCKSTEP_SUFFIX := _r15
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_BENCH := tb/ec_partition_lockstep_tb.sv
LOCKSTEP_RUNS := $(patsubst +test=%,%,$(call json_list,designs/gangkhar_ec.json,bench plusargs))

# The release's copy is written from git on every call and never committed
lockstep_release = python3 flow/lockstep_copy.py --commit $(LOCKSTEP_RELEASE) --suffix $(LOCKSTEP_SUFFIX) \
    --out $(LOCKSTEP_DIR)/r15

# $(call lockstep_files,RTL,FILE_LIST)
lockstep_files = printf '%s\n' $(1) $(BENCH_FILES) $(SIM_MODELS) $$(cat $(LOCKSTEP_DIR)/r15/files.f) \
    $(LOCKSTEP_BENCH) > $(2)

# $(call lockstep_case,FILE_LIST,RUN,LOG) passes only on BENCH PASS with no
# difference and at least one partition's count of compared edges
lockstep_case = $(call SIM_RUN,$(1),ec_partition_lockstep_tb,$(SEED),+test=$(2) $(PERIOD_PLUSARG)) > $(3) 2>&1 && \
    grep -q '^BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3) && grep -q '^LOCKSTEP .* core edges compared' $(3)

# $(call lockstep_edges,LOG) lists each partition with its compared edges
lockstep_edges = sed -n 's/^LOCKSTEP .*\.\([^.]*\)\.lockstep: \([0-9]*\) core edges compared/\1 \2/p' $(1) | paste -sd, - | sed 's/,/, /g'

.PHONY: lockstep lockstep-fails

# One simulator run per main-bench case, in sequence
lockstep:
	@rm -rf $(LOCKSTEP_DIR)/runs && mkdir -p $(LOCKSTEP_DIR)/runs
	@$(lockstep_release)
	@$(call lockstep_files,$(TOP_RTL),$(LOCKSTEP_DIR)/runs/files.f)
	@status=0; passed=0; \
	for run in $(LOCKSTEP_RUNS); do \
	    log=$(LOCKSTEP_DIR)/runs/$$run.log; \
	    start=$$(date +%s); \
	    if $(call lockstep_case,$(LOCKSTEP_DIR)/runs/files.f,$$run,$$log); then \
	        echo "lockstep $$run: passed in $$(( $$(date +%s) - start )) s, edges compared $$($(call lockstep_edges,$$log))"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "lockstep $$run: FAILED in $$(( $$(date +%s) - start )) s: $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; \
	        status=1; \
	    fi; \
	done; \
	echo "lockstep: $$passed of $(words $(LOCKSTEP_RUNS)) runs passed against $(LOCKSTEP_RELEASE)"; \
	if [ $$status != 0 ]; then \
	    echo "pending: lockstep   $$(( $(words $(LOCKSTEP_RUNS)) - passed )) main-bench runs differ from release 1.5's partition or fail, see $(LOCKSTEP_DIR)/runs"; \
	fi; \
	exit $$status

# The current RTL with the lane's rounding constant at 0 instead of 1, one
# bit, where the virus run must stop on a lockstep difference
LOCKSTEP_LANE := rtl/ec_lane.sv
LOCKSTEP_BAD_DIR := $(LOCKSTEP_DIR)/bad

lockstep-fails:
	@rm -rf $(LOCKSTEP_BAD_DIR) && mkdir -p $(LOCKSTEP_BAD_DIR)
	@$(lockstep_release)
	@sed "s/31'sd1) >>> 1)/31'sd0) >>> 1)/" $(LOCKSTEP_LANE) > $(LOCKSTEP_BAD_DIR)/ec_lane.sv
	@[ "$$(diff $(LOCKSTEP_LANE) $(LOCKSTEP_BAD_DIR)/ec_lane.sv | grep -c '^>')" = 1 ] || \
	    { echo "the rounding constant was not found once in $(LOCKSTEP_LANE)"; exit 1; }
	@{ diff $(LOCKSTEP_LANE) $(LOCKSTEP_BAD_DIR)/ec_lane.sv || true; } | grep '^>'
	@$(call lockstep_files,$(patsubst $(LOCKSTEP_LANE),$(LOCKSTEP_BAD_DIR)/ec_lane.sv,$(TOP_RTL)),$(LOCKSTEP_BAD_DIR)/files.f)
	@if $(call lockstep_case,$(LOCKSTEP_BAD_DIR)/files.f,virus,$(LOCKSTEP_BAD_DIR)/virus.log); then \
	    echo "lockstep passed a lane with its rounding constant changed"; exit 1; \
	fi
	@grep -m1 'BENCH FAIL: lockstep' $(LOCKSTEP_BAD_DIR)/virus.log || \
	    { tail -5 $(LOCKSTEP_BAD_DIR)/virus.log; echo "the run failed, but not on a lockstep difference"; exit 1; }
	@grep '^LOCKSTEP ' $(LOCKSTEP_BAD_DIR)/virus.log
	@echo "lockstep fails on a one-bit change in the lane"
