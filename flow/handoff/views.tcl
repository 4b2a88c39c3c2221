# Kit views by corner, the ones that sign-off reads
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set top_ram_master RM_IHPSG13_1P_64x64_c2_bm_bist

set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_sram/lef/$bank_master.lef $platform_dir/lef/$top_ram_master.lef]

# The bank's fast view is characterized at -55 C, the cells' at -40 C.
foreach {corner cells rams} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set liberty($corner) [list $platform_dir/lib/sg13g2_stdcell_$cells.lib \
    $kit_dir/sg13g2_sram/lib/${bank_master}_$rams.lib \
    $platform_dir/lib/${top_ram_master}_$rams.lib]
}
