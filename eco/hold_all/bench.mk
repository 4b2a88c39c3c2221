# Case files of release 1.3, written by the patched copy of the model

HOLD_ALL_CASES := hold_all_traffic hold_all_edges hold_all_lines hold_all_resets queued_delta queued_settings

.PHONY: hold-all-cases hold-all-replay
hold-all-cases: hold-all-src
	cd $(HOLD_ALL_DIR) && python3 -m model.gen_hold_all --out $(CURDIR)/tests/cases $(HOLD_ALL_CASES)

# The committed cases against the patched model, with their hazards
hold-all-replay: hold-all-src
	cd $(HOLD_ALL_DIR) && python3 -m model $(addprefix $(CURDIR)/tests/cases/,$(addsuffix .stim.hex,$(HOLD_ALL_CASES)))
