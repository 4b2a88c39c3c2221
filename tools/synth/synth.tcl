# Synthesis of one level: gatesyn tools/synth/synth.tcl TOP OUT_DIR SDC FILE_LIST
lassign $argv top out_dir sdc_file file_list

# Views as sign-off reads them: standard cells and the single-port RAM from
# the layout platform, the two-port RAM from the kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_ram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow_1p08V_125C

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_ram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$corner.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit_ram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan and delay cells are left to
# hold repair. The rest are latches, tri-state drivers, the gate without a
# test enable, physical cells and pads, and sg13g2_dfrbp_2, which the layout
# platform bars as well.
set_dont_use -quiet {
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
    sg13g2_dfrbp_2 sg13g2_IOPad*
}

# The library bars the clock gate that the RTL wrapper and the inference use
unset_dont_use sg13g2_slgcp_1

# Sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend files [string trim $line]
    }
}
close $list

if {$top eq "gangkhar_ec"} {
    read_rtl -top $top -blackbox ec_partition {*}$files
} else {
    read_rtl -top $top {*}$files
}

# Registers keep their names and their stored polarity, so that the sign-off
# comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

read_sdc -read_dir /opt/signoff $sdc_file

# At the top we aim core_clk 1.0 ns tighter than its period. At the real
# period the tool maps the solver's multipliers with small, slow adders that
# leave no room for the wires and the 5% derates of placement (placed WNS
# -0.50 ns against -0.12 ns with the margin). The partition meets its placed
# timing without it.
if {$top eq "gangkhar_ec"} {
    set_clock_uncertainty -setup 1.225 [get_clocks core_clk]
}

# Clock gates on registers that load under an enable, with the kit's gate
# that has a test enable. A gate drives at most 8 registers, the library's
# fanout limit, so it stands as a leaf of the tree. Registers behind the
# RTL's own gates take no second one.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -not_behind_gates

file mkdir $out_dir
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
