# =============================================================================
# power_split.tcl
# Workload power by unit and by class
# =============================================================================

source scripts/typical_corner.tcl

set odb_file  [expr {[info exists env(POWER_ODB)] ? $env(POWER_ODB) : "build/final/meadowfoam.odb"}]
set power_dir [expr {[info exists env(POWER_DIR)] ? $env(POWER_DIR) : "build/power"}]
set activity  [expr {[info exists env(POWER_ACTIVITY)] ? $env(POWER_ACTIVITY) : "$power_dir/activity"}]
set case      [expr {[info exists env(POWER_CASE)] ? $env(POWER_CASE) : "workload"}]
set spef_file [expr {[info exists env(POWER_SPEF)] ? $env(POWER_SPEF) : "$power_dir/parasitics/meadowfoam_typ.spef"}]
read_db $odb_file
read_constraints

set scene     [sta::find_scene typ]
set frequency [expr {1.0 / [get_property [get_clocks clk] period] * 1e9}]
set block     [ord::get_db_block]
set failures  0

proc value {table unit class} {
  return [expr {[dict exists $table $unit $class] ? [dict get $table $unit $class] : 0.0}]
}

proc fail {message} {
  global failures
  puts "power_split: $message"
  incr failures
}

source scripts/typical_parasitics.tcl
set parasitics_problem [read_typical_parasitics $spef_file power_split]
if {$parasitics_problem ne ""} {
  fail $parasitics_problem
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

set vcd $activity/$case.vcd
if {![file exists $vcd]} {
  puts "power_split: FAIL, no activity for the $case case ($vcd)"
  exit 1
}
read_vcd -scope power_activity/bench/dut $vcd
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "power_split: FAIL, no activity annotation report"
  exit 1
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power_split: %s activity on %.1f%% of the pins" $case $coverage]
if {$coverage < 95.0} {
  fail [format "activity reaches %.1f%% of the pins, 95%% needed" $coverage]
}
if {$parasitics_problem ne ""} {
  puts "power_split: FAIL, $failures problems"
  exit 1
}

# -----------------------------------------------------------------------------
# Macro accesses
# -----------------------------------------------------------------------------

source scripts/macro_energy.tcl

set energies [clock_pin_energies $sram_dir/lib/${sram}_typ_1p20V_25C.lib A_CLK]
foreach {kind condition} {read A_MEN&!A_WEN&A_REN write A_MEN&A_WEN&!A_REN} {
  if {![dict exists $energies $condition]} {
    puts "power_split: FAIL, no $kind energy in the macro's typical Liberty"
    exit 1
  }
  set energy($kind) [expr {[dict get $energies $condition] * 1e-12}]
}

set macro_rows {}
set reads_total  0.0
set writes_total 0.0
set clock_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name == $sram"] {
  set name   [get_full_name $inst]
  set reads  0.0
  set writes 0.0
  foreach {clock enable write} {A_CLK A_MEN A_WEN A_BIST_CLK A_BIST_MEN A_BIST_WEN} {
    set edges  [expr {[lindex [get_property [get_pins $name/$clock] activity] 0] / 2.0}]
    set active [lindex [get_property [get_pins $name/$enable] activity] 1]
    set duty   [lindex [get_property [get_pins $name/$write] activity] 1]
    set share  [expr {$active > 0 ? min(1.0, $duty / $active) : 0.0}]
    set reads  [expr {$reads + $edges * $active * (1 - $share) / $frequency}]
    set writes [expr {$writes + $edges * $active * $share / $frequency}]
    lappend clock_pins [get_pins $name/$clock]
  }
  lappend macro_rows [list $name $reads $writes]
  set reads_total  [expr {$reads_total + $reads}]
  set writes_total [expr {$writes_total + $writes}]
}
if {[llength $macro_rows] != 10} {
  fail "[llength $macro_rows] macros found, 10 expected"
}
set read_power  [expr {$reads_total * $energy(read) * $frequency}]
set write_power [expr {$writes_total * $energy(write) * $frequency}]

# The access energy is counted above, so STA sees the macro clock pins idle.
set_power_activity -pins $clock_pins -activity 0 -duty 0.5

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Cells that drive a clock net, as the tree stage marks them
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Buffers that the flow inserts, by the name prefixes of its commands
proc buffer_class {leaf} {
  if {[regexp {^hold} $leaf]} {
    return hold
  }
  if {[regexp {^(wire|fanout|load_slew|max_cap|max_length|repeater)} $leaf]} {
    return repeater
  }
  return repair
}

proc cell_class {inst} {
  global clock_cells sram
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set leaf   [lindex [split $name /] end]
  if {$master eq $sram} {
    return macro
  }
  if {[dict exists $clock_cells $name]} {
    return clock
  }
  if {[regexp {^sg13g2_(s?dfrbpq?|dllrq|dlhq|dlhrq|dfrbp)_} $master]} {
    return register
  }
  if {[regexp {^(spare|tie|FILLER|TAP|ANTENNA|PHY)} $leaf] || [regexp {^sg13g2_(fill|decap|antennanp|tiehi|tielo)} $master]} {
    return other
  }
  if {![string match _* $leaf] && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
    return [buffer_class $leaf]
  }
  return logic
}

