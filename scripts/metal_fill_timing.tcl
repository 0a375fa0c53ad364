# =============================================================================
# metal_fill_timing.tcl
# Worst paths of one mode and corner on given parasitics
# =============================================================================

# One mode at one corner a session, from the mode's own constraint files as
# the sign-off configuration lists them. The caller sets FILL_MODE,
# FILL_CORNER, FILL_ODB, FILL_SPEF and FILL_ENDPOINTS (how many of the worst
# endpoints of each kind to print).

set mode   $env(FILL_MODE)
set corner $env(FILL_CORNER)

set mode_files {
  func  {clocks_func  mode_func  ports_func  crossings}
  shift {clocks_shift mode_shift ports_shift}
  bist  {clocks_func  mode_bist  ports_func  crossings}
}
if {![dict exists $mode_files $mode]} {
  error "metal_fill_timing: no such mode: $mode"
}

source flow/scripts/corner_liberty.tcl
source flow/scripts/flat_spef.tcl
set_thread_count 1
read_db $env(FILL_ODB)
read_flat_spef $env(FILL_SPEF)

set files [dict get $mode_files $mode]
read_sdc constraints/[lindex $files 0].sdc
set_propagated_clock [all_clocks]
foreach file [lrange $files 1 end] {
  read_sdc constraints/$file.sdc
}

# -----------------------------------------------------------------------------
# Worst endpoints
# -----------------------------------------------------------------------------

foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count $env(FILL_ENDPOINTS) \
    -endpoint_path_count 1 -sort_by_slack]
  set printed 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    puts [format "metal_fill_timing: %s %s %s %.4f %s %s" $mode $corner $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr printed
  }
  if {$printed == 0} {
    error "metal_fill_timing: $mode $corner has no $kind path"
  }
}
