# Timing, power and drop with fill. Sign-off extracts from the DEF, which
# holds no fill, and its extraction ignores a FILLS section, so each level is
# measured on a copy of its DEF in which every metal fill shape is a wire of
# a ground net. Grounded fill bounds floating fill, whose coupling is in
# series.
#
# FILL_RC_KIND=unfilled makes the copies without fill, which must give
# sign-off's own figures, and FILL_RC_KIND=release runs the own checks and
# the timing classes on sign-off's own runs. FILL_RC_VIEWS points the top at
# other partition views than release 1.7's.

FILL_RC_KIND ?= fill
FILL_RC_GDS_partition ?= $(BUILD)/partition/fill.gds
FILL_RC_GDS_top ?= $(BUILD)/top/fill.gds
FILL_RC_VIEWS ?= $(BUILD)/top/abstract
FILL_RC_MARGIN_NS ?= 0.25
FILL_RC_THREADS ?= $(THREADS)

ifneq ($(filter-out fill unfilled release,$(FILL_RC_KIND)),)
$(error FILL_RC_KIND is fill, unfilled or release)
endif

# Each grade writes its copies into a folder of its own, so that both
# grades can run side by side
FILL_RC_COPIES := $(BUILD)/fill_rc$(GRADE_SUFFIX)
fill_rc_copy = $(FILL_RC_COPIES)/$(1).$(FILL_RC_KIND)
fill_rc_fill = $(if $(filter fill,$(FILL_RC_KIND)),--fill $(FILL_RC_GDS_$(1)))
fill_rc_suffix = $(GRADE_SUFFIX)$(if $(filter release,$(1)),,.$(1))
fill_rc_out = $(BUILD)/signoff/$(if $(filter top,$(1)),gangkhar_ec,ec_partition)$(call fill_rc_suffix,$(2))
fill_rc_checks = $(BUILD)/checks$(GRADE_SUFFIX).$(1)
fill_rc_classes = $(BUILD)/timing_classes$(GRADE_SUFFIX).$(1)
FILL_RC_CONFIG := $(BUILD)/signoff_cfg/gangkhar_ec$(GRADE_SUFFIX)_$(FILL_RC_KIND).toml
FILL_RC_GROUPS := slack,power,ir,goals
FILL_RC_TABLE := $(FILL_RC_COPIES)/table$(GRADE_SUFFIX).$(FILL_RC_KIND).md

FILL_RC_LEFS_partition = $(CHECK_PARTITION_LEFS)
FILL_RC_LEFS_top = $(CHECK_LEFS) $(KIT)/sg13g2_sram/lef/$(CHECK_TOP_SRAM).lef \
    $(KIT)/sg13g2_sram/lef/$(CHECK_PARTITION_SRAM).lef $(FILL_RC_VIEWS)/ec_partition.lef

.PHONY: fill-rc-copies fill-rc-copy-partition fill-rc-copy-top fill-rc-partition fill-rc-top fill-rc-traffic fill-rc-checks \
    fill-rc-classes fill-rc fill-rc-fails

# Copies
# $(call fill_rc_write,LEVEL) writes a level's copy, then reads the copy in
# the database and compares its fill wires with the fill file
fill_rc_write = mkdir -p $(call fill_rc_copy,$(1)) && \
    python3 checks/fill_rc/fill_copy.py --def $(BUILD)/$(1)/final.def --gds $(BUILD)/$(1)/final.gds \
        $(call fill_rc_fill,$(1)) --out $(call fill_rc_copy,$(1)) && \
    LEFS="$(FILL_RC_LEFS_$(1))" DEF=$(call fill_rc_copy,$(1))/final.def BOXES=$(call fill_rc_copy,$(1))/readback.txt \
        $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit checks/fill_rc/fill_readback.tcl \
        > $(call fill_rc_copy,$(1))/readback.log 2>&1 && \
    grep '^readback' $(call fill_rc_copy,$(1))/readback.log && \
    python3 checks/fill_rc/fill_copy.py --def $(BUILD)/$(1)/final.def --gds $(BUILD)/$(1)/final.gds \
        $(call fill_rc_fill,$(1)) --out $(call fill_rc_copy,$(1)) --readback $(call fill_rc_copy,$(1))/readback.txt

