# =============================================================================
# eco_resize.tcl
# Second repair round on the routed database of the ECO stage
# =============================================================================

# The ECO stage (eco.tcl) repairs on extracted parasitics, but the nets that
# its own repairs add have no wire when their drivers are sized (EST-0027).
# In run E10, its worst func path ran through fanout9206, an sg13g2_buf_2
# that the stage's design repair added and that drove 556 fF once routed
# (slew 1.77 ns), and its hold buffers met routed wire that they had not
# seen (A_DIN[55] of u_merged_linebuf/u_lower_even at -0.114 ns).
#
# This round extracts that stage's routed database and repairs again, with
# as few new nets as it can, since every new net is sized blind:
# - design rules with 10% margins: a slew by sizing the driver up, and a
#   driver that has no larger size gets a buffer beside it where that mends
#   the pin (an SRAM output, or a logic cell over the slew margin); a logic
#   cell over the capacitance margin has its far loads split off, and so
#   has a net over the fanout limit, each behind an sg13g2_buf_8
#   (fix_design_rules in eco_sizing.tcl);
# - setup by sizing and pin swaps, and a buffer beside each driver on a
#   near-critical path that has no larger size and drives a long wire;
# - hold as in the ECO stage.
# Trial E11 ran the ECO stage's own repairs here instead: design repair
# added 43 buffers, sized again for no wire, and setup fell to -1.10 ns in
# func (fanout9606, an sg13g2_buf_2 driving 455 fF).
#
# The cells that it adds, resizes or moves and the nets on their pins are
# routed again, and the antenna rounds follow, as in the ECO stage.

source flow/scripts/eco_common.tcl
source flow/scripts/eco_sizing.tcl

load_routed 5_4_before $build_dir/5_3_eco.odb

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]
start_incremental_route

# -----------------------------------------------------------------------------
# Design rules by sizing
# -----------------------------------------------------------------------------

fix_design_rules split_buffer_ pin_buffer_ drive_buffer_

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Setup by sizing and pin swaps in every mode, then hold.
#
# Trial E12 repaired to +0.069 ns in this view, and the routed result read
# -0.124 ns at u_white_recon/gradient_1[16]: the nets of the resized and
# swapped cells are routed again, and that path lost 0.065 ns on them. The
# margin is therefore 0.2 ns.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "After setup repair"
report_slack

# The last stage of that path is an sg13g2_xnor2_1, which has no larger
# size, driving 57 fF to its flip-flop at 0.76 ns of slew, and the slow
# slew costs the flip-flop 0.52 ns of setup time. On every path still under
# 0.25 ns, such a driver (no larger size, over 30 fF and 0.4 ns) gets an
# sg13g2_buf_4 beside its pin ahead of all its loads. The driver then sees
# a short net, and the buffer the routed wire.
proc weak_drivers {slack_max} {
  # with_output_to_variable runs its body in a scope of its own, so the
  # command is passed with its values in place.
  with_output_to_variable text [list report_checks -path_delay max -scenes {func_slow shift_slow bist_slow} \
    -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_max \
    -fields {fanout cap slew} -digits 4]
  if {[string first "No paths found" $text] >= 0} {
    return {}
  }
  if {[string first "Startpoint" $text] < 0} {
    error "report_checks gave neither paths nor 'No paths found': $text"
  }
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.-]+\s+[0-9.-]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} \
          $line -> cap slew pin cell]} {
      continue
    }
    if {$cap > 10.0} {
      error "capacitance of $pin read as $cap: the report is not in pF"
    }
    if {$cap > 0.030 && $slew > 0.4 && [next_size $cell] eq ""} {
      dict set found $pin $cell
    }
  }
  return $found
}

set path_buffers 0
dict for {pin cell} [weak_drivers 0.25] {
  set driver [sta::sta_to_db_pin [get_pins $pin]]
  if {[clock_net $driver] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set loads [far_loads $driver]
  buffer_loads $loads path_buffer_$path_buffers $driver sg13g2_buf_4
  puts "Setup: $pin ($cell) drives [llength $loads] loads through path_buffer_$path_buffers"
  incr path_buffers
}
puts "Setup: $path_buffers path buffers"
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap

puts "After repair, new nets without wire"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

legalize_changed $places_before
route_changed $places_before $pins_before 5_4
repair_antennas_rounds 5_4
fill_and_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_routed 5_4_after $build_dir/5_4_resize.odb
