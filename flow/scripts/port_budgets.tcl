# =============================================================================
# port_budgets.tcl
# One mode's constraints as timed at one corner alone
# =============================================================================

# The port budgets count from the register whose clock arrival lies nearest
# the mean (at_mean_arrival). With the slow and fast corners in one session
# it takes the register nearest both means, and in run E9 that one was
# clocked 0.20 ns before the slow corner's mean: the flow then timed
# m_axis_tready at +0.087 ns where the sign-off command, which loads one
# corner at a time, read -0.137 ns. This session loads one corner, reads the
# mode's files in the sign-off command's order and writes the constraints as
# resolved there, reference pins included.
#
# PB_ODB, PB_MODE (func, shift or bist), PB_CORNER (slow or fast), PB_SDC,
# and PB_SPEF, the corner's parasitics, or "routes" for the estimate from
# the database's global routes.

set corner $env(PB_CORNER)
set mode   $env(PB_MODE)

set mode_files {
  func  {clocks_func  mode_func  ports_func  crossings}
  shift {clocks_shift mode_shift ports_shift}
  bist  {clocks_func  mode_bist  ports_func  crossings}
}
if {![dict exists $mode_files $mode]} {
  error "no such mode: $mode"
}

source flow/scripts/corner_liberty.tcl
read_db $env(PB_ODB)
if {$env(PB_SPEF) eq "routes"} {
  if {![grt::have_routes]} {
    error "$env(PB_ODB) holds no global routes"
  }
  source flow/scripts/route_rc.tcl
  route_rc $corner
  estimate_parasitics -global_routing
} else {
  source flow/scripts/flat_spef.tcl
  read_flat_spef $env(PB_SPEF)
}
set ::clock_tree_built 1

foreach file [dict get $mode_files $mode] {
  read_sdc constraints/$file.sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $env(PB_SDC)
