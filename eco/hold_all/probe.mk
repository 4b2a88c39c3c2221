# Case files of release 1.3 that put a window of partition 3 at its urgent edge

.PHONY: hold-all-probe-cases
hold-all-probe-cases: hold-all-src
	cd $(HOLD_ALL_DIR) && PYTHONPATH=. python3 $(CURDIR)/eco/hold_all/gen_urgent_window.py --out $(CURDIR)/tests/cases
