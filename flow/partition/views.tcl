# Views of the kit, the same that sign-off reads
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$bank_master.lef

# Liberty by corner
# The bank's fast view is characterized at -55 C, the cells' at -40 C.
set cell_liberty(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_liberty(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_liberty(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set bank_liberty(slow) $kit_dir/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib
set bank_liberty(typ) $kit_dir/sg13g2_sram/lib/${bank_master}_typ_1p20V_25C.lib
set bank_liberty(fast) $kit_dir/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib
