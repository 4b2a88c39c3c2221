# Fill of each level's GDS, made again on every build from the committed
# script and settings. The stream goes to unfilled.gds, and the fill writes
# fill.gds and the filled final.gds beside it.

FILL_INPUTS := flow/fill/fill.py flow/fill/settings.toml
FILL_THREADS ?= 4

# $(call fill_level,LEVEL,DIR)
fill_level = rm -f $(2)/final.gds $(2)/fill.gds && \
    { klayout -b -r flow/fill/fill.py -rd level=$(1) -rd stream=$(2)/unfilled.gds -rd def=$(2)/final.def \
        -rd out=$(2)/final.gds -rd fill_out=$(2)/fill.gds -rd threads=$(FILL_THREADS) > $(2)/fill.log 2>&1 || \
      { tail -20 $(2)/fill.log; rm -f $(2)/final.gds $(2)/fill.gds; exit 1; }; } && \
    grep '^fill:' $(2)/fill.log
