# Register port reset while a RAM_DATA0 fetch waits behind a burst of error
# messages: on the RTL at the grade's period, and on release 1.8's units

REGPORT_RESET_BENCH := tb/gangkhar_ec_regport_reset_tb.sv
REGPORT_RESET_TOP := gangkhar_ec_regport_reset_tb
REGPORT_RESET_RUNS := fetch_write fetch_id fetch_repeat
REGPORT_RESET_DIR = $(BUILD)/regport_reset_$(BENCH_PERIOD_NS)

.PHONY: regport-reset regport-reset-fails

regport-reset:
	@rm -rf $(REGPORT_RESET_DIR) && mkdir -p $(REGPORT_RESET_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) $(REGPORT_RESET_BENCH) > $(REGPORT_RESET_DIR)/files.f
	@for run in $(REGPORT_RESET_RUNS); do \
	    begin=$$(date +%s%N); \
	    $(call SIM_RUN,$(REGPORT_RESET_DIR)/files.f,$(REGPORT_RESET_TOP),$(SEED),+test=$$run $(PERIOD_PLUSARG)) \
	        > $(REGPORT_RESET_DIR)/$$run.log 2>&1 || { tail -5 $(REGPORT_RESET_DIR)/$$run.log; exit 1; }; \
	    { tail -1 $(REGPORT_RESET_DIR)/$$run.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(REGPORT_RESET_DIR)/$$run.log; } || \
	        { tail -5 $(REGPORT_RESET_DIR)/$$run.log; exit 1; }; \
	    echo "$$run at $(BENCH_PERIOD_NS) ns: BENCH PASS in $$(( ($$(date +%s%N) - begin) / 1000000 )) ms"; \
	done

# Release 1.8's core side, register file, solver and top, which acknowledge
# the first access after the port reset with the cut fetch's word and never
# perform it. Every run must stop on its own check at both periods, with all
# four reset lengths together and with each one alone.
REGPORT_RESET_RELEASE := 0527a99
REGPORT_RESET_OLD_UNITS := rtl/ec_reg_core.sv rtl/ec_regfile.sv rtl/ec_solver.sv rtl/gangkhar_ec.sv
REGPORT_RESET_LENGTHS := 160 200 240 280
REGPORT_RESET_FAILS_DIR := $(BUILD)/regport_reset_fails
regport_reset_what = after a $$length_pattern ns reg_rst_n during a fetch
regport_reset_expected = $(strip \
    $(if $(filter fetch_write,$(1)),BOUND_FIXED write $(regport_reset_what): register 02 reads 8510$(comma) expected bc67) \
    $(if $(filter fetch_id,$(1)),first access $(regport_reset_what): ID reads [0-9a-f]{4}$(comma) expected ec04) \
    $(if $(filter fetch_repeat,$(1)),repeated RAM read $(regport_reset_what): correlation RAM word 52 \(line 26\) reads))

regport-reset-fails:
	@git rev-parse --git-dir > /dev/null 2>&1 || { echo "regport-reset-fails needs the git history of this checkout"; exit 1; }
	@git cat-file -e $(REGPORT_RESET_RELEASE)^{commit} 2> /dev/null || \
	    { echo "release 1.8 ($(REGPORT_RESET_RELEASE)) is not in this checkout's history"; exit 1; }
	@rm -rf $(REGPORT_RESET_FAILS_DIR) && mkdir -p $(REGPORT_RESET_FAILS_DIR)/rtl
	@cp $(TOP_RTL) $(REGPORT_RESET_FAILS_DIR)/rtl/
	@for unit in $(REGPORT_RESET_OLD_UNITS); do \
	    git show $(REGPORT_RESET_RELEASE):$$unit > $(REGPORT_RESET_FAILS_DIR)/$$unit || \
	        { echo "$$unit is missing from release 1.8"; exit 1; }; \
	done
	@! grep -q access_cancel $(addprefix $(REGPORT_RESET_FAILS_DIR)/,$(REGPORT_RESET_OLD_UNITS)) || \
	    { echo "the copy of release 1.8 already cancels a waiting access"; exit 1; }
	@printf '%s\n' $(addprefix $(REGPORT_RESET_FAILS_DIR)/,$(TOP_RTL)) $(SIM_MODELS) $(REGPORT_RESET_BENCH) \
	    > $(REGPORT_RESET_FAILS_DIR)/files.f
	@for period in 7.5 6.666; do \
	    for length in all $(REGPORT_RESET_LENGTHS); do \
	        only=$$([ $$length = all ] || echo +reset_ns=$$length); \
	        length_pattern=$$([ $$length = all ] && echo '[0-9]+' || echo $$length); \
	        $(foreach run,$(REGPORT_RESET_RUNS),\
	            $(call grade_fails,$(REGPORT_RESET_FAILS_DIR)/files.f,$(REGPORT_RESET_TOP),$(run),$$only +period_ns=$$period,\
	                $(REGPORT_RESET_FAILS_DIR)/$(run).$$length.$$period.log,$(call regport_reset_expected,$(run)));) \
	    done; \
	done
	@echo "every run of the register port reset bench fails on release 1.8 at 7.5 and 6.666 ns, for every reset length"
