# Release 1.6's RTL beside the current one in every main-bench run, compared
# on every core_clk edge: the partition at its ports and bank pins, and the
# whole top at its ports and RAM pins

LOCKSTEP_RELEASE := 1.6
LOCKSTEP_COMMIT := 368edf6
LOCKSTEP_LABEL := release $(LOCKSTEP_RELEASE) ($(LOCKSTEP_COMMIT))
LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_RUNS := $(patsubst +test=%,%,$(call json_list,designs/gangkhar_ec.json,bench plusargs))

# The bad inputs run at the core period of both grades, whatever GRADE is
LOCKSTEP_PERIODS := $(call design_period,designs/gangkhar_ec.json) $(call design_period,designs/gangkhar_ec_150.json)

# Release 1.9's register port cancel changes what the top does when reg_rst_n
# cuts a RAM_DATA0 read that still waits, which the reset_reg run does, so
# each copy takes that commit's change. Its four files at release 1.6 are the
# text that the commit changed.
LOCKSTEP_FIXES := 3c3019a

# Each copy of the release is written from git on every call and never
# committed. The partition's modules take one suffix and the top's another,
# which the benches instantiate by name, and every run compiles both copies,
# so a clash of names stops it.
LOCKSTEP_PARTITION_SUFFIX := _r16
LOCKSTEP_TOP_SUFFIX := _r16_top

# $(call lockstep_release,WORK_DIR)
lockstep_release = { python3 flow/lockstep_copy.py --commit $(LOCKSTEP_COMMIT) --suffix $(LOCKSTEP_PARTITION_SUFFIX) \
        --design designs/ec_partition.json --out $(1)/release_partition $(addprefix --fix ,$(LOCKSTEP_FIXES)) && \
    python3 flow/lockstep_copy.py --commit $(LOCKSTEP_COMMIT) --suffix $(LOCKSTEP_TOP_SUFFIX) \
        --design designs/gangkhar_ec.json --out $(1)/release_top $(addprefix --fix ,$(LOCKSTEP_FIXES)); }

# $(call lockstep_files,RTL,BENCH,WORK_DIR) writes WORK_DIR/files.f
lockstep_files = printf '%s\n' $(1) $(BENCH_FILES) $(SIM_MODELS) \
    $$(cat $(3)/release_partition/files.f $(3)/release_top/files.f) $(2) > $(3)/files.f

# $(call lockstep_case,FILE_LIST,TOP,RUN,PERIOD,LOG) passes only on BENCH
# PASS with no difference and at least one count of compared edges
lockstep_case = $(call SIM_RUN,$(1),$(2),$(SEED),+test=$(3) +period_ns=$(4)) > $(5) 2>&1 && \
    grep -q '^BENCH PASS' $(5) && ! grep -q 'BENCH FAIL' $(5) && grep -q '^LOCKSTEP .* core edges compared' $(5)

# $(call lockstep_edges,LOG) lists each compared instance with its edges
lockstep_edges = sed -n 's/^LOCKSTEP .*\.\([^.]*\)\.lockstep: \([0-9]*\) core edges compared.*/\1 \2/p' $(1) | paste -sd, - | sed 's/,/, /g'

# $(call lockstep_all,NAME,BENCH_FILE,BENCH_TOP,PENDING_KEY,WHAT) runs every
# main-bench case in sequence at the grade's period
define lockstep_all
@work=$(LOCKSTEP_DIR)/$(1)_$(BENCH_PERIOD_NS); \
rm -rf $$work && mkdir -p $$work; \
$(call lockstep_release,$$work) || exit 1; \
$(call lockstep_files,$(TOP_RTL),$(2),$$work); \
status=0; passed=0; begin=$$(date +%s); \
for run in $(LOCKSTEP_RUNS); do \
    log=$$work/$$run.log; \
    start=$$(date +%s); \
    if $(call lockstep_case,$$work/files.f,$(3),$$run,$(BENCH_PERIOD_NS),$$log); then \
        echo "$(1) $$run: passed in $$(( $$(date +%s) - start )) s, edges compared $$($(call lockstep_edges,$$log))"; \
        passed=$$((passed + 1)); \
    else \
        echo "$(1) $$run: FAILED in $$(( $$(date +%s) - start )) s: $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; \
        status=1; \
    fi; \
done; \
echo "$(1): $$passed of $(words $(LOCKSTEP_RUNS)) runs passed against $(LOCKSTEP_LABEL) at $(BENCH_PERIOD_NS) ns in $$(( $$(date +%s) - begin )) s"; \
if [ $$status != 0 ]; then \
    echo "pending: $(4)   $$(( $(words $(LOCKSTEP_RUNS)) - passed )) main-bench runs at $(BENCH_PERIOD_NS) ns differ from $(5) of $(LOCKSTEP_LABEL) or fail, see $$work"; \
fi; \
exit $$status
endef

