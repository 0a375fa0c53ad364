# =============================================================================
# metal_fill_nets.tcl
# Wires that the metal fill keeps clear of, for one mode
# =============================================================================

# A net is guarded when its driver has less setup slack than FILL_GUARD_NS
# in the mode at the slow corner, and every clock net is guarded, since fill
# on a capture branch costs hold. The caller sets FILL_MODE, FILL_ODB,
# FILL_SPEF (slow corner), FILL_GUARD_NS and FILL_NETS (the output file,
# one wire rectangle a line in um, with clock or slack as the reason).

set mode   $env(FILL_MODE)
set corner slow
set guard  $env(FILL_GUARD_NS)

set mode_files {
  func  {clocks_func  mode_func  ports_func  crossings}
  shift {clocks_shift mode_shift ports_shift}
  bist  {clocks_func  mode_bist  ports_func  crossings}
}
if {![dict exists $mode_files $mode]} {
  error "metal_fill_nets: no such mode: $mode"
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
# Guarded nets
# -----------------------------------------------------------------------------

proc driver_slack {name} {
  set worst ""
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return ""
  }
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
    [get_ports -quiet -of_objects $net -filter "direction==input"]]
  foreach driver $drivers {
    set slack [get_property $driver slack_max]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set output [open $env(FILL_NETS) w]
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set nets   0
set clocks 0
set wires  0
set timed  0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set slack [driver_slack [$net getName]]
  if {$slack ne ""} {
    incr timed
  }
  if {!$clock && ($slack eq "" || $slack >= $guard)} {
    continue
  }
  incr nets
  incr clocks $clock
  set reason [expr {$clock ? "clock" : "slack"}]
  $walker begin [$net getWire]
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      puts $output [format "%s %.3f %.3f %.3f %.3f %s" [[$shape cget -layer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $reason]
      incr wires
    }
  }
}
close $output

# A session whose constraints time nothing would guard nothing.
if {$timed == 0} {
  error "metal_fill_nets: $mode times no net"
}
puts [format "metal_fill_nets: %s, %d nets under %.2f ns or on a clock (%d clock nets), %d wires, %d nets timed" \
  $mode $nets $guard $clocks $wires $timed]
