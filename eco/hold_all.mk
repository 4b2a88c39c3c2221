# Release 1.3: the hold of every line in one write, made in metal alone on the
# routed release 1.2 top. rtl/, tb/, model/ and the flow stay as released, so
# make still builds release 1.2. The change to each is a patch, applied to a
# copy under build/eco/hold_all.

HOLD_ALL_DIR := $(BUILD)/eco/hold_all
HOLD_ALL_PATCHES := $(wildcard eco/hold_all/*.patch)
HOLD_ALL_RTL := $(call json_list,designs/gangkhar_ec_hold_all.json,files)
HOLD_ALL_BENCH := $(call json_list,designs/gangkhar_ec_hold_all.json,bench files)

# Patched copies of rtl/, tb/ and model/
.PHONY: hold-all-src
hold-all-src:
	$(call once,hold-all-src,$(wildcard rtl/*.sv tb/*.sv model/*.py) $(HOLD_ALL_PATCHES),$(HOLD_ALL_DIR)/rtl/gangkhar_ec.sv,\
	rm -rf $(HOLD_ALL_DIR)/rtl $(HOLD_ALL_DIR)/tb $(HOLD_ALL_DIR)/model && mkdir -p $(HOLD_ALL_DIR) && \
	cp -r rtl tb model $(HOLD_ALL_DIR)/ && \
	for patch in $(HOLD_ALL_PATCHES); do patch -s -d $(HOLD_ALL_DIR) -p1 < $$patch || exit 1; done)



# The patched RTL synthesized whole, with the release's script and settings.
# It is the reference that the edited layout is proven against.
HOLD_ALL_SYNTH_DIR := $(HOLD_ALL_DIR)/synth

.PHONY: hold-all-synth hold-all-equiv-synth
hold-all-synth: hold-all-src
	$(call once,hold-all-synth,designs/gangkhar_ec_hold_all.json $(HOLD_ALL_RTL) constraints/gangkhar_ec.sdc constraints/gangkhar_ec_flow.sdc $(SYNTH_INPUTS),$(HOLD_ALL_SYNTH_DIR)/netlist.v,$(call synthesize,gangkhar_ec,$(HOLD_ALL_SYNTH_DIR),constraints/gangkhar_ec_flow.sdc,$(HOLD_ALL_RTL)))

hold-all-equiv-synth: hold-all-synth
	$(call once,hold-all-equiv-synth,$(HOLD_ALL_SYNTH_DIR)/netlist.v $(HOLD_ALL_SYNTH_DIR)/files.f $(HOLD_ALL_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) gangkhar_ec $(HOLD_ALL_SYNTH_DIR)/files.f $(HOLD_ALL_SYNTH_DIR)/netlist.v $(HOLD_ALL_SYNTH_DIR)/stages $(BUILD)/equiv/gangkhar_ec_hold_all)
-include eco/hold_all/*.mk

# Metal-only edit of the routed release 1.2 top
HOLD_ALL_TOP_DIR := $(HOLD_ALL_DIR)/top
HOLD_ALL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HOLD_ALL_ENV = $(TOP_ENV) ECO_LEVEL=top ECO_OUT=$(abspath $(HOLD_ALL_TOP_DIR)) BASE_DB=$(abspath $(TOP_DIR))/final.odb \
    BASE_SPEF_DIR=$(abspath $(TOP_DIR))/parasitics ECO_SDC=$(abspath $(TOP_FLOW_SDC))

# Nets of the release netlist that the change can use as they are: address
# bits, the decode of the upper address bits and of the ID, the write strobe,
# the access start, the RAM data valid and write data bit 0
HOLD_ALL_REGISTERS := a0=u_reg_port.hold_address[0] a1=u_reg_port.hold_address[1] a2=u_reg_port.hold_address[2] \
    a3=u_reg_port.hold_address[3] a4=u_reg_port.hold_address[4] a5=u_reg_port.hold_address[5] \
    a6=u_reg_port.hold_address[6] a7=u_reg_port.hold_address[7] write=u_reg_port.hold_write \
    state0=u_reg_core.state[0] state1=u_reg_core.state[1] request=u_reg_core.u_request_sync.q ready=ready \
    valid=u_solver.read_stage2 data0=u_reg_port.hold_wdata[0]
HOLD_ALL_WANTED := a0=a0 a1=a1 a2=a2 a3=a3 high_zero=~a7&~a6&~a5&~a4 \
    start=~state0&~state1&request&ready write=~state0&~state1&request&ready&write \
    id_address=~a7&~a6&~a5&~a4&~a3&~a2&~a1&~a0 ram_data_valid=valid write_data0=data0

.PHONY: hold-all-report
hold-all-report: top-final-parasitics
	$(call once,hold-all-report,$(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(foreach corner,slow fast,$(TOP_DIR)/parasitics/final_$(corner).spef) $(TOP_FLOW_SDC) $(TOP_COMMON) eco/hold_all/find_nets.py eco/hold_all/report.tcl eco/hold_all.mk,$(HOLD_ALL_TOP_DIR)/choice.tcl,\
	mkdir -p $(HOLD_ALL_TOP_DIR) && ln -sfn $(abspath $(TOP_DIR))/abstract $(HOLD_ALL_TOP_DIR)/abstract && \
	python3 eco/hold_all/find_nets.py $(TOP_DIR)/final.v $(HOLD_ALL_LIB) $(addprefix --var ,$(HOLD_ALL_REGISTERS)) \
	    $(foreach want,$(HOLD_ALL_WANTED),--want '$(want)') --tcl $(HOLD_ALL_TOP_DIR)/nets.tcl > $(HOLD_ALL_TOP_DIR)/nets.txt && \
	{ $(HOLD_ALL_ENV) $(PNR) eco/hold_all/report.tcl > $(HOLD_ALL_TOP_DIR)/report.log 2>&1 || { tail -30 $(HOLD_ALL_TOP_DIR)/report.log; exit 1; }; } && \
	grep '^report:' $(HOLD_ALL_TOP_DIR)/report.log)

.PHONY: hold-all-edit
hold-all-edit: hold-all-report
	$(call once,hold-all-edit,$(TOP_DIR)/final.odb $(HOLD_ALL_TOP_DIR)/nets.tcl $(HOLD_ALL_TOP_DIR)/choice.tcl eco/metal_edit.tcl eco/hold_all/edit.tcl flow/common/routed.tcl $(TOP_COMMON),$(HOLD_ALL_TOP_DIR)/final.def,\
	{ $(HOLD_ALL_ENV) ECO_EDIT=$(abspath eco/hold_all/edit.tcl) taskset -c $(TOP_ROUTE_CPUS) $(PNR) eco/metal_edit.tcl > $(HOLD_ALL_TOP_DIR)/edit.log 2>&1 || \
	    { tail -30 $(HOLD_ALL_TOP_DIR)/edit.log; exit 1; }; } && \
	grep '^eco:' $(HOLD_ALL_TOP_DIR)/edit.log | grep -v ' to ')

# Extraction, timing of every mode and corner, the new paths and the GDS of the
# edited top. The stages read the release's settings with the edit's folder as
# their build folder, which links to the release's partition views.
HOLD_ALL_STAGE_ENV = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FLOW_SDC) TOP_BUILD_DIR=$(abspath $(HOLD_ALL_TOP_DIR))

.PHONY: hold-all-parasitics hold-all-timing hold-all-paths hold-all-gds
hold-all-parasitics: hold-all-edit
	$(call once,hold-all-parasitics,$(HOLD_ALL_TOP_DIR)/final.def $(TOP_PARASITICS_INPUTS),$(HOLD_ALL_TOP_DIR)/parasitics/final_fast.spef,\
	{ STAGE=final TOP_BUILD_DIR=$(abspath $(HOLD_ALL_TOP_DIR)) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/top/parasitics.tcl \
	    > $(HOLD_ALL_TOP_DIR)/final_parasitics.log 2>&1 || { tail -30 $(HOLD_ALL_TOP_DIR)/final_parasitics.log; exit 1; }; })

hold-all-timing: hold-all-parasitics
	@mkdir -p $(HOLD_ALL_TOP_DIR)/reports
	@for corner in slow typ fast; do \
	    for mode in func capture shift; do \
	        MODE=$$mode STAGE=final CORNER=$$corner $(HOLD_ALL_STAGE_ENV) $(PNR) flow/top/report_timing.tcl \
	            > $(HOLD_ALL_TOP_DIR)/timing_final_$${mode}_$$corner.log 2>&1 || \
	            { tail -30 $(HOLD_ALL_TOP_DIR)/timing_final_$${mode}_$$corner.log; exit 1; }; \
	        grep '^final' $(HOLD_ALL_TOP_DIR)/timing_final_$${mode}_$$corner.log; \
	    done; \
	done

hold-all-paths: hold-all-parasitics
	@for corner in slow typ fast; do \
	    for mode in func capture shift; do \
	        MODE=$$mode CORNER=$$corner $(HOLD_ALL_STAGE_ENV) $(PNR) eco/hold_all/paths.tcl \
	            > $(HOLD_ALL_TOP_DIR)/paths_$${mode}_$$corner.log 2>&1 || \
	            { tail -30 $(HOLD_ALL_TOP_DIR)/paths_$${mode}_$$corner.log; exit 1; }; \
	        grep '^path' $(HOLD_ALL_TOP_DIR)/paths_$${mode}_$$corner.log; \
	    done; \
	done

hold-all-gds: hold-all-edit
	$(if $(TOP_PARTITION_GDS_TARGET),@$(MAKE) --no-print-directory $(TOP_PARTITION_GDS_TARGET))
	$(call once,hold-all-gds,$(HOLD_ALL_TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_FILES) $(TOP_PARTITION_GDS) flow/top/merge_gds.py,$(HOLD_ALL_TOP_DIR)/final.gds,\
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def_file=$(HOLD_ALL_TOP_DIR)/final.def \
	    -rd lefs="$(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_LEFS)" -rd gds="$(TOP_GDS_FILES)" \
	    -rd block_gds="$(TOP_PARTITION_GDS)" \
	    -rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd out=$(HOLD_ALL_TOP_DIR)/final.gds > $(HOLD_ALL_TOP_DIR)/gds.log 2>&1 || \
	    { tail -20 $(HOLD_ALL_TOP_DIR)/gds.log; exit 1; })

# The edited top's routed netlist proven equal to the patched RTL, the
# partitions as black boxes and scan held off
.PHONY: hold-all-equiv-routed
hold-all-equiv-routed: hold-all-edit hold-all-synth
	$(call once,hold-all-equiv-routed,$(HOLD_ALL_TOP_DIR)/final.v $(HOLD_ALL_SYNTH_DIR)/files.f $(HOLD_ALL_RTL) $(EQUIV_INPUTS),,$(EQUIV_RUN) gangkhar_ec $(HOLD_ALL_SYNTH_DIR)/files.f $(HOLD_ALL_TOP_DIR)/final.v $(HOLD_ALL_SYNTH_DIR)/stages $(BUILD)/equiv/gangkhar_ec_hold_all_routed scan)

# The release 1.2 views under the edit, rebuilt from rtl/ and the flow, held to
# the digests of run 020, and a changed copy that must fail
.PHONY: hold-all-base-check hold-all-base-check-fails
hold-all-base-check: partition-gds top-gds top-abstract
	python3 eco/hold_all/release_digests.py eco/hold_all/release-1.2.digests

hold-all-base-check-fails:
	@mkdir -p $(HOLD_ALL_DIR)/base_bad
	@sed '/build\/partition\/final.def$$/s/^./0/; /build\/partition\/final.def$$/s/^00/11/' eco/hold_all/release-1.2.digests \
	    > $(HOLD_ALL_DIR)/base_bad/digests
	@if python3 eco/hold_all/release_digests.py $(HOLD_ALL_DIR)/base_bad/digests > $(HOLD_ALL_DIR)/base_bad/result.txt; then \
	    cat $(HOLD_ALL_DIR)/base_bad/result.txt; echo "the base check passed a changed digest"; exit 1; \
	fi
	@grep '^FAIL' $(HOLD_ALL_DIR)/base_bad/result.txt

SIGNOFF_CHECKS += hold-all-base-check hold-all-base-check-fails hold-all-equiv-routed

# The edited region: the centre column's register file and merged can stage
HOLD_ALL_REGION := 3250 180 3750 640
HOLD_ALL_MOVED := u_reg_core.read_hold[0]$$_DFFE_PP_ u_reg_core.read_hold[1]$$_DFFE_PP_ u_reg_core.read_hold[2]$$_DFFE_PP_ can_stage[39]$$_DFF_P_

.PHONY: hold-all-picture
hold-all-picture: hold-all-edit
	TOP_BUILD_DIR=$(abspath $(HOLD_ALL_TOP_DIR)) DEF=$(abspath $(HOLD_ALL_TOP_DIR)/final.def) USED_SPARES=$(abspath $(HOLD_ALL_TOP_DIR)/used_spares.txt) \
	MOVED_CELLS='$(HOLD_ALL_MOVED)' AREA="$(HOLD_ALL_REGION)" WIDTH=1400 OUT=$(abspath $(HOLD_ALL_TOP_DIR)/edit_region.png) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit eco/hold_all/picture.tcl > $(HOLD_ALL_TOP_DIR)/picture.log 2>&1 \
	    || { tail -5 $(HOLD_ALL_TOP_DIR)/picture.log; exit 1; }
	grep '^picture:' $(HOLD_ALL_TOP_DIR)/picture.log
	mkdir -p doc/images
	convert $(HOLD_ALL_TOP_DIR)/edit_region.png -colors 128 doc/images/gangkhar_ec_hold_all_region.png

# Nets whose wiring the edit changed, with their length on each layer
.PHONY: hold-all-rerouted
hold-all-rerouted: hold-all-edit
	python3 eco/hold_all/rerouted.py $(TOP_DIR)/final.def $(HOLD_ALL_TOP_DIR)/final.def > $(HOLD_ALL_TOP_DIR)/rerouted.txt
	tail -1 $(HOLD_ALL_TOP_DIR)/rerouted.txt
