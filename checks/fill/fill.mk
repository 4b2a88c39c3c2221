# Fill-free bands around every partition outline, on both levels' filled GDS

FILL_CHECK_DIR := $(BUILD)/checks/fill

.PHONY: fill-bands fill-bands-fails
fill-bands: top-gds
	@mkdir -p $(FILL_CHECK_DIR)
	klayout -b -r checks/fill/bands.py -rd level=partition -rd gds=$(BUILD)/partition/final.gds \
	    -rd def=$(BUILD)/partition/final.def 2>&1 | tee $(FILL_CHECK_DIR)/partition.log
	klayout -b -r checks/fill/bands.py -rd level=top -rd gds=$(BUILD)/top/final.gds -rd def=$(BUILD)/top/final.def \
	    -rd partition_def=$(BUILD)/partition/final.def 2>&1 | tee $(FILL_CHECK_DIR)/top.log

# The partition's fill with one Metal3 shape moved into the band, and with no
# fill at all: the check must fail on both
fill-bands-fails: partition-gds
	@mkdir -p $(FILL_CHECK_DIR)
	@for case in moved empty; do \
	    klayout -b -r checks/fill/band_case.py -rd fill=$(BUILD)/partition/fill.gds -rd def=$(BUILD)/partition/final.def \
	        -rd case=$$case -rd out=$(FILL_CHECK_DIR)/$$case.gds > $(FILL_CHECK_DIR)/$$case.log 2>&1 || \
	        { cat $(FILL_CHECK_DIR)/$$case.log; exit 1; }; \
	    if klayout -b -r checks/fill/bands.py -rd level=partition -rd gds=$(FILL_CHECK_DIR)/$$case.gds \
	        -rd def=$(BUILD)/partition/final.def >> $(FILL_CHECK_DIR)/$$case.log 2>&1; then \
	        cat $(FILL_CHECK_DIR)/$$case.log; echo "the band check passed the $$case case"; exit 1; \
	    fi; \
	    grep -E 'FAILED:|no fill found' $(FILL_CHECK_DIR)/$$case.log | head -1; \
	done
