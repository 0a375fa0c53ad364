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
# - design rules by sizing the driver up; only a driver that has no larger
#   size (an SRAM output) gets a buffer, and a net over the fanout limit is
#   split, each with an sg13g2_buf_8 placed at its loads;
# - setup by sizing and pin swaps, and a buffer beside each driver on a
#   near-critical path that has no larger size and drives a long wire;
# - hold as in the ECO stage.
# Trial E11 ran the ECO stage's own repairs here instead: design repair
# added 43 buffers, sized again for no wire, and setup fell to -1.10 ns in
# func (fanout9606, an sg13g2_buf_2 driving 455 fF).
#
# The cells that it adds, resizes or moves and the nets on their pins are
# routed again, and the antenna rounds follow, as in the ECO stage.

source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl

load_routed 5_4_before $build_dir/5_3_eco.odb

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]
start_incremental_route

# -----------------------------------------------------------------------------
# Design rules by sizing
# -----------------------------------------------------------------------------

set max_fanout 8
set diode      sg13g2_antennanp

# Pins over a slew, capacitance or fanout limit at any corner, as
# {kind pin} pairs
proc electrical_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set kind ""
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> heading]} {
      set kind $heading
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+\S*\s*\(VIOLATED\)} $line -> pin]} {
      if {$kind eq ""} {
        error "a violation before any heading: $line"
      }
      lappend found [list $kind $pin]
    }
  }
  return [lsort -unique $found]
}

# The driving terminal of the net on a pin
proc net_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# A net of the clock tree: one that reaches a register's clock pin
proc clock_net {driver} {
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] is_clock]} {
      return 1
    }
  }
  return 0
}

# The next size up of a cell, or "" where there is none
proc next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      return ${base}_$larger
    }
  }
  return ""
}

# The loads of a net that are not antenna diodes, farthest from the
# driver first
proc far_loads {driver} {
  global diode
  lassign [[$driver getInst] getLocation] x0 y0
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm]
    }
  }
  return [lmap entry [lsort -decreasing -integer -index 0 $loads] {lindex $entry 1}]
}

# A buffer (sg13g2_buf_8 unless named) ahead of the given loads, at their
# centre or, given a driver, beside the driver's pin
proc buffer_loads {iterms name {driver ""} {cell sg13g2_buf_8}} {
  set pins {}
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  set x [expr {$sx / $n}]
  set y [expr {$sy / $n}]
  if {$driver ne ""} {
    set box [$driver getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# A net whose loads went behind a buffer keeps its extracted wire until it
# is routed again, so it is judged once only.
set resized  0
set buffered 0
set split    {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set violators [electrical_violators]
  puts "Design rules, pass $pass: [llength $violators] pins over a limit"
  if {[llength $violators] == 0} {
    break
  }
  set done {}
  foreach entry $violators {
    lassign $entry kind name
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [net_driver $iterm]}]
    if {$driver eq "" || [[$driver getNet] getSigType] eq "CLOCK" || [clock_net $driver]} {
      puts "  $kind at $name: no signal driver, left"
      continue
    }
    set inst [$driver getInst]
    set key  [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $done $key] || [dict exists $split $key]} {
      continue
    }
    dict set done $key 1
    set master [[$inst getMaster] getName]
    if {$kind eq "fanout"} {
      set loads [far_loads $driver]
      if {[llength $loads] <= $max_fanout} {
        puts "  fanout at $name: [llength $loads] loads besides antenna diodes, left"
        continue
      }
      while {[llength $loads] > $max_fanout} {
        set count [expr {min($max_fanout, [llength $loads] - $max_fanout + 1)}]
        buffer_loads [lrange $loads 0 [expr {$count - 1}]] split_buffer_$buffered
        puts "  fanout at $name: [llength $loads] loads, $count behind split_buffer_$buffered"
        incr buffered
        set loads [far_loads $driver]
      }
      dict set split $key 1
    } elseif {[[$inst getMaster] isBlock]} {
      buffer_loads [far_loads $driver] pin_buffer_$buffered $driver
      puts "  $kind at $name: macro output, all loads behind pin_buffer_$buffered"
      incr buffered
      dict set split $key 1
    } else {
      set larger [next_size $master]
      if {$larger eq ""} {
        puts "  $kind at $name: $master has no larger size, left"
        continue
      }
      replace_cell [$inst getName] $larger
      puts "  $kind at $name: [$inst getName] $master -> $larger"
      incr resized
    }
  }
}
puts "Design rules: $resized cells sized up, $buffered buffers added"

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Setup by sizing and pin swaps, with both scan controls held low as the
# sign-off command times func and bist; then hold.
#
# Trial E12 repaired to +0.069 ns in this view, and the routed result read
# -0.124 ns at u_white_recon/gradient_1[16]: the nets of the resized and
# swapped cells are routed again, and that path lost 0.065 ns on them. The
# margin is therefore 0.2 ns.
set scan_controls [get_ports {scan_mode scan_enable}]
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 0.2 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "After setup repair, scan controls low"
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
  with_output_to_variable text [list report_checks -path_delay max -corner slow \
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
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin 0.04 -skip_buffer_removal -skip_pin_swap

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
