# =============================================================================
# typical_parasitics.tcl
# Extracted typical parasitics, read and checked
# =============================================================================

# Reads the nominal SPEF of scripts/typical_extract.tcl into the typ scene.
# Returns an empty string when every net with a load carries wire
# capacitance there, else the problem. A name that the reader cannot find
# (STA-1648, STA-1650) leaves its net on pin capacitance alone, which hides
# wire power.
proc read_typical_parasitics {spef tag} {
  if {![file exists $spef]} {
    return "no parasitics in $spef"
  }

  # Read under the session's divider "/": under "|" the names that the tree
  # stage gives after a gated net, which hold a slash, are not found
  # (flow/scripts/flat_spef.tcl). With -name as well, the file is annotated
  # but the typ scene's power does not use it, so -corner stands alone.
  utl::teeStringBegin
  set status [catch {read_spef -corner typ $spef} message]
  set log [utl::teeStringEnd]
  if {$status} {
    return "$spef could not be read: $message"
  }

  # The logger stops printing a message after 1000 lines, so the count is a
  # lower bound.
  set missing [regexp -all -line {^\[WARNING STA-16(?:48|50)\] .* not found\.$} $log]
  if {$missing > 0} {
    return "$missing names of $spef not found (STA-1648, STA-1650)"
  }

  sta::redirect_string_begin
  catch {report_parasitic_annotation -name typ}
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
    return "no parasitic annotation report for the typ scene"
  }

  # The tree builder's dummy loads, unused spare cells and unused inputs
  # drive nets of one terminal, which have no wire to extract.
  set scene    [sta::find_scene typ]
  set total    0.0
  set bare     {}
  set counted  0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}
        || [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
      continue
    }
    set wire  [$net wire_capacitance $scene max]
    set total [expr {$total + $wire}]
    incr counted
    if {$wire <= 0.0} {
      lappend bare [get_full_name $net]
    }
  }
  foreach name [lrange $bare 0 9] {
    puts "$tag: no wire capacitance on $name"
  }
  if {[llength $bare] + $partial > 0} {
    return "[llength $bare] unannotated and $partial partially annotated nets with $spef"
  }
  puts [format "%s: %d nets, %.1f pF of wire at the typical corner, %d drivers without a load" \
    $tag $counted [expr {$total * 1e12}] $unannotated]
  puts "$tag: every net with a load annotated from $spef"
  return ""
}
