# The solver's error queue across a core reset: on the RTL at the grade's
# period, on copies whose queue keeps its read pointer through reset, and on
# a copy of the case in which the pointers end at entry 0

QUEUE_RESET_BENCH := tb/gangkhar_ec_queue_reset_tb.sv
QUEUE_RESET_TOP := gangkhar_ec_queue_reset_tb
QUEUE_RESET_RUNS := core_reset both_resets
QUEUE_RESET_DIR = $(BUILD)/queue_reset_$(BENCH_PERIOD_NS)

.PHONY: queue-reset queue-reset-fails

queue-reset:
	@rm -rf $(QUEUE_RESET_DIR) && mkdir -p $(QUEUE_RESET_DIR)
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) $(QUEUE_RESET_BENCH) > $(QUEUE_RESET_DIR)/files.f
	@for run in $(QUEUE_RESET_RUNS); do \
	    $(call SIM_RUN,$(QUEUE_RESET_DIR)/files.f,$(QUEUE_RESET_TOP),$(SEED),+test=$$run $(PERIOD_PLUSARG)) \
	        > $(QUEUE_RESET_DIR)/$$run.log 2>&1 || { tail -5 $(QUEUE_RESET_DIR)/$$run.log; exit 1; }; \
	    { tail -1 $(QUEUE_RESET_DIR)/$$run.log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(QUEUE_RESET_DIR)/$$run.log; } || \
	        { tail -5 $(QUEUE_RESET_DIR)/$$run.log; exit 1; }; \
	    grep '^replay after' $(QUEUE_RESET_DIR)/$$run.log | sed "s/^/$$run at $(BENCH_PERIOD_NS) ns: /"; \
	done

# The queue with its read pointer left out of the reset (rtl/ec_error_queue.sv
# with 'read_pointer <= 2'd0;' made an empty statement), in two copies. In the
# first the pointer is unknown from power-up in the simulator's four states,
# and the replay after power-up must already stop on a wrong cancelled
# sample. The second also starts the pointer at 0, as a simulator that starts
# every register from zeros does: the replay after power-up passes, and the
# replay after the reset must stop on a wrong cancelled sample. Every run, at
# 7.5 and 6.666 ns.
QUEUE_RESET_FAILS_DIR := $(BUILD)/queue_reset_fails
QUEUE_RESET_UNIT := rtl/ec_error_queue.sv
QUEUE_RESET_STATEMENT := read_pointer <= 2'd0;
queue_reset_replay = $(if $(filter unknown,$(1)),power-up,$(if $(filter core_reset,$(2)),core_rst_n,both resets))
queue_reset_expected = replay after $(call queue_reset_replay,$(1),$(2)): can [0-9]+: line

# Then the RTL as it is, on the case with the received sample of line 5 in
# its first pair (edge 929) moved back to its nominal edge (936). Four
# messages wait, the cans stay the same, and every run must stop on the
# bench's check that the last two messages open queue entry 1.
QUEUE_RESET_FIRST_WAIT := 000003A10205
QUEUE_RESET_FIRST_NOMINAL := 000003A80205
QUEUE_RESET_FOUR_EXPECTED := replay after power-up: the last two error messages open queue entries 0 and 0, the case needs 1 twice

