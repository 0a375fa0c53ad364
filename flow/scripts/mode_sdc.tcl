# =============================================================================
# mode_sdc.tcl
# Constraints of one mode at one corner, resolved on the routed block
# =============================================================================

# The port budgets take their reference register from the propagated clock
# arrival. With two corners loaded that register is chosen near the mean of
# both, and in run E9 it was clocked 0.20 ns before the slow corner's mean;
# so each mode is resolved at each corner in a session of its own, with that
# corner's parasitics, as the sign-off command times them. The caller sets
# VIEWS_ODB, VIEWS_DIR, VIEWS_MODE and VIEWS_CORNER.

set corner    $env(VIEWS_CORNER)
set mode      $env(VIEWS_MODE)
set views_dir $env(VIEWS_DIR)

set mode_files {
  func  {clocks_func.sdc  mode_func.sdc  ports_func.sdc  crossings.sdc}
  shift {clocks_shift.sdc mode_shift.sdc ports_shift.sdc}
  bist  {clocks_func.sdc  mode_bist.sdc  ports_func.sdc  crossings.sdc}
}
if {![dict exists $mode_files $mode]} {
  error "no such mode: $mode"
}

source flow/scripts/corner_liberty.tcl
source flow/scripts/flat_spef.tcl
read_db $env(VIEWS_ODB)
read_flat_spef $views_dir/meadowfoam_$corner.spef

# The clock files come first; the clocks are propagated before the mode and
# port files are read.
set files [dict get $mode_files $mode]
read_sdc constraints/[lindex $files 0]
set_propagated_clock [all_clocks]
foreach file [lrange $files 1 end] {
  read_sdc constraints/$file
}
write_sdc -no_timestamp $views_dir/meadowfoam_${mode}_$corner.sdc
