# Release 1.3 is release 1.2's partition and its top as edited in metal by
# eco/hold_all.mk. The function checks, sign-off, own checks and views of the
# top take that edit. make still builds release 1.2 first, from rtl/ and the
# flow, and top-gds still gives release 1.2's top.

TOP_SIGNOFF_NAME := gangkhar_ec_hold_all
TOP_SIGNOFF_STAGES := hold-all-gds hold-all-parasitics
TOP_FUNCTION_SOURCES := hold-all-src
TOP_FUNCTION_INPUTS = designs/gangkhar_ec_hold_all.json $(wildcard eco/hold_all/*.patch eco/hold_all/*.sv)
TOP_SYNTH_TARGET := hold-all-synth
TOP_SYNTH_NETLIST = $(BUILD)/eco/hold_all/synth/netlist.v

HANDOFF_TOP_LAYOUT := $(BUILD)/eco/hold_all/top
HANDOFF_TOP_STAGES := hold-all-gds hold-all-parasitics
HANDOFF_TOP_SIGNOFF := $(BUILD)/signoff/gangkhar_ec_hold_all
HANDOFF_TOP_EQUIV := hold-all-equiv-routed
HANDOFF_TOP_EQUIV_DIR := $(BUILD)/equiv/gangkhar_ec_hold_all_routed

CHECK_SIGNOFF_gangkhar_ec := $(BUILD)/signoff/gangkhar_ec_hold_all
CHECK_TOP_RTL = $(call json_list,designs/gangkhar_ec_hold_all.json,files)
TOP_FUNCTION_EQUIV := hold-all-equiv-synth
CHECK_XRESET_NETLIST_FILES = $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(SIM_MODELS) checks/xreset/xreset_tb.sv
