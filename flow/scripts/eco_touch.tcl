# =============================================================================
# eco_touch.tcl
# Design rules once more on the routed database of the second repair round
# =============================================================================

# The second round (eco_resize.tcl) repairs design rules before it routes,
# and its routing can still move a net over a limit: in trial E13 the
# capture flip-flop u_merged_linebuf/u_lower_even/captured[61], which the
# round did not touch, read under 270 fF before it and 301.5 fF after it
# (limit 300) in the sign-off command (run F9), with the same loads, once
# the router had rerouted wires around it.
#
# This stage extracts the round's routed database and takes every pin still
# over the margin of a slew, capacitance or fanout limit with the second
# round's moves (fix_design_rules in eco_sizing.tcl), and then every hold
# path under the margin in any mode, since the second round's routing takes
# some of the hold slack that it repaired. Only the changed cells and their
# nets are routed again. With nothing over a margin, the database is written
# back as it is, with its fillers.
#
# This stage's own routing can move a net over a limit in turn: in run R3,
# u_merged_linebuf/u_lower_even/captured[29] was under 300 fF when the stage
# started and 301.1 fF once its two changes were routed, and trial E15 gave
# the same. A second pass (stage 5_6_touch, eco_touch2.tcl) therefore takes
# this stage's routed database the same way; it changes and routes only what
# this stage's routing moved over a limit. A third pass (stage 5_8_touch,
# eco_touch3.tcl) does the same after stage 5_7_fix (eco_fix.tcl).

source flow/scripts/eco_common.tcl
source flow/scripts/eco_sizing.tcl

if {![info exists touch_pass]} {
  set touch_pass 1
}
set touch_stage  [dict get {1 5_5 2 5_6 3 5_8} $touch_pass]
set touch_input  [dict get {1 5_4_resize 2 5_5_touch 3 5_7_fix} $touch_pass]
set touch_prefix [dict get {1 touch 2 touch2 3 touch3} $touch_pass]

load_routed ${touch_stage}_before $build_dir/$touch_input.odb

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]

# The global router follows the changes from the first one on
set started 0
proc begin_changes {} {
  if {!$::started} {
    start_incremental_route
    set ::started 1
  }
}

fix_design_rules ${touch_prefix}_split_ ${touch_prefix}_pin_ ${touch_prefix}_drive_

set hold_before [worst_hold]
puts [format "Hold: worst %.3f ns over every scene, margin %.3f ns" $hold_before $hold_margin]
if {$hold_before < $hold_margin} {
  begin_changes
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap
}

if {$started} {
  legalize_changed $places_before
  route_changed $places_before $pins_before $touch_stage
  repair_antennas_rounds $touch_stage
}
fill_and_connect

write_routed ${touch_stage}_after $build_dir/${touch_stage}_touch.odb
