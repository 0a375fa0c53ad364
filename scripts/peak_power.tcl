# =============================================================================
# peak_power.tcl
# Typical-corner power of both peak-load cases
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------

source scripts/typical_corner.tcl

set odb_file  [expr {[info exists env(POWER_ODB)] ? $env(POWER_ODB) : "build/final/meadowfoam.odb"}]
set power_dir [expr {[info exists env(POWER_DIR)] ? $env(POWER_DIR) : "build/power"}]
set activity  [expr {[info exists env(POWER_ACTIVITY)] ? $env(POWER_ACTIVITY) : "$power_dir/activity"}]
set spef_file [expr {[info exists env(POWER_SPEF)] ? $env(POWER_SPEF) : "$power_dir/parasitics/meadowfoam_typ.spef"}]
file mkdir $power_dir
file delete -force $power_dir/peak_case {*}[glob -nocomplain $power_dir/instance_power_*.tsv]
read_db $odb_file
read_constraints

set scene     [sta::find_scene typ]
set frequency [expr {1.0 / [get_property [get_clocks clk] period] * 1e9}]
set failures  0

proc fail {message} {
  global failures
  puts "peak_power: $message"
  incr failures
}

# Without the extracted parasitics no case is measured, so that no instance
# power reaches the IR check, but the activity is still judged.
source scripts/typical_parasitics.tcl
set parasitics_problem [read_typical_parasitics $spef_file peak_power]
if {$parasitics_problem ne ""} {
  fail $parasitics_problem
}

# -----------------------------------------------------------------------------
# Macro access energy
# -----------------------------------------------------------------------------

source scripts/macro_energy.tcl

set sram_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
set ports {
  A_CLK      {A_MEN A_WEN A_REN}
  A_BIST_CLK {A_BIST_MEN A_BIST_WEN A_BIST_REN}
}
set access_energy {}
foreach {clock enables} $ports {
  lassign $enables enable write read
  set energies [clock_pin_energies $sram_liberty $clock]
  foreach {kind condition} [list read "$enable&!$write&$read" write "$enable&$write&!$read"] {
    if {![dict exists $energies $condition]} {
      fail "no $kind energy for $clock in $sram_liberty"
      continue
    }
    dict set access_energy $clock $kind [dict get $energies $condition]
  }
}

# The grid estimate rests on these two figures.
foreach {kind planned} {read 68.9 write 80.0} {
  set energy [dict get $access_energy A_CLK $kind]
  puts [format "peak_power: Liberty %-5s energy %8.4f pJ, planned %5.1f pJ" $kind $energy $planned]
  if {abs($energy - $planned) > 0.1} {
    fail "the Liberty $kind energy differs from the planned $planned pJ"
  }
}

