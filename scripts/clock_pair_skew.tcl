# =============================================================================
# clock_pair_skew.tcl
# Skew between the clk and axil_aclk pins that the block tolerates
# =============================================================================
#
# One corner a session (CLOCK_PAIR_CORNER: slow, typ or fast), on the routed
# database and the hand-off view's parasitics of that corner, with the
# functional constraints and the mode's case analysis (CLOCK_PAIR_MODE: func
# or bist). For each direction between the two clocks it prints the worst
# setup and hold slack, and from them how far axil_aclk may arrive at its pin
# after clk (lag) or before it (lead) before a path fails: a later axil_aclk
# adds to the setup slack of clk-to-axil_aclk paths and takes from their hold
# slack, and the other way round for axil_aclk-to-clk paths. The slacks
# already include the SDC's clock uncertainty.
#
# It stops with an error where a direction has no path, so a missing
# crossing is never read as unlimited skew, and where the parasitics leave a
# net unannotated, since a clock leaf without them moves the bounds.

set corner    $env(CLOCK_PAIR_CORNER)
set mode      $env(CLOCK_PAIR_MODE)
set odb_file  [expr {[info exists env(CLOCK_PAIR_ODB)] ? $env(CLOCK_PAIR_ODB) : "build/final/meadowfoam.odb"}]
set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]

if {$mode ni {func bist}} {
  error "clock_pair_skew: mode $mode is not func or bist"
}

source flow/scripts/corner_liberty.tcl
source flow/scripts/flat_spef.tcl
read_db $odb_file
read_flat_spef $views_dir/meadowfoam_$corner.spef

read_sdc constraints/clocks_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/mode_$mode.sdc
read_sdc constraints/ports_func.sdc
read_sdc constraints/crossings.sdc

# Worst slack of the register paths from one clock to the other
proc pair_slack {from to delay} {
  global mode corner
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "clock_pair_skew: no $delay path from $from to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    error "clock_pair_skew: $delay path from $from to $to has no slack"
  }
  puts [format "clock_pair_skew: %s %s %-4s %-9s to %-9s slack %7.3f ns  %s" $mode $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] $from $to $slack \
    [get_full_name [get_property $path endpoint]]]
  return $slack
}

set setup_ca [pair_slack clk axil_aclk max]
set hold_ca  [pair_slack clk axil_aclk min]
set setup_ac [pair_slack axil_aclk clk max]
set hold_ac  [pair_slack axil_aclk clk min]

set lag  [expr {min($hold_ca, $setup_ac)}]
set lead [expr {min($setup_ca, $hold_ac)}]
puts [format "clock_pair_skew: %s %s axil_aclk may lag clk by %.3f ns and lead it by %.3f ns" \
  $mode $corner $lag $lead]
