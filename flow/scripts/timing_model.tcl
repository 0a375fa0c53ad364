# =============================================================================
# timing_model.tcl
# Liberty timing model of one corner
# =============================================================================

set corner    $env(VIEWS_CORNER)
set views_dir $env(VIEWS_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

source flow/scripts/corner_liberty.tcl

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
