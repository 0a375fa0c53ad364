# =============================================================================
# pins.tcl
# Signal pins from the pin file
# =============================================================================

source flow/scripts/load.tcl
read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Pin file
# -----------------------------------------------------------------------------

# Each line holds an edge, a group and a pin or a bus range written from its
# first bit to its last.
set order {}
set file [open flow/meadowfoam.pins]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge group pin
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order $edge [list $group "$bus\[$bit\]"]
    }
  } else {
    dict lappend order $edge [list $group $pin]
  }
}
close $file

set listed {}
dict for {edge pins} $order {
  foreach entry $pins {
    lappend listed [lindex $entry 1]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] is missing from the pin file"
  }
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin file names $name, which is no port"
  }
}

# -----------------------------------------------------------------------------
# Group positions
# -----------------------------------------------------------------------------

# Each west group faces the macros whose channels feed or drain its unit.
set west_anchors {
  pixel_in   raw_linebuf
  pixel_out  white_linebuf
}

# West pins sit ten Metal3 tracks apart and south pins ten Metal2 tracks
# apart, with four empty slots between groups.
set west_pitch  [expr {round(4.2 * $dbu)}]
set south_pitch [expr {round(4.8 * $dbu)}]
set group_gap   4

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------

set groups {}
foreach entry [dict get $order west] {
  dict lappend groups [lindex $entry 0] [lindex $entry 1]
}
set previous_low [$core yMax]
dict for {group pins} $groups {
  lassign [macro_span [dict get $west_anchors $group]] low high
  set span   [expr {([llength $pins] - 1) * $west_pitch}]
  set y      [expr {($low + $high + $span) / 2}]
  set y      [expr {min($y, $previous_low - $group_gap * $west_pitch, [$core yMax])}]
  set y      [expr {$y / $west_pitch * $west_pitch}]
  if {$y - $span < [$core yMin]} {
    error "west group $group runs off the core"
  }
  foreach pin $pins {
    place_pin -pin_name $pin -layer Metal3 \
      -location [list 0.4 [expr {double($y) / $dbu}]] -pin_size {0.8 0.2}
    set y [expr {$y - $west_pitch}]
  }
  set previous_low [expr {$y + $west_pitch}]
  puts [format "  west  %-10s %4d pins from %8.2f down to %8.2f um" $group [llength $pins] \
    [expr {double($previous_low + $span) / $dbu}] [expr {double($previous_low) / $dbu}]]
}

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# The groups are centered on the logic band, west of the macro column.
set band_x1 [lindex [lsort -integer [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [$core xMax]}
}]] 0]
set slots  0
set group  ""
foreach entry [dict get $order south] {
  if {$group ne "" && [lindex $entry 0] ne $group} {
    incr slots $group_gap
  }
  set group [lindex $entry 0]
  incr slots
}
set x     [expr {([$core xMin] + $band_x1 - ($slots - 1) * $south_pitch) / 2}]
set x     [expr {$x / $south_pitch * $south_pitch}]
set group ""
foreach entry [dict get $order south] {
  lassign $entry next pin
  if {$group ne "" && $next ne $group} {
    incr x [expr {$group_gap * $south_pitch}]
  }
  set group $next
  place_pin -pin_name $pin -layer Metal2 \
    -location [list [expr {double($x) / $dbu}] 0.4] -pin_size {0.2 0.8}
  incr x $south_pitch
}

write_stage 2_3_pins
