# The virus as the worst case: power of every main-bench run on the final
# layouts of both levels, against the virus over its steady window. With
# GRADE=fast the runs take the fast grade's period, windows and configurations,
# and write folders of their own.

COMPARE_DIR := $(BUILD)/power_compare$(GRADE_SUFFIX)
COMPARE_CONFIGS := $(BUILD)/signoff_cfg/compare$(GRADE_SUFFIX)
COMPARE_OUT := $(BUILD)/signoff/compare$(GRADE_SUFFIX)
COMPARE_SPANS := $(COMPARE_DIR)/spans.tsv
COMPARE_SCRIPT := python3 flow/power_compare.py --grade $(GRADE)
COMPARE_JOBS := 3

# The top's bench runs hold the partition's, so the partition is measured on
# every one of them and its figure counts at the top
COMPARE_RUNS := $(patsubst +test=%,%,$(call json_list,$(TOP_DESIGN),bench plusargs))
COMPARE_PARTITION_TARGETS := $(addprefix power-compare-ec_partition-,$(COMPARE_RUNS) virus_idle)
COMPARE_TOP_TARGETS := $(addprefix power-compare-gangkhar_ec-,$(COMPARE_RUNS) virus_idle)

# Longest stretch of sample flow of each run, from the simulator on the RTL.
# It runs again only when the bench, its cases or the RTL change.
COMPARE_SPAN_INPUTS = $(TOP_DESIGN) $(TOP_RTL) $(BENCH_FILES) tb/gangkhar_ec_span_tb.sv \
                      $(shell find tests/cases -type f) flow/power_compare.py tools/tools.mk

compare_spans = rm -rf $(COMPARE_DIR)/sim && mkdir -p $(COMPARE_DIR)/sim && \
    printf '%s\n' $(TOP_RTL) $(BENCH_FILES) $(SIM_MODELS) tb/gangkhar_ec_span_tb.sv > $(COMPARE_DIR)/sim/files.f && \
    for run in $(COMPARE_RUNS); do \
        $(call SIM_RUN,$(COMPARE_DIR)/sim/files.f,gangkhar_ec_span_tb,$(SEED),+test=$$run +period_ns=$(CORE_PERIOD_NS)) > $(COMPARE_DIR)/sim/$$run.log 2>&1 \
            || { tail -20 $(COMPARE_DIR)/sim/$$run.log; exit 1; }; \
    done && \
    $(COMPARE_SCRIPT) spans $(COMPARE_DIR)/sim $(COMPARE_RUNS) > $(COMPARE_SPANS)

.PHONY: power-spans power-compare power-compare-fails $(COMPARE_PARTITION_TARGETS) $(COMPARE_TOP_TARGETS)
power-spans:
	$(call once,power-spans$(GRADE_SUFFIX),$(COMPARE_SPAN_INPUTS),$(COMPARE_SPANS),$(compare_spans))
	@column -t $(COMPARE_SPANS)

# One sign-off power run per level and bench run. A run that fails leaves no
# report, and the table reports it.
$(COMPARE_PARTITION_TARGETS): power-compare-ec_partition-%:
	@mkdir -p $(COMPARE_DIR)/logs
	@rm -rf $(COMPARE_OUT)/ec_partition_$*
	$(COMPARE_SCRIPT) config ec_partition $* --spans $(COMPARE_SPANS) --out $(COMPARE_CONFIGS)
	signoff run $(COMPARE_CONFIGS)/ec_partition_$*.toml --only power --out $(COMPARE_OUT)/ec_partition_$* \
	    > $(COMPARE_DIR)/logs/ec_partition_$*.log 2>&1 || true
	@echo "ec_partition $*: $$(tail -1 $(COMPARE_DIR)/logs/ec_partition_$*.log)"

$(COMPARE_TOP_TARGETS): power-compare-gangkhar_ec-%: power-compare-ec_partition-%
	@mkdir -p $(COMPARE_DIR)/logs
	@rm -rf $(COMPARE_OUT)/gangkhar_ec_$*
	$(COMPARE_SCRIPT) config gangkhar_ec $* --spans $(COMPARE_SPANS) --out $(COMPARE_CONFIGS) \
	    --partition-report $(COMPARE_OUT)/ec_partition_$*/report.json
	signoff run $(COMPARE_CONFIGS)/gangkhar_ec_$*.toml --only power --out $(COMPARE_OUT)/gangkhar_ec_$* \
	    > $(COMPARE_DIR)/logs/gangkhar_ec_$*.log 2>&1 || true
	@echo "gangkhar_ec $*: $$(tail -1 $(COMPARE_DIR)/logs/gangkhar_ec_$*.log)"

# Both levels on every run, the partition's runs first, three sign-off runs
# at a time
power-compare: power-spans
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(COMPARE_JOBS) $(filter-out %-virus_idle,$(COMPARE_PARTITION_TARGETS) $(COMPARE_TOP_TARGETS)) \
	    || status=1; \
	$(COMPARE_SCRIPT) table --spans $(COMPARE_SPANS) --out $(COMPARE_OUT) | tee $(COMPARE_DIR)/table.txt || status=1; \
	exit $$status

# The virus over an idle stretch just before its replay, against the runs of
# the last power-compare: every run must beat it
power-compare-fails: power-spans
	@$(MAKE) --no-print-directory -j2 power-compare-gangkhar_ec-virus_idle
	@if $(COMPARE_SCRIPT) table --idle --spans $(COMPARE_SPANS) --out $(COMPARE_OUT) > $(COMPARE_DIR)/idle_table.txt; then \
	    cat $(COMPARE_DIR)/idle_table.txt; echo "the comparison passed a virus measured over an idle stretch"; exit 1; \
	fi
	@cat $(COMPARE_DIR)/idle_table.txt
	@if grep -q 'FAILED' $(COMPARE_DIR)/idle_table.txt; then echo "a run has no figures, so the demonstration shows nothing"; exit 1; fi
	@grep -q 'BEATS the virus' $(COMPARE_DIR)/idle_table.txt
	@echo "power-compare fails on a virus measured over an idle stretch"
