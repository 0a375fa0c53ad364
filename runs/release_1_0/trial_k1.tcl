# =============================================================================
# trial_k1.tcl
# Trial K1: every clock gate moved to the centroid of the clock pins it drives
# =============================================================================
#
# Run from a copy of the repository whose build/flow/3_2_detail_r2.odb is the
# detailed placement of run R2 (the same SHA-256 as run R3's), then the tree
# stage as committed:
#
#   openroad -no_init -no_splash -exit runs/release_1_0/trial_k1.tcl
#   openroad -no_init -no_splash -exit flow/scripts/cts.tcl
#
# The trial ran with set_thread_count 4 in load.tcl (the flow pins 8). It is
# a trial of the tree only and is not part of the flow.

source flow/scripts/load.tcl
read_db build/flow/3_2_detail_r2.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sx 0; set sy 0; set n 0
  foreach it [$net getITerms] {
    if {[$it getInst] eq $inst} continue
    lassign [$it getAvgXY] f x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
  }
  set cx [expr {$sx / $n}]; set cy [expr {$sy / $n}]
  lassign [$inst getLocation] ox oy
  $inst setLocation $cx $cy
  puts [format "K1 %-45s group %s  %d sinks  from %.1f %.1f to %.1f %.1f" [$inst getName] \
    [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}] $n \
    [expr {$ox/double($dbu)}] [expr {$oy/double($dbu)}] [expr {$cx/double($dbu)}] [expr {$cy/double($dbu)}]]
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  puts [format "K1 legal %-45s %.1f %.1f" [$inst getName] [expr {$x/double($dbu)}] [expr {$y/double($dbu)}]]
}
estimate_parasitics -placement
report_worst_slack -max
write_db build/flow/3_2_detail.odb