# Unit of a cell: its top instance, or for a top-level clock buffer the unit
# named at the end of its net name
proc cell_unit {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+?)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {_(u_(?:raw|merged|white)_linebuf|u_[a-z]+_[a-z]+|u_[a-z]+)$} $name -> unit]} {
    return $unit
  }
  return top
}

# -----------------------------------------------------------------------------
# Register clock pins
# -----------------------------------------------------------------------------

# The registers are timed twice: with their activity, and with every pin but
# the clock held still, which leaves the clock pin's own internal power.
proc instance_powers {} {
  global scene
  set powers {}
  foreach inst [get_cells -hierarchical *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      dict set powers [$db_inst getName] [sta::instance_power $inst $scene]
    }
  }
  return $powers
}

set first  [instance_powers]
set design [lindex [sta::design_power $scene] 3]

set still_pins {}
set registers  0
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "register"} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N} || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      lappend still_pins $pin
    }
  }
}
set_power_activity -pins $still_pins -activity 0 -duty 0.5
set second [instance_powers]
puts "power_split: $registers registers, [llength $still_pins] data pins held still"

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set classes {macro_read macro_write macro_idle clock register_clock register_data logic hold repair repeater other}
set table  {}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $first $name]} {
    continue
  }
  set class [cell_class $inst]
  set unit  [cell_unit $inst]
  set total [lindex [dict get $first $name] 3]
  dict incr counts $class
  switch $class {
    macro {
      dict set table $unit macro_idle [expr {[value $table $unit macro_idle] + $total}]
    }
    register {
      set clock_part [lindex [dict get $second $name] 0]
      dict set table $unit register_clock [expr {[value $table $unit register_clock] + $clock_part}]
      dict set table $unit register_data [expr {[value $table $unit register_data] + $total - $clock_part}]
    }
    default {
      dict set table $unit $class [expr {[value $table $unit $class] + $total}]
    }
  }
}

# Access power by macro, shared by reads and writes of each macro
foreach row $macro_rows {
  lassign $row name reads writes
  regexp {^(u_[a-z_]+?)/} $name -> unit
  dict set table $unit macro_read  [expr {[value $table $unit macro_read] + $reads * $energy(read) * $frequency}]
  dict set table $unit macro_write [expr {[value $table $unit macro_write] + $writes * $energy(write) * $frequency}]
}

file mkdir $power_dir
set file [open $power_dir/power_split_$case.tsv w]
puts $file "unit\t[join $classes \t]\ttotal"
set line [format "%-18s" Unit]
foreach class $classes {
  append line [format " %9s" [string range $class 0 8]]
}
puts "$line     total"
set sums {}
set grand 0.0
foreach unit [lsort [dict keys $table]] {
  set line  [format "%-18s" $unit]
  set cells {}
  set sum   0.0
  foreach class $classes {
    set value [value $table $unit $class]
    append line [format " %9.3f" [expr {$value * 1e3}]]
    lappend cells [format "%.4f" [expr {$value * 1e3}]]
    set sum [expr {$sum + $value}]
    dict set sums $class [expr {([dict exists $sums $class] ? [dict get $sums $class] : 0.0) + $value}]
  }
  set grand [expr {$grand + $sum}]
  puts [format "%s %9.3f" $line [expr {$sum * 1e3}]]
  puts $file "$unit\t[join $cells \t]\t[format %.4f [expr {$sum * 1e3}]]"
}
set line  [format "%-18s" total]
set cells {}
foreach class $classes {
  append line [format " %9.3f" [expr {[dict get $sums $class] * 1e3}]]
  lappend cells [format "%.4f" [expr {[dict get $sums $class] * 1e3}]]
}
puts [format "%s %9.3f" $line [expr {$grand * 1e3}]]
puts $file "total\t[join $cells \t]\t[format %.4f [expr {$grand * 1e3}]]"
close $file

puts ""
puts "Macro accesses a clk cycle"
foreach row [lsort -index 0 $macro_rows] {
  lassign $row name reads writes
  puts [format "  %-44s %6.3f reads %6.3f writes" $name $reads $writes]
}
puts [format "power_split: %.3f reads and %.3f writes a clock, %.2f mW and %.2f mW" \
  $reads_total $writes_total [expr {$read_power * 1e3}] [expr {$write_power * 1e3}]]
puts "power_split: cells by class: $counts"
puts [format "power_split: %s total %.2f mW at %.1f MHz, typical corner, extracted parasitics" $case [expr {$grand * 1e3}] [expr {$frequency / 1e6}]]

# The sum must agree with the design total of the same activity
set design [expr {$design + $read_power + $write_power}]
puts [format "power_split: STA design total with the access power %.2f mW" [expr {$design * 1e3}]]
if {abs($design - $grand) > 0.001 * $design} {
  fail [format "the classes add up to %.3f mW, the design to %.3f mW" [expr {$grand * 1e3}] [expr {$design * 1e3}]]
}

if {$failures > 0} {
  puts "power_split: FAIL, $failures problems"
  exit 1
}
puts "power_split: PASS"
