# =============================================================================
# metal_timing.tcl
# Worst paths of one mode at one corner
# =============================================================================

# One mode and corner a session, from the mode's own constraint files and
# the hand-off view's parasitics of that corner, as the sign-off command
# times them. The repair rounds' merged port budgets read release 1.1's
# shift path 0.10 ns better than the sign-off command, so the metal change
# is judged here instead. The caller sets TIMING_MODE, TIMING_CORNER,
# TIMING_ODB and VIEWS_DIR.

set mode      $env(TIMING_MODE)
set corner    $env(TIMING_CORNER)
set views_dir $env(VIEWS_DIR)

set mode_files {
  func  {clocks_func  mode_func  ports_func  crossings}
  shift {clocks_shift mode_shift ports_shift}
  bist  {clocks_func  mode_bist  ports_func  crossings}
}
if {![dict exists $mode_files $mode]} {
  error "metal_timing: no such mode: $mode"
}

source flow/scripts/corner_liberty.tcl
read_db $env(TIMING_ODB)
read_spef $views_dir/meadowfoam_$corner.spef

set files [dict get $mode_files $mode]
read_sdc constraints/[lindex $files 0].sdc
set_propagated_clock [all_clocks]
foreach file [lrange $files 1 end] {
  read_sdc constraints/$file.sdc
}

# Worst path of a kind, and the worst through a set of nets
proc worst_path {delay args} {
  global mode corner
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    return ""
  }
  return [list $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {kind delay} {setup max hold min} {
  set worst [worst_path $delay]
  if {$worst eq ""} {
    error "metal_timing: $mode $corner has no $kind path"
  }
  lassign $worst slack from to
  puts [format "metal_timing: %s %s %s %.4f ns from %s to %s" $mode $corner $kind $slack $from $to]
}

# Paths through the nets of the metal change
set changed [get_nets -quiet {in_stall* read_status_accept read_data_4_next read_id_accept_n read_data_0_old_n read_data_0_next}]
if {[llength $changed] == 0} {
  puts "metal_timing: $mode $corner no net of the metal change"
} else {
  foreach {kind delay} {setup max hold min} {
    set worst [worst_path $delay -through $changed]
    if {$worst eq ""} {
      puts "metal_timing: $mode $corner $kind through the change: no timed path"
      continue
    }
    lassign $worst slack from to
    puts [format "metal_timing: %s %s %s through the change %.4f ns from %s to %s" $mode $corner $kind $slack $from $to]
  }
}