fill-rc-copies: fill-rc-copy-partition fill-rc-copy-top

fill-rc-copy-partition fill-rc-copy-top: fill-rc-copy-%:
ifeq ($(FILL_RC_KIND),fill)
	@test -s $(FILL_RC_GDS_$*) || { echo "FAIL fill rc: no fill file $(FILL_RC_GDS_$*)"; exit 1; }
endif
	@$(call fill_rc_write,$*)
ifeq ($(FILL_RC_KIND),fill)
	@test -s $(call fill_rc_copy,$*)/readback.txt || { echo "FAIL fill rc: $(FILL_RC_GDS_$*) holds no metal fill"; exit 1; }
endif

# Sign-off's slack, power and drop on the partition's copy
fill-rc-partition:
	@test -f $(call fill_rc_copy,partition)/readback.txt || { echo "no copy in $(call fill_rc_copy,partition)"; exit 1; }
	signoff run signoff/ec_partition$(GRADE_SUFFIX).toml --only placement,$(FILL_RC_GROUPS) -j $(FILL_RC_THREADS) \
	    -D layout=$(call fill_rc_copy,partition)/final --out $(call fill_rc_out,partition,$(FILL_RC_KIND)) || true
	@test -s $(call fill_rc_out,partition,$(FILL_RC_KIND))/report.json

# The top's copy. Each partition copy counts with the power of the partition's
# run on its own copy, so the configuration is the grade's with that figure
# in place of the release run's report. The bench runs too, since the top's
# goals include its figures.
fill-rc-top:
	@test -f $(call fill_rc_copy,top)/readback.txt || { echo "no copy in $(call fill_rc_copy,top)"; exit 1; }
	@mkdir -p $(dir $(FILL_RC_CONFIG))
	@python3 -c 'import json, sys; print("[power]\nmacro_mw.ec_partition = %.6f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(call fill_rc_out,partition,$(FILL_RC_KIND))/report.json > $(FILL_RC_CONFIG:.toml=.partition.toml)
	@sed -e '/^report = /d' -e 's|^include = \[\(.*\)\]$$|include = [\1, "$(FILL_RC_CONFIG:.toml=.partition.toml)"]|' \
	    signoff/gangkhar_ec$(GRADE_SUFFIX).toml > $(FILL_RC_CONFIG)
	@grep -q 'partition.toml"]$$' $(FILL_RC_CONFIG) || { echo "no include line in signoff/gangkhar_ec$(GRADE_SUFFIX).toml"; exit 1; }
	signoff run $(FILL_RC_CONFIG) --only bench,$(FILL_RC_GROUPS) -j $(FILL_RC_THREADS) \
	    -D layout=$(call fill_rc_copy,top)/final -D partition_views=$(FILL_RC_VIEWS) --out $(call fill_rc_out,top,$(FILL_RC_KIND)) || true
	@test -s $(call fill_rc_out,top,$(FILL_RC_KIND))/report.json

# Power on the traffic run, with the traffic goals, as signoff-traffic
# measures it: the limits with traffic as the workload, and the top counting
# each partition at the partition's own traffic run on its copy
FILL_RC_TRAFFIC_CONFIG := $(BUILD)/signoff_cfg/gangkhar_ec$(GRADE_SUFFIX)_traffic_$(FILL_RC_KIND).toml
fill_rc_traffic_out = $(BUILD)/signoff/$(if $(filter top,$(1)),gangkhar_ec,ec_partition)$(GRADE_SUFFIX)_traffic$(if $(filter release,$(2)),,.$(2))

