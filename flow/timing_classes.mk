# Slack by path class of the partition, the top and the flat strip at the
# grade's core period, on routed layouts

# Layouts of any build folder, with the parasitics that sign-off extracted in
# its runs of both levels, or else those of the layout flow
# (TIMING_CLASSES_PARASITICS=layout). The same sign-off runs give the figures
# that the sessions are compared with.
TIMING_CLASSES_BUILD ?= $(BUILD)
TIMING_CLASSES_PARASITICS ?= signoff
TIMING_CLASSES_SIGNOFF_partition ?= $(TIMING_CLASSES_BUILD)/signoff/ec_partition$(GRADE_SUFFIX)
TIMING_CLASSES_SIGNOFF_top ?= $(TIMING_CLASSES_BUILD)/signoff/gangkhar_ec$(GRADE_SUFFIX)
TIMING_CLASSES_DIR ?= $(BUILD)/timing_classes$(GRADE_SUFFIX)
TIMING_CLASSES_RULES := flow/timing_classes.rules
TIMING_CLASSES_LEVELS := partition top flat
TIMING_CLASSES_SESSIONS := func:slow capture:slow shift:slow func:fast capture:fast shift:fast

ifeq ($(TIMING_CLASSES_PARASITICS),signoff)
timing_classes_spef = $(TIMING_CLASSES_SIGNOFF_$(1))/parasitics/$(CHECK_CORNER_$(2)).spef
else ifeq ($(TIMING_CLASSES_PARASITICS),layout)
timing_classes_spef = $(TIMING_CLASSES_BUILD)/$(1)/parasitics/final_$(2).spef
else
$(error TIMING_CLASSES_PARASITICS is signoff or layout)
endif

# The top is timed with the partition's timing views, as sign-off times it,
# and the flat strip with the partition's netlist in all four places.
timing_classes_netlist = $(TIMING_CLASSES_BUILD)/$(if $(filter partition,$(1)),partition,top)/final.v
timing_classes_liberty = $(call check_liberty,$(2)) \
    $(if $(filter top,$(1)),$(TIMING_CLASSES_BUILD)/top/abstract/ec_partition_$(2).lib)
timing_classes_sdc = constraints/$(if $(filter partition,$(1)),ec_partition,gangkhar_ec)_$(2).sdc

# $(call timing_classes_session,LEVEL,MODE,CORNER)
timing_classes_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) PATHS=$(TIMING_CLASSES_DIR)/$(1)_$(2)_$(3).tsv \
    LIBERTY="$(call timing_classes_liberty,$(1),$(3))" \
    NETLIST=$(call timing_classes_netlist,$(1)) PARTITION_NETLIST=$(call timing_classes_netlist,partition) \
    SPEF=$(call timing_classes_spef,$(if $(filter partition,$(1)),partition,top),$(3)) \
    PARTITION_SPEF=$(call timing_classes_spef,partition,$(3)) SDC=$(call timing_classes_sdc,$(1),$(2)) \
    $(CHECK_TIMEOUT) $(PNR) flow/timing_classes.tcl > $(TIMING_CLASSES_DIR)/$(1)_$(2)_$(3).log 2>&1

TIMING_CLASSES_PATHS := $(foreach level,$(TIMING_CLASSES_LEVELS),$(foreach session,$(TIMING_CLASSES_SESSIONS),\
    $(TIMING_CLASSES_DIR)/$(level)_$(subst :,_,$(session)).tsv))

.PHONY: timing-classes timing-classes-sessions timing-classes-fails

timing-classes-sessions:
	@mkdir -p $(TIMING_CLASSES_DIR)
	@echo "core period $(CORE_PERIOD_NS) ns, layouts in $(TIMING_CLASSES_BUILD), parasitics from $(TIMING_CLASSES_PARASITICS)"
	@failed=0; \
	$(foreach level,$(TIMING_CLASSES_LEVELS),$(foreach session,$(TIMING_CLASSES_SESSIONS),\
	    { $(call timing_classes_session,$(level),$(word 1,$(subst :, ,$(session))),$(word 2,$(subst :, ,$(session)))) || failed=1; }; \
	    grep -E '^(timing classes|FAIL)' $(TIMING_CLASSES_DIR)/$(level)_$(subst :,_,$(session)).log || \
	        { echo "FAIL timing classes $(level) $(session): no result"; failed=1; };)) \
	exit $$failed

timing-classes: timing-classes-sessions
	python3 flow/timing_classes.py $(TIMING_CLASSES_PATHS) --rules $(TIMING_CLASSES_RULES) \
	    --signoff partition=$(TIMING_CLASSES_SIGNOFF_partition) --signoff top=$(TIMING_CLASSES_SIGNOFF_top) \
	    --out $(TIMING_CLASSES_DIR)/classes.md

# The partition's paths with the bank read rule left out, where every bank
# read register must be reported as matching no class
timing-classes-fails:
	@mkdir -p $(TIMING_CLASSES_DIR)/fails
	@$(call timing_classes_session,partition,func,slow) || { tail -5 $(TIMING_CLASSES_DIR)/partition_func_slow.log; exit 1; }
	@grep -v '^partition  bank read ' $(TIMING_CLASSES_RULES) > $(TIMING_CLASSES_DIR)/fails/no_bank_read.rules
	@if python3 flow/timing_classes.py $(TIMING_CLASSES_DIR)/partition_func_slow.tsv \
	    --rules $(TIMING_CLASSES_DIR)/fails/no_bank_read.rules > $(TIMING_CLASSES_DIR)/fails/no_bank_read.txt; then \
	    echo "timing classes passed without the bank read rule"; exit 1; \
	fi
	@grep -E '^FAIL timing classes: partition: .*(coef_read|read_word).* matches no class' $(TIMING_CLASSES_DIR)/fails/no_bank_read.txt