# $(call lockstep_bad,NAME,RTL,BENCH_FILE,BENCH_TOP,WHAT) runs the virus on a
# changed copy of the RTL at the period of each grade, where it must stop on
# a lockstep difference
define lockstep_bad
@for period in $(LOCKSTEP_PERIODS); do \
    work=$(LOCKSTEP_DIR)/$(1)_bad_$$period; \
    mkdir -p $$work; \
    $(call lockstep_release,$$work) > /dev/null || exit 1; \
    $(call lockstep_files,$(2),$(3),$$work); \
    if $(call lockstep_case,$$work/files.f,$(4),virus,$$period,$$work/virus.log); then \
        echo "$(1) passed $(5) at $$period ns"; exit 1; \
    fi; \
    grep -m1 'BENCH FAIL: lockstep' $$work/virus.log || \
        { tail -5 $$work/virus.log; echo "the run at $$period ns failed, but not on a lockstep difference"; exit 1; }; \
done
endef

.PHONY: lockstep lockstep-fails top-lockstep top-lockstep-fails

# Partition
lockstep:
	$(call lockstep_all,lockstep,tb/ec_partition_lockstep_tb.sv,ec_partition_lockstep_tb,lockstep,the partition)

# The current RTL with the lane's rounding constant at 0 instead of 1, one bit
LOCKSTEP_LANE := rtl/ec_lane.sv
LOCKSTEP_BAD_LANE := $(LOCKSTEP_DIR)/bad_rtl/ec_lane.sv

lockstep-fails:
	@mkdir -p $(dir $(LOCKSTEP_BAD_LANE))
	@sed "s/31'sd1) >>> 1)/31'sd0) >>> 1)/" $(LOCKSTEP_LANE) > $(LOCKSTEP_BAD_LANE)
	@[ "$$(diff $(LOCKSTEP_LANE) $(LOCKSTEP_BAD_LANE) | grep -c '^>')" = 1 ] || \
	    { echo "the rounding constant was not found once in $(LOCKSTEP_LANE)"; exit 1; }
	@{ diff $(LOCKSTEP_LANE) $(LOCKSTEP_BAD_LANE) || true; } | grep '^>'
	$(call lockstep_bad,lockstep,$(patsubst $(LOCKSTEP_LANE),$(LOCKSTEP_BAD_LANE),$(TOP_RTL)),\
	    tb/ec_partition_lockstep_tb.sv,ec_partition_lockstep_tb,a lane with its rounding constant changed)
	@echo "lockstep fails at $(firstword $(LOCKSTEP_PERIODS)) and $(lastword $(LOCKSTEP_PERIODS)) ns on a one-bit change in the lane"

# Top
top-lockstep:
	$(call lockstep_all,top-lockstep,tb/gangkhar_ec_lockstep_tb.sv,gangkhar_ec_lockstep_tb,top_lockstep,the top)

# The current RTL with the low bit of the correlation update's x0 * x1
# product inverted, one bit of a unit that the solver's timing work leaves
TOP_LOCKSTEP_UNIT := rtl/ec_corr_update.sv
TOP_LOCKSTEP_BAD_UNIT := $(LOCKSTEP_DIR)/bad_top_rtl/ec_corr_update.sv

top-lockstep-fails:
	@mkdir -p $(dir $(TOP_LOCKSTEP_BAD_UNIT))
	@sed "s/^\( *cross0 <= \)x0 \* x1;$$/\1(x0 * x1) ^ 24'sd1;/" $(TOP_LOCKSTEP_UNIT) > $(TOP_LOCKSTEP_BAD_UNIT)
	@[ "$$(diff $(TOP_LOCKSTEP_UNIT) $(TOP_LOCKSTEP_BAD_UNIT) | grep -c '^>')" = 1 ] || \
	    { echo "the product x0 * x1 was not found once in $(TOP_LOCKSTEP_UNIT)"; exit 1; }
	@{ diff $(TOP_LOCKSTEP_UNIT) $(TOP_LOCKSTEP_BAD_UNIT) || true; } | grep '^>'
	$(call lockstep_bad,top-lockstep,$(patsubst $(TOP_LOCKSTEP_UNIT),$(TOP_LOCKSTEP_BAD_UNIT),$(TOP_RTL)),\
	    tb/gangkhar_ec_lockstep_tb.sv,gangkhar_ec_lockstep_tb,a correlation product with its low bit inverted)
	@echo "top-lockstep fails at $(firstword $(LOCKSTEP_PERIODS)) and $(lastword $(LOCKSTEP_PERIODS)) ns on a one-bit change in the correlation update"