fill-rc-traffic:
	@test -f $(call fill_rc_copy,partition)/readback.txt || { echo "no copy in $(call fill_rc_copy,partition)"; exit 1; }
	@test -f $(call fill_rc_copy,top)/readback.txt || { echo "no copy in $(call fill_rc_copy,top)"; exit 1; }
	@mkdir -p $(BUILD)/signoff_cfg
	@sed -e 's/^workload = .*/workload = "test=traffic"/' signoff/ec_partition$(GRADE_SUFFIX).limits.toml \
	    > $(call TRAFFIC_LIMITS,ec_partition,$(GRADE_SUFFIX))
	@sed -e 's/^workload = .*/workload = "test=traffic"/' signoff/gangkhar_ec$(GRADE_SUFFIX).limits.toml \
	    > $(call TRAFFIC_LIMITS,gangkhar_ec,$(GRADE_SUFFIX))
	signoff run signoff/ec_partition$(GRADE_SUFFIX)_traffic.toml --only placement,power,goals -j $(FILL_RC_THREADS) \
	    -D layout=$(call fill_rc_copy,partition)/final --out $(call fill_rc_traffic_out,partition,$(FILL_RC_KIND)) || true
	@python3 -c 'import json, sys; print("[power]\nmacro_mw.ec_partition = %.6f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(call fill_rc_traffic_out,partition,$(FILL_RC_KIND))/report.json > $(FILL_RC_TRAFFIC_CONFIG:.toml=.partition.toml)
	@sed -e 's|"build/signoff_cfg/gangkhar_ec$(GRADE_SUFFIX)_traffic.partition.toml"|"$(FILL_RC_TRAFFIC_CONFIG:.toml=.partition.toml)"|' \
	    signoff/gangkhar_ec$(GRADE_SUFFIX)_traffic.toml > $(FILL_RC_TRAFFIC_CONFIG)
	@grep -q '$(FILL_RC_TRAFFIC_CONFIG:.toml=.partition.toml)' $(FILL_RC_TRAFFIC_CONFIG) || \
	    { echo "no partition power file in signoff/gangkhar_ec$(GRADE_SUFFIX)_traffic.toml"; exit 1; }
	signoff run $(FILL_RC_TRAFFIC_CONFIG) --only bench,power,goals -j $(FILL_RC_THREADS) \
	    -D layout=$(call fill_rc_copy,top)/final -D partition_views=$(FILL_RC_VIEWS) --out $(call fill_rc_traffic_out,top,$(FILL_RC_KIND)) || true
	@test -s $(call fill_rc_traffic_out,partition,$(FILL_RC_KIND))/report.json
	@test -s $(call fill_rc_traffic_out,top,$(FILL_RC_KIND))/report.json

# The project's own checks on those runs: flat timing and the drop of both
# levels added up
fill-rc-checks:
	@mkdir -p $(call fill_rc_checks,$(FILL_RC_KIND))
	@: > $(call fill_rc_checks,$(FILL_RC_KIND))/results.txt
	@for item in checks-flat-timing checks-ir; do \
	    if $(MAKE) --no-print-directory CHECKS_BUILD=$(call fill_rc_checks,$(FILL_RC_KIND)) CHECK_STAGE=final \
	        CHECK_SIGNOFF_ec_partition=$(call fill_rc_out,partition,$(FILL_RC_KIND)) \
	        CHECK_SIGNOFF_gangkhar_ec=$(call fill_rc_out,top,$(FILL_RC_KIND)) \
	        $$item > $(call fill_rc_checks,$(FILL_RC_KIND))/$$item.log 2>&1; then result=passed; else result=failed; fi; \
	    grep -v '^make' $(call fill_rc_checks,$(FILL_RC_KIND))/$$item.log || true; \
	    echo "$$item $$result" >> $(call fill_rc_checks,$(FILL_RC_KIND))/results.txt; \
	done
	@cat $(call fill_rc_checks,$(FILL_RC_KIND))/results.txt

# Slack by path class on the same parasitics
fill-rc-classes:
	$(MAKE) --no-print-directory timing-classes TIMING_CLASSES_DIR=$(call fill_rc_classes,$(FILL_RC_KIND)) \
	    TIMING_CLASSES_SIGNOFF_partition=$(call fill_rc_out,partition,$(FILL_RC_KIND)) \
	    TIMING_CLASSES_SIGNOFF_top=$(call fill_rc_out,top,$(FILL_RC_KIND))

