# Release 1.1: the adaptation hold, made as a functional ECO on the release 1.0
# top. rtl/ and tb/ stay as released; the change is a patch on a copy of each.

ECO_DIR := $(BUILD)/eco
ECO_RTL_FILES := $(call json_list,designs/gangkhar_ec_eco.json,files)
ECO_BENCH_FILES := $(call json_list,designs/gangkhar_ec_eco.json,bench files)

# $(call eco_copy,SOURCE_DIR,PATCH) copies a source folder under $(ECO_DIR)
# and applies the patch to the copy
eco_copy = rm -rf $(ECO_DIR)/$(1) && mkdir -p $(ECO_DIR) && cp -r $(1) $(ECO_DIR)/$(1) && \
    patch -s -d $(ECO_DIR) -p1 < $(2)

.PHONY: eco-rtl eco-tb
eco-rtl:
	$(call once,eco-rtl,$(wildcard rtl/*.sv) eco/rtl.patch,$(ECO_DIR)/rtl/gangkhar_ec.sv,$(call eco_copy,rtl,eco/rtl.patch))

eco-tb:
	$(call once,eco-tb,$(wildcard tb/*.sv) eco/tb.patch,$(ECO_DIR)/tb/gangkhar_ec_tb.sv,$(call eco_copy,tb,eco/tb.patch))

# The new RTL synthesized whole. It is not laid out: it is the reference that
# the ECO netlist is proven against, and it names the new registers.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: synth-eco
synth-eco: eco-rtl
	$(call once,synth-eco,designs/gangkhar_ec_eco.json $(ECO_RTL_FILES) constraints/gangkhar_ec.sdc constraints/gangkhar_ec_flow.sdc $(SYNTH_INPUTS),$(ECO_SYNTH_DIR)/netlist.v,$(call synthesize,gangkhar_ec,$(ECO_SYNTH_DIR),constraints/gangkhar_ec_flow.sdc,$(ECO_RTL_FILES)))

# The patch logic, synthesized alone
ECO_PATCH_DIR := $(ECO_DIR)/patch

.PHONY: synth-eco-patch
synth-eco-patch:
	$(call once,synth-eco-patch,eco/hold_patch.sv eco/hold_patch.sdc $(SYNTH_INPUTS),$(ECO_PATCH_DIR)/netlist.v,$(call synthesize,ec_hold_patch,$(ECO_PATCH_DIR),eco/hold_patch.sdc,eco/hold_patch.sv))

# Layout ECO on the routed release top. Its stages go to their own folder and
# read the release's database, abstracts and settings.
ECO_TOP_DIR := $(ECO_DIR)/top
ECO_ENV = TOP_BUILD_DIR=$(abspath $(ECO_TOP_DIR)) $(TOP_ENV)

.PHONY: eco-edit
eco-edit: top-final synth-eco synth-eco-patch
	$(call once,eco-edit,$(TOP_DIR)/final.odb $(ECO_SYNTH_DIR)/netlist.v $(ECO_PATCH_DIR)/netlist.v eco/patch_cells.py eco/hold_edit.tcl flow/common/routed.tcl $(TOP_COMMON),$(ECO_TOP_DIR)/1_edit.odb,\
	mkdir -p $(ECO_TOP_DIR) && python3 eco/patch_cells.py $(ECO_PATCH_DIR)/netlist.v $(ECO_SYNTH_DIR)/netlist.v > $(ECO_TOP_DIR)/patch_cells.tcl && \
	{ $(ECO_ENV) RELEASE_DB=$(abspath $(TOP_DIR))/final.odb PATCH_CELLS=$(abspath $(ECO_TOP_DIR))/patch_cells.tcl \
	    taskset -c $(TOP_ROUTE_CPUS) $(PNR) eco/hold_edit.tcl > $(ECO_TOP_DIR)/1_edit.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/1_edit.log; exit 1; }; })

# $(call eco_parasitics,STAGE) extracts a routed ECO stage at every corner
eco_parasitics = { STAGE=$(1) TOP_BUILD_DIR=$(abspath $(ECO_TOP_DIR)) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/top/parasitics.tcl \
    > $(ECO_TOP_DIR)/$(1)_parasitics.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/$(1)_parasitics.log; exit 1; }; }
ECO_PATCH_TCL := $(ECO_TOP_DIR)/patch_cells.tcl

.PHONY: eco-edit-parasitics eco-repair eco-final eco-final-parasitics eco-gds eco-timing eco-picture
eco-edit-parasitics: eco-edit
	$(call once,eco-edit-parasitics,$(ECO_TOP_DIR)/1_edit.def $(TOP_PARASITICS_INPUTS),$(ECO_TOP_DIR)/parasitics/1_edit_fast.spef,$(call eco_parasitics,1_edit))

eco-repair: eco-edit-parasitics
	$(call once,eco-repair,$(ECO_TOP_DIR)/1_edit.odb $(ECO_TOP_DIR)/parasitics/1_edit_slow.spef $(ECO_TOP_DIR)/parasitics/1_edit_fast.spef $(TOP_FLOW_SDC) constraints/gangkhar_ec.sdc eco/hold_repair.tcl flow/common/routed.tcl $(TOP_COMMON),$(ECO_TOP_DIR)/2_repair.odb,\
	{ $(ECO_ENV) PATCH_CELLS=$(abspath $(ECO_PATCH_TCL)) taskset -c $(TOP_ROUTE_CPUS) $(PNR) eco/hold_repair.tcl > $(ECO_TOP_DIR)/2_repair.log 2>&1 || \
	    { tail -30 $(ECO_TOP_DIR)/2_repair.log; exit 1; }; })

eco-final: eco-repair
	$(call once,eco-final,$(ECO_TOP_DIR)/2_repair.odb eco/hold_final.tcl $(TOP_COMMON),$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v,\
	{ $(ECO_ENV) $(PNR) eco/hold_final.tcl > $(ECO_TOP_DIR)/final.log 2>&1 || { tail -30 $(ECO_TOP_DIR)/final.log; exit 1; }; })

eco-final-parasitics: eco-final
	$(call once,eco-final-parasitics,$(ECO_TOP_DIR)/final.def $(TOP_PARASITICS_INPUTS),$(ECO_TOP_DIR)/parasitics/final_fast.spef,$(call eco_parasitics,final))

# Timing of the ECO layout, one session for each mode and corner, on its
# extracted wires
eco-timing: eco-final-parasitics
	@for corner in slow typ fast; do \
	    for mode in func capture shift; do \
	        MODE=$$mode STAGE=final CORNER=$$corner $(ECO_ENV) $(PNR) flow/top/report_timing.tcl > $(ECO_TOP_DIR)/timing_final_$${mode}_$$corner.log 2>&1 || \
	            { tail -30 $(ECO_TOP_DIR)/timing_final_$${mode}_$$corner.log; exit 1; }; \
	        grep '^final' $(ECO_TOP_DIR)/timing_final_$${mode}_$$corner.log; \
	    done; \
	done

eco-gds: eco-final
	$(if $(TOP_PARTITION_GDS_TARGET),@$(MAKE) --no-print-directory $(TOP_PARTITION_GDS_TARGET))
	$(call once,eco-gds,$(ECO_TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_FILES) $(TOP_PARTITION_GDS) flow/top/merge_gds.py,$(ECO_TOP_DIR)/final.gds,\
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(ECO_TOP_DIR)/final.def \
	    -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
	    -rd block_gds="$(TOP_PARTITION_GDS)" \
	    -rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd out=$(ECO_TOP_DIR)/final.gds > $(ECO_TOP_DIR)/gds.log 2>&1 || \
	    { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; })

# The ECO's routed netlist proven equal to the new RTL, the partitions as
# black boxes and scan held off
.PHONY: equiv-eco
equiv-eco: eco-final synth-eco
	$(call once,equiv-eco,$(ECO_TOP_DIR)/final.v $(ECO_SYNTH_DIR)/files.f $(ECO_RTL_FILES) $(EQUIV_INPUTS),,$(EQUIV_RUN) gangkhar_ec $(ECO_SYNTH_DIR)/files.f $(ECO_TOP_DIR)/final.v $(ECO_SYNTH_DIR)/stages $(BUILD)/equiv/gangkhar_ec_eco scan)

# The release 1.0 views under the ECO, rebuilt from rtl/ and the flow, held
# to the digests of release 1.0 (run 018), and a changed copy that must fail
.PHONY: eco-base-check eco-base-check-fails
eco-base-check: top-gds top-abstract
	python3 eco/release_digests.py eco/release-1.0.digests

eco-base-check-fails:
	@mkdir -p $(ECO_DIR)/base_bad
	@sed '/build\/top\/final.v$$/s/^./0/; /build\/top\/final.v$$/s/^00/11/' eco/release-1.0.digests > $(ECO_DIR)/base_bad/digests
	@if python3 eco/release_digests.py $(ECO_DIR)/base_bad/digests > $(ECO_DIR)/base_bad/result.txt; then \
	    cat $(ECO_DIR)/base_bad/result.txt; echo "the base check passed a changed digest"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_DIR)/base_bad/result.txt

# Clock arrival, skew and worst paths of the new registers, and a picture of
# the ECO's region (the centre column, new cells highlighted)
ECO_REGION := 3150 0 3850 828

.PHONY: eco-report eco-picture
eco-report: eco-final-parasitics
	@for corner in slow fast; do \
	    TOP_BUILD_DIR=$(abspath $(ECO_TOP_DIR)) CORNER=$$corner MODE=func PATCH_CELLS=$(abspath $(ECO_PATCH_TCL)) $(TOP_ENV) \
	        $(PNR) eco/hold_report.tcl > $(ECO_TOP_DIR)/registers_$$corner.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/registers_$$corner.log; exit 1; }; \
	    grep -E '^(register|eco_register)' $(ECO_TOP_DIR)/registers_$$corner.log > $(ECO_TOP_DIR)/registers_$$corner.txt; \
	done
	@wc -l $(ECO_TOP_DIR)/registers_slow.txt $(ECO_TOP_DIR)/registers_fast.txt

eco-picture: eco-final
	TOP_BUILD_DIR=$(abspath $(ECO_TOP_DIR)) PATCH_CELLS=$(abspath $(ECO_PATCH_TCL)) RELEASE_DEF=$(abspath $(TOP_DIR))/final.def \
	    AREA="$(ECO_REGION)" OUT=$(abspath $(ECO_TOP_DIR))/eco_region.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -gui -exit eco/hold_picture.tcl > $(ECO_TOP_DIR)/picture.log 2>&1
	@grep '^picture' $(ECO_TOP_DIR)/picture.log

# The documents' pictures of release 1.1: the routed strip and the ECO's region
.PHONY: eco-doc-pictures
eco-doc-pictures: eco-final eco-picture
	TOP_BUILD_DIR=$(abspath $(ECO_TOP_DIR)) STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/picture.tcl \
	    > $(ECO_TOP_DIR)/routed_picture.log 2>&1
	mkdir -p doc/images
	convert $(ECO_TOP_DIR)/final.png -resize 1600x -colors 128 doc/images/gangkhar_ec_routed.png
	convert $(ECO_TOP_DIR)/eco_region.png -resize 1100x -colors 128 doc/images/gangkhar_ec_eco_region.png
