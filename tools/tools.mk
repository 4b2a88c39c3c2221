# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile and flow/*.mk reach these tools only through the variables here.

THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Synthesis of one level: $(SYNTH_RUN) TOP OUT_DIR SDC FILE_LIST
SYNTH_RUN = gatesyn tools/synth/synth.tcl
SYNTH_INPUTS = tools/synth/synth.tcl tools/tools.mk

# Layout script: $(PNR) [-log FILE] SCRIPT.tcl
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Simulation in four states: $(call SIM_RUN,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_RUN = poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# Equivalence with the RTL: $(EQUIV_RUN) TOP FILE_LIST NETLIST STAGES WORK_DIR [scan]
EQUIV_RUN = tools/eqcheck/run.sh
EQUIV_INPUTS = tools/eqcheck/run.sh tools/eqcheck/job.yaml.in tools/tools.mk

# RTL lint of one level: $(call LINT_RUN,TOP,FILE_LIST,WORK_DIR)
LINT_CELLS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
define LINT_RUN
mkdir -p $(3)
awk -f tools/cell_ports.awk $(LINT_CELLS) > $(3)/cells.v
awk '/^module sg13g2_slgcp_1 /,/endmodule/' $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v | awk -f tools/cell_ports.awk >> $(3)/cells.v
gatesyn lint --top $(1) --rules chip --portable --empty-blackboxes --ours $(3)/cells.v -f $(2) > $(3)/lint.log 2>&1 || { cat $(3)/lint.log; exit 1; }
endef
LINT_INPUTS = tools/cell_ports.awk tools/tools.mk