# $(call fill_rc_judge,KIND,AFTER_PARTITION,AFTER_TOP,TABLE) compares a kind's
# runs with the release's and holds them to the targets
fill_rc_judge = python3 checks/fill_rc/fill_rc.py --kind $(1) --period $(CORE_PERIOD_NS) --margin $(FILL_RC_MARGIN_NS) \
    --before $(call fill_rc_out,partition,release) $(call fill_rc_out,top,release) --after $(2) $(3) \
    --checks $(call fill_rc_checks,release) $(call fill_rc_checks,$(1)) \
    --classes $(call fill_rc_classes,release) $(call fill_rc_classes,$(1)) \
    --traffic $(call fill_rc_traffic_out,partition,unfilled) $(call fill_rc_traffic_out,top,unfilled) \
        $(call fill_rc_traffic_out,partition,$(1)) $(call fill_rc_traffic_out,top,$(1)) \
    --rules $(TIMING_CLASSES_RULES) --out $(4)

# Every step on the copies, then the judgement. The release's own checks and
# classes run once, when their folders are missing. The traffic runs of the
# release stand in build/signoff only after a whole make signoff, so the
# unfilled copies' traffic runs give the figures before fill.
fill-rc:
	@[ "$(FILL_RC_KIND)" != release ] || { echo "FILL_RC_KIND=release has no copies to judge"; exit 1; }
	@mkdir -p $(FILL_RC_COPIES)
	@for step in fill-rc-copies fill-rc-partition fill-rc-top fill-rc-traffic fill-rc-checks fill-rc-classes; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "FAIL fill rc: $$step"; exit 1; }; \
	    echo "$$step $(FILL_RC_KIND) $$(( $$(date +%s) - start )) s" >> $(FILL_RC_COPIES)/times$(GRADE_SUFFIX).txt; \
	done
	@[ -s $(call fill_rc_checks,release)/results.txt ] || $(MAKE) --no-print-directory FILL_RC_KIND=release fill-rc-checks
	@[ -s $(call fill_rc_classes,release)/classes.md ] || $(MAKE) --no-print-directory FILL_RC_KIND=release fill-rc-classes
	@[ -s $(call fill_rc_traffic_out,top,unfilled)/report.json ] || \
	    { $(MAKE) --no-print-directory FILL_RC_KIND=unfilled fill-rc-copies && $(MAKE) --no-print-directory FILL_RC_KIND=unfilled fill-rc-traffic; }
	@$(call fill_rc_judge,$(FILL_RC_KIND),$(call fill_rc_out,partition,$(FILL_RC_KIND)),$(call fill_rc_out,top,$(FILL_RC_KIND)),$(FILL_RC_TABLE))

# The partition's filled run with its func setup slack at the slow corner
# set 1 ps under the margin, where the judgement must fail
FILL_RC_BAD := $(FILL_RC_COPIES)/bad$(GRADE_SUFFIX)

fill-rc-fails:
	@rm -rf $(FILL_RC_BAD) && mkdir -p $(FILL_RC_BAD)/partition
	@ln -s $(abspath $(call fill_rc_out,partition,fill))/parasitics $(FILL_RC_BAD)/partition/parasitics
	@python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); \
	    run["figures"]["setup_slack_func_slow_1p08V_125C_ns"] = float(sys.argv[2]) - 0.001; \
	    json.dump(run, open(sys.argv[3], "w"))' \
	    $(call fill_rc_out,partition,fill)/report.json $(FILL_RC_MARGIN_NS) $(FILL_RC_BAD)/partition/report.json
	@if $(call fill_rc_judge,fill,$(FILL_RC_BAD)/partition,$(call fill_rc_out,top,fill),$(FILL_RC_BAD)/table.md) \
	    > $(FILL_RC_BAD)/result.txt; then \
	    tail -3 $(FILL_RC_BAD)/result.txt; echo "fill rc passed a partition 1 ps under its margin"; exit 1; \
	fi
	@grep -E '^FAIL fill rc: partition setup func slow' $(FILL_RC_BAD)/result.txt
