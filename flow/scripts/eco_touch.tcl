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
# over a slew, capacitance or fanout limit: a driver is sized up, an SRAM
# output gets an sg13g2_buf_8 beside its pin, and a net over the fanout limit
# is split, as in the second round. Only the changed cells and their nets are
# routed again. With nothing over a limit, the database is written back as
# it is, with its fillers.

source flow/scripts/load.tcl
source flow/scripts/eco_common.tcl
source flow/scripts/eco_sizing.tcl

load_routed 5_5_before $build_dir/5_4_resize.odb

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

set resized  0
set buffered 0
set split    {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set violators [electrical_violators]
  puts "Design rules, pass $pass: [llength $violators] pins over a limit"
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
    dict set done $key 1
    if {$kind eq "fanout"} {
      set loads [far_loads $driver]
      if {[llength $loads] <= $max_fanout} {
        puts "  fanout at $name: [llength $loads] loads besides antenna diodes, left"
        continue
      }
      begin_changes
      while {[llength $loads] > $max_fanout} {
        set count [expr {min($max_fanout, [llength $loads] - $max_fanout + 1)}]
        buffer_loads [lrange $loads 0 [expr {$count - 1}]] touch_split_$buffered
        puts "  fanout at $name: [llength $loads] loads, $count behind touch_split_$buffered"
        incr buffered
        set loads [far_loads $driver]
      }
      dict set split $key 1
      incr changed
    } elseif {[[$inst getMaster] isBlock]} {
      begin_changes
      buffer_loads [far_loads $driver] touch_pin_$buffered $driver
      puts "  $kind at $name: macro output, all loads behind touch_pin_$buffered"
      incr buffered
      dict set split $key 1
      incr changed
    } else {
      set master [[$inst getMaster] getName]
      set larger [next_size $master]
      if {$larger eq ""} {
        puts "  $kind at $name: $master has no larger size, left"
        continue
      }
      begin_changes
      replace_cell [$inst getName] $larger
      puts "  $kind at $name: [$inst getName] $master -> $larger"
      incr resized
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "Design rules: $resized cells sized up, $buffered buffers added"

if {$started} {
  legalize_changed $places_before
  route_changed $places_before $pins_before 5_5
  repair_antennas_rounds 5_5
}
fill_and_connect

write_routed 5_5_after $build_dir/5_5_touch.odb
