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
source flow/scripts/flat_spef.tcl

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

read_db $env(VIEWS_ODB)
read_flat_spef $views_dir/meadowfoam_$corner.spef

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------

# The port budgets take their reference register from the propagated clock
# arrival, so the clocks are propagated before the ports are read.
read_sdc constraints/clocks_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/mode_func.sdc
# The model is written without the ports' driving cell: write_timing_model
# counts a port's driving cell into every arc from it, the clock ports' too,
# so a top would read its hold from the block about 25 ps better than flat
# timing does (the sign-off command's notes on closing). The model's input
# transition axis stands in for the driver.
set channel [open constraints/ports_func.sdc]
set ports_text [read $channel]
close $channel
set drive_lines [regsub -all -line {^set_driving_cell .*$} $ports_text \
  "# set_driving_cell left out of the timing model" ports_text]
if {$drive_lines == 0} {
  error "constraints/ports_func.sdc has no set_driving_cell line to leave out"
}
set ports_model $views_dir/ports_func_model_$corner.sdc
set channel [open $ports_model w]
puts -nonewline $channel $ports_text
close $channel
read_sdc $ports_model
read_sdc constraints/crossings.sdc

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# With several corners loaded the fast model took the slow corner's
# clock-to-output, which hides hold misses at the top, so the session must
# hold this corner alone.
if {[llength [get_scenes]] != 1} {
  error "timing_model: [llength [get_scenes]] corners loaded, the model of $corner needs its own session"
}

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name meadowfoam_$corner -cell_name meadowfoam \
  $views_dir/meadowfoam_$corner.lib