queue-reset-fails:
	@rm -rf $(QUEUE_RESET_FAILS_DIR)
	@for start in unknown zero; do \
	    mkdir -p $(QUEUE_RESET_FAILS_DIR)/$$start/rtl && cp $(TOP_RTL) $(QUEUE_RESET_FAILS_DIR)/$$start/rtl/ || exit 1; \
	    [ "$$(grep -c "^      $(QUEUE_RESET_STATEMENT)$$" $(QUEUE_RESET_UNIT))" = 1 ] || \
	        { echo "the reset of read_pointer was not found once in $(QUEUE_RESET_UNIT)"; exit 1; }; \
	    sed "s/^      $(QUEUE_RESET_STATEMENT)$$/      ;/" $(QUEUE_RESET_UNIT) > $(QUEUE_RESET_FAILS_DIR)/$$start/$(QUEUE_RESET_UNIT); \
	    if [ $$start = zero ]; then \
	        sed -i 's/^  logic \[1:0\] read_pointer;$$/&\n  initial read_pointer = 2'"'"'d0;/' $(QUEUE_RESET_FAILS_DIR)/$$start/$(QUEUE_RESET_UNIT); \
	    fi; \
	    { diff $(QUEUE_RESET_UNIT) $(QUEUE_RESET_FAILS_DIR)/$$start/$(QUEUE_RESET_UNIT) || true; } | grep '^[<>]' | sed "s/^/$$start start: /"; \
	    [ "$$(diff $(QUEUE_RESET_UNIT) $(QUEUE_RESET_FAILS_DIR)/$$start/$(QUEUE_RESET_UNIT) | grep -c '^>')" = $$([ $$start = zero ] && echo 2 || echo 1) ] || \
	        { echo "the $$start copy of $(QUEUE_RESET_UNIT) is not the one intended"; exit 1; }; \
	    printf '%s\n' $(addprefix $(QUEUE_RESET_FAILS_DIR)/$$start/,$(TOP_RTL)) $(SIM_MODELS) $(QUEUE_RESET_BENCH) \
	        > $(QUEUE_RESET_FAILS_DIR)/$$start/files.f; \
	done
	@for period in 7.5 6.666; do \
	    $(foreach start,unknown zero,$(foreach run,$(QUEUE_RESET_RUNS),\
	        $(call grade_fails,$(QUEUE_RESET_FAILS_DIR)/$(start)/files.f,$(QUEUE_RESET_TOP),$(run),+period_ns=$$period,\
	            $(QUEUE_RESET_FAILS_DIR)/$(start)/$(run).$$period.log,$(call queue_reset_expected,$(start),$(run)));)) \
	done
	@echo "every run of the queue reset bench fails at 7.5 and 6.666 ns on a queue whose read pointer is not reset"
	@mkdir -p $(QUEUE_RESET_FAILS_DIR)/four/cases/fast
	@for folder in tests/cases tests/cases/fast; do \
	    out=$(QUEUE_RESET_FAILS_DIR)/four/cases$${folder#tests/cases}; \
	    cp $$folder/queue_reset.exp.hex $$out/ && \
	    sed 's/^$(QUEUE_RESET_FIRST_WAIT)/$(QUEUE_RESET_FIRST_NOMINAL)/' $$folder/queue_reset.stim.hex > $$out/queue_reset.stim.hex || exit 1; \
	    [ "$$(diff $$folder/queue_reset.stim.hex $$out/queue_reset.stim.hex | grep -c '^>')" = 1 ] || \
	        { echo "the first waiting sample was not found once in $$folder/queue_reset.stim.hex"; exit 1; }; \
	done
	@printf '%s\n' $(TOP_RTL) $(SIM_MODELS) $(QUEUE_RESET_BENCH) > $(QUEUE_RESET_FAILS_DIR)/four/files.f
	@for period in 7.5 6.666; do \
	    cases=$(QUEUE_RESET_FAILS_DIR)/four/cases; [ $$period = 7.5 ] || cases=$$cases/fast; \
	    $(foreach run,$(QUEUE_RESET_RUNS),\
	        $(call grade_fails,$(QUEUE_RESET_FAILS_DIR)/four/files.f,$(QUEUE_RESET_TOP),$(run),+period_ns=$$period +cases=$$cases,\
	            $(QUEUE_RESET_FAILS_DIR)/four/$(run).$$period.log,$(QUEUE_RESET_FOUR_EXPECTED));) \
	done
	@echo "every run of the queue reset bench fails its entry check at 7.5 and 6.666 ns on a case in which four messages wait"
