# =============================================================================
# corner_liberty.tcl
# Liberty of one corner, for a session that times that corner alone
# =============================================================================

# The files of load.tcl, and the typical ones. The caller sets corner.
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram         RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $sram_dir/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]]

foreach file [dict get $libraries $corner] {
  read_liberty $file
}
