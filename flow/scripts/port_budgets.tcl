# =============================================================================
# port_budgets.tcl
# The flow's constraints as timed at one corner alone
# =============================================================================

# The port budgets count from the register whose clock arrival lies nearest
# the mean (at_mean_arrival). With the slow and fast corners in one session
# it takes the register nearest both means, and in run E9 that one was
# clocked 0.20 ns before the slow corner's mean: the flow then timed
# m_axis_tready at +0.087 ns where the sign-off command, which loads one
# corner at a time, read -0.137 ns. This session loads one corner and writes
# the constraints as resolved there, reference pins included.
#
#   PB_ODB, PB_CORNER (slow or fast), PB_SPEF, PB_SDC

set corner $env(PB_CORNER)
source flow/scripts/corner_liberty.tcl

read_db $env(PB_ODB)
read_spef $env(PB_SPEF)
set ::clock_tree_built 1
# The files of the sign-off command's func mode, in its order, so that the
# means are taken with both scan controls held low as there.
foreach file {clocks_func mode_func ports_func crossings} {
  read_sdc constraints/$file.sdc
}
set_propagated_clock [all_clocks]

# The flow leaves both scan controls free, so that shift paths get hold
# repair; the stage that reads this file holds them low for setup alone.
unset_case_analysis [get_ports {scan_mode scan_enable}]
write_sdc -no_timestamp $env(PB_SDC)
