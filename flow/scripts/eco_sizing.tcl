# =============================================================================
# eco_sizing.tcl
# Design-rule queries and moves of the repair stages
# =============================================================================

# Shared by the repair on global routes (global_route.tcl), the ECO stage
# (eco.tcl) and the design-rule pass (eco_touch.tcl).

set max_fanout 8
set diode      sg13g2_antennanp

# Pins over the margin of a slew, capacitance or fanout limit in any scene,
# as {kind pin} pairs
proc electrical_violators {} {
  return [lsort -unique [lmap entry [pins_near_limits] {lrange $entry 0 1}]]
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

# The antenna diodes of a net that lie nearer to one of the given loads than
# to the net's driver. They go behind a buffer with those loads. In trial
# A2's layout the diodes stayed on the driver's net beside the far gates that
# they protect, so a capture flip-flop whose loads had gone behind a buffer
# still drove the whole wire (captured[32] of u_lower_odd at 0.3123 pF
# after the ECO stage's split, 0.3038 pF after the design-rule pass's).
proc diodes_near {loads} {
  global diode
  set net    [[lindex $loads 0] getNet]
  set driver [net_driver [lindex $loads 0]]
  set found  {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] ne $diode} {
      continue
    }
    set own [expr {$driver eq "" ? 1e18 : [distance [$iterm getInst] [$driver getInst]]}]
    foreach load $loads {
      if {[distance [$iterm getInst] [$load getInst]] < $own} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

# The loads on the far load's side of the driver, along the axis on which
# that load lies farther from it, farthest first
proc far_side_loads {driver loads} {
  lassign [[$driver getInst] getLocation] x0 y0
  set far [lindex $loads 0]
  lassign [[$far getInst] getLocation] fx fy
  set axis   [expr {abs($fx - $x0) >= abs($fy - $y0) ? 0 : 1}]
  set origin [lindex [list $x0 $y0] $axis]
  set sign   [expr {[lindex [list $fx $fy] $axis] >= $origin ? 1 : -1}]
  set group  {}
  foreach iterm $loads {
    set position [lindex [[$iterm getInst] getLocation] $axis]
    if {$iterm eq $far || ($position - $origin) * $sign > 0} {
      lappend group $iterm
    }
  }
  return $group
}

# Whether a point (database units) lies on a macro or within 10 um of one
proc on_macro {x y} {
  set margin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# The point at a share of the way from a driver to its loads: along a
# route that runs in x first, in y first, or in a straight line. A capture
# flip-flop's wire runs west along its channel and then north or south in
# the band, so the straight line to its loads crosses the macros. In trial
# A2's ECO stage three such buffers found no point off the macros on it and
# were left beside their drivers, with the whole wire behind them.
proc path_point {dx dy cx cy share path} {
  set span_x [expr {abs($cx - $dx)}]
  set span_y [expr {abs($cy - $dy)}]
  set along  [expr {$share * ($span_x + $span_y)}]
  set sign_x [expr {$cx >= $dx ? 1 : -1}]
  set sign_y [expr {$cy >= $dy ? 1 : -1}]
  if {$path eq "x"} {
    if {$along <= $span_x} {
      return [list [expr {round($dx + $sign_x * $along)}] $dy]
    }
    return [list $cx [expr {round($dy + $sign_y * ($along - $span_x))}]]
  }
  if {$path eq "y"} {
    if {$along <= $span_y} {
      return [list $dx [expr {round($dy + $sign_y * $along)}]]
    }
    return [list [expr {round($dx + $sign_x * ($along - $span_y))}] $cy]
  }
  return [list [expr {round($dx + $share * ($cx - $dx))}] [expr {round($dy + $share * ($cy - $dy))}]]
}

# A buffer (sg13g2_buf_8 unless named) ahead of the given loads, at their
# centre or, given a driver, beside the driver's pin; given a share as
# well, that share of the way from the driver's pin to the loads' centre
# (path_point), or the nearest share to it (0.1 steps) that keeps off the
# macros
proc buffer_loads {iterms name {driver ""} {cell sg13g2_buf_8} {share 0}} {
  set pins {}
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  foreach iterm [diodes_near $iterms] {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set n [llength $iterms]
  set x [expr {$sx / $n}]
  set y [expr {$sy / $n}]
  if {$driver ne ""} {
    set box [$driver getBBox]
    set dx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy  [expr {([$box yMin] + [$box yMax]) / 2}]
    set cx  $x
    set cy  $y
    set x   $dx
    set y   $dy
    if {$share > 0} {
      set placed 0
      foreach step {0 -1 1 -2 2 -3 3 -4} {
        set f [expr {$share + 0.1 * $step}]
        if {$f <= 0 || $f >= 1} {
          continue
        }
        foreach path {x y line} {
          lassign [path_point $dx $dy $cx $cy $f $path] px py
          if {![on_macro $px $py]} {
            set x $px
            set y $py
            set placed 1
            break
          }
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        puts "  $name: no point off the macros between the driver and its loads, beside the driver"
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

# Called before the first change of a database; a stage that starts its
# incremental route only on a change defines its own.
proc begin_changes {} {}

# Every pin over the margin of a slew, capacitance or fanout limit
# (rule_margins in eco_common.tcl), in up to four passes, until none is left
# or a pass changes nothing. A driver over the slew margin is sized up; a net
# over the fanout limit is split, with an sg13g2_buf_8 ahead of its farthest
# loads; and a driver that has no larger size gets an sg13g2_buf_8 beside
# its pin ahead of all its loads where that mends the pin: an SRAM output,
# or a logic cell over the slew margin. Every output of the kit's cells has
# the same 300 fF limit, so a larger size does not mend a capacitance: a
# logic cell over the capacitance margin keeps its near loads, and its loads
# on the far load's side go behind an sg13g2_buf_8 halfway to their centre,
# so that each of the two sees part of the wire. Run R3 left
# u_raw_linebuf/u_control/_1626_, an sg13g2_o21ai_1, at 3.01 ns of slew
# (limit 2.51) at the far end of its wire, since such a driver was left as
# it was. A net whose loads went behind a buffer keeps its extracted wire
# until it is routed again, so it is judged once only. The names of the new
# buffers start with the prefixes given for splits, macro outputs and other
# drivers.
proc fix_design_rules {split_name pin_name drive_name} {
  global max_fanout
  set resized  0
  set buffered 0
  set split    {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set violators [electrical_violators]
    puts "Design rules, pass $pass: [llength $violators] pins over a margin"
    set done    {}
    set changed 0
    foreach entry $violators {
      lassign $entry kind name
      set iterm  [sta::sta_to_db_pin [get_pins $name]]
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
      # A buffer of this pass drives a net with no wire yet (in trial E15,
      # the list from the pass's start named the far load of the buffer just
      # added beside u_raw_linebuf/u_control/_1626_, which was then sized up)
      set own 0
      foreach prefix [list $split_name $pin_name $drive_name] {
        if {[string match *$prefix* [$inst getName]]} {
          set own 1
        }
      }
      if {$own} {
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
        begin_changes
        while {[llength $loads] > $max_fanout} {
          set count [expr {min($max_fanout, [llength $loads] - $max_fanout + 1)}]
          buffer_loads [lrange $loads 0 [expr {$count - 1}]] $split_name$buffered
          puts "  fanout at $name: [llength $loads] loads, $count behind $split_name$buffered"
          incr buffered
          set loads [far_loads $driver]
        }
        dict set split $key 1
        incr changed
        continue
      }
      set larger [expr {[[$inst getMaster] isBlock] ? "" : [next_size $master]}]
      if {$larger ne "" && $kind eq "slew"} {
        begin_changes
        replace_cell [$inst getName] $larger
        puts "  $kind at $name: [$inst getName] $master -> $larger"
        incr resized
        incr changed
        continue
      }
      # A buffer beside the driver takes over its whole load, so it mends a
      # slew, and the capacitance of an SRAM output, whose own limit is
      # 64 fF. On run R5, A_DOUT[30] of u_merged_linebuf/u_upper_even read
      # 63.82 fF, of which 61.2 fF was the wire to its capture flip-flop,
      # placed 280 um away in the logic band. It does not mend a logic
      # cell's capacitance: the buffer's limit is the same 300 fF (trial
      # E16 put one beside each of 117 capture flip-flops,
      # sg13g2_sdfrbpq_2, for nothing). Such a load is mostly wire: on the
      # placement of a later run, captured[29] drives a repeater 385 um to
      # the east and three cells 320 to 480 um to the west. The loads on
      # the far load's side go behind a buffer halfway from the driver's
      # pin to their centre, off the macros, and the driver keeps the rest
      # and the wire up to the buffer.
      set loads [far_loads $driver]
      if {![[$inst getMaster] isBlock] && $kind eq "capacitance" && [llength $loads] > 0} {
        set group [far_side_loads $driver $loads]
        begin_changes
        buffer_loads $group $drive_name$buffered $driver sg13g2_buf_8 0.5
        puts "  $kind at $name: $master has no larger size, [llength $group] of [llength $loads] loads, those on the far load's side, behind $drive_name$buffered halfway to their centre"
        incr buffered
        dict set split $key 1
        incr changed
        continue
      }
      if {![[$inst getMaster] isBlock] && $kind ne "slew"} {
        puts "  $kind at $name: $master has no larger size, left"
        continue
      }
      if {[llength $loads] == 0} {
        puts "  $kind at $name: $master drives no load but antenna diodes, left"
        continue
      }
      set prefix [expr {[[$inst getMaster] isBlock] ? $pin_name : $drive_name}]
      begin_changes
      buffer_loads $loads $prefix$buffered $driver
      if {[[$inst getMaster] isBlock]} {
        puts "  $kind at $name: macro output, all loads behind $prefix$buffered"
      } else {
        puts "  $kind at $name: $master has no larger size, all loads behind $prefix$buffered"
      }
      incr buffered
      dict set split $key 1
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  puts "Design rules: $resized cells sized up, $buffered buffers added"
}

# Manhattan distance between two cells' origins, in database units
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A net over the slew margin whose loads lie more than 400 um from its
# driver gets a chain of up to eight sg13g2_buf_8, each beside the nearest
# load beyond 400 um of the one before and driving every load beyond it.
# The names of the new cells start with the prefix.
proc chain_repeaters {prefix} {
  set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
  set reach     [expr {400 * $dbu}]
  set repeaters 0
  set chained   {}
  foreach entry [pins_near_limits] {
    lassign $entry kind pin limit value
    if {$kind ne "slew"} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [net_driver $iterm]}]
    if {$driver eq "" || [clock_net $driver] || [dict exists $chained [[$driver getNet] getName]]} {
      continue
    }
    dict set chained [[$driver getNet] getName] 1
    for {set count 0} {$count < 8} {incr count} {
      set beyond {}
      foreach load [far_loads $driver] {
        if {[distance [$load getInst] [$driver getInst]] > $reach} {
          lappend beyond $load
        }
      }
      if {[llength $beyond] == 0} {
        break
      }
      set nearest [lindex $beyond end]
      lassign [[$nearest getInst] getLocation] x y
      set name $prefix$repeaters
      begin_changes
      insert_buffer -buffer_cell sg13g2_buf_8 \
        -load_pins [lmap load [concat $beyond [diodes_near $beyond]] {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      puts [format "  %s: %d loads from %.0f um on, beside %s" $name [llength $beyond] \
        [expr {[distance [$nearest getInst] [$driver getInst]] / double($dbu)}] [[$nearest getInst] getName]]
      set driver [net_driver $nearest]
      dict set chained [[$driver getNet] getName] 1
      incr repeaters
    }
  }
  puts "Repeaters: $repeaters on [dict size $chained] nets"
}
