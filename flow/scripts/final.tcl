# =============================================================================
# final.tcl
# Routed database, DEF and netlist for sign-off
# =============================================================================

# Release 1.1's layout ends here as stage 6_final, the base of release 1.2,
# whose metal change (stage 7_1_metal) goes through this script again.
set final_input [expr {[info exists env(FINAL_INPUT)] ? $env(FINAL_INPUT) : "5_8_touch"}]
set final_stage [expr {[info exists env(FINAL_STAGE)] ? $env(FINAL_STAGE) : "6_final"}]
set final_dir   [expr {[info exists env(FINAL_DIR)] ? $env(FINAL_DIR) : "build/base"}]

source flow/scripts/load.tcl
read_db $build_dir/$final_input.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

file mkdir $final_dir

# -----------------------------------------------------------------------------
# Database and views
# -----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
write_db      $final_dir/meadowfoam.odb
write_def     $final_dir/meadowfoam.def
write_verilog $final_dir/meadowfoam.v
write_stage   $final_stage

# -----------------------------------------------------------------------------
# Timing on extracted parasitics
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $final_dir/meadowfoam.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/meadowfoam.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
