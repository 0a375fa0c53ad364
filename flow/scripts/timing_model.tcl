# =============================================================================
# timing_model.tcl
# Liberty timing model of one corner
# =============================================================================

set corner    $env(VIEWS_CORNER)
set views_dir $env(VIEWS_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The files of load.tcl, and the typical ones, one corner only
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

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

read_db $env(VIEWS_ODB)
read_spef $views_dir/meadowfoam_$corner.spef

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------

# The port budgets take their reference register from the propagated clock
# arrival, so the clocks are propagated before the ports are read.
read_sdc constraints/clocks_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/mode_func.sdc
read_sdc constraints/ports_func.sdc
read_sdc constraints/crossings.sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name meadowfoam_$corner -cell_name meadowfoam \
  $views_dir/meadowfoam_$corner.lib
