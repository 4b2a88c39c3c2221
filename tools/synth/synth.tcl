# Synthesis of one level: gatesyn tools/synth/synth.tcl TOP OUT_DIR SDC FILE_LIST
lassign $argv top out_dir sdc_file file_list

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set rams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Libraries, standard cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach ram $rams {
    read_liberty $kit/sg13g2_sram/lib/${ram}_$corner.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}

# Scan flops are swapped in after the floorplan and delay cells are left to
# hold repair. The rest are latches, tri-state drivers, the clock gate that
# the RTL does not use, physical cells and pads, and sg13g2_dfrbp_2, which
# the layout platform bars as well.
set_dont_use -quiet {
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
    sg13g2_dfrbp_2 sg13g2_IOPad*
}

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

file mkdir $out_dir
synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
