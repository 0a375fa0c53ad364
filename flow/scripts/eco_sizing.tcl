# =============================================================================
# eco_sizing.tcl
# Design-rule queries and moves of the repair rounds on a routed database
# =============================================================================

# The same procedures as in the second round (eco_resize.tcl), which keeps
# its own copy so that its database stays valid; the reasons are given
# there.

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