# Accesses are counted from the simulated pins. The macro clocks and enables
# are strongly correlated (one access a clock, half reads and half writes),
# which the product of independent probabilities that STA applies to a when
# condition cannot express, so the access power is taken from the macro clock
# edges and enable duties, and STA gives the rest with the clock pins idle.
proc macro_access_power {} {
  global access_energy ports
  set power 0.0
  foreach inst [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
    set name [get_full_name $inst]
    foreach {clock enables} $ports {
      lassign $enables enable write
      set edges  [expr {[lindex [get_property [get_pins $name/$clock] activity] 0] / 2.0}]
      set active [lindex [get_property [get_pins $name/$enable] activity] 1]
      set writes [lindex [get_property [get_pins $name/$write] activity] 1]
      set share  [expr {$active > 0 ? min(1.0, $writes / $active) : 0.0}]
      set energy [expr {$share * [dict get $access_energy $clock write] + (1 - $share) * [dict get $access_energy $clock read]}]
      set power  [expr {$power + $edges * $active * $energy * 1e-12}]
    }
  }
  return $power
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Group order of sta::design_power, four figures each (internal, switching,
# leakage, total)
set groups {total sequential combinational clock macro pad}
set macros [get_cells -hierarchical -filter "ref_name == $sram"]
set clock_pins {}
foreach inst $macros {
  lappend clock_pins [get_pins [get_full_name $inst]/A_CLK] [get_pins [get_full_name $inst]/A_BIST_CLK]
}

set results {}
foreach case {workload mbist} {
  set vcd $activity/$case.vcd
  if {![file exists $vcd]} {
    fail "no activity for the $case case ($vcd)"
    continue
  }
  read_vcd -scope power_activity/bench/dut $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    fail "no activity annotation report for the $case case"
    continue
  }
  set coverage [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "peak_power: %s activity on %.1f%% of the pins" $case $coverage]
  if {$coverage < 95.0} {
    fail [format "%s activity reaches %.1f%% of the pins, 95%% needed" $case $coverage]
    continue
  }
  if {$parasitics_problem ne ""} {
    continue
  }

  # Own figure for the access energy, STA for the rest of each macro
  set access [macro_access_power]
  set_power_activity -pins $clock_pins -activity 0 -duty 0.5
  set figures {}
  set values  [sta::design_power $scene]
  foreach group $groups index {0 4 8 12 16 20} {
    dict set figures $group [lrange $values $index [expr {$index + 3}]]
  }

  set internal  [expr {[lindex [dict get $figures sequential] 0] + [lindex [dict get $figures combinational] 0]}]
  set switching [expr {[lindex [dict get $figures sequential] 1] + [lindex [dict get $figures combinational] 1]}]
  set leakage   [expr {[lindex [dict get $figures sequential] 2] + [lindex [dict get $figures combinational] 2]}]
  set clock     [lindex [dict get $figures clock] 3]
  set macro     [expr {[lindex [dict get $figures macro] 3] + $access}]
  set total     [expr {$internal + $switching + $leakage + $clock + $macro}]
  dict set results $case [list $internal $switching $leakage $clock $macro $total $access]

  # Instance powers for the IR check, macros with their access power. The
  # first line names the parasitics, which the IR check requires.
  set file [open $power_dir/instance_power_$case.tsv w]
  puts $file "# parasitics\t$spef_file"
  set macro_share [expr {$access / [llength $macros]}]
  foreach inst [get_cells -hierarchical *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      set power [lindex [sta::instance_power $inst $scene] 3]
      if {[get_property $inst ref_name] eq $sram} {
        set power [expr {$power + $macro_share}]
      }
      puts $file "[$db_inst getName]\t$power"
    }
  }
  close $file
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts ""
puts [format "peak_power: %s at %.1f MHz, typical corner (1.20 V, 25 C)" $odb_file [expr {$frequency / 1e6}]]
puts "peak_power: extracted parasitics $spef_file"
puts [format "%-10s %9s %9s %9s %9s %9s %9s" Case Internal Switching Leakage Clock Macros Total]
puts [format "%-10s %9s %9s %9s %9s %9s %9s" "" mW mW mW mW mW mW]
set peak ""
foreach case [dict keys $results] {
  lassign [dict get $results $case] internal switching leakage clock macro total access
  puts [format "%-10s %9.2f %9.2f %9.3f %9.2f %9.2f %9.2f" $case \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$clock * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]
  if {$peak eq "" || $total > [lindex [dict get $results $peak] 5]} {
    set peak $case
  }
}
foreach case [dict keys $results] {
  puts [format "peak_power: %s macro accesses %.2f mW of the macro figure" $case [expr {[lindex [dict get $results $case] 6] * 1e3}]]
}

if {[dict size $results] != 2} {
  fail "[dict size $results] of 2 cases measured"
} else {
  set peak_power [lindex [dict get $results $peak] 5]
  puts [format "peak_power: peak case %s, %.2f mW, %.2f mW at 1.25 times" $peak [expr {$peak_power * 1e3}] [expr {$peak_power * 1.25e3}]]
  set file [open $power_dir/peak_case w]
  puts $file "$peak $peak_power"
  close $file
}

if {$failures > 0} {
  puts "peak_power: FAIL, $failures problems"
  exit 1
}
puts "peak_power: PASS"
