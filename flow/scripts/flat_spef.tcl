# =============================================================================
# flat_spef.tcl
# SPEF with flat names, written and read back checked
# =============================================================================

# The hand-off netlist is flat, so every slash in a name is part of that name,
# and the tree stage also names buffers and nets after a gated net
# (clkbuf_leaf_56_u_raw_linebuf/macro_clk_regs). write_spef declares "/" and
# leaves most of those slashes bare, and a reader then takes them for a
# hierarchy: OpenSTA found no instance (STA-1648) or net (STA-1650) and left
# the net without parasitics. Every slash in a name is therefore escaped, as
# the SPEF standard asks for any special character in a name, and the file
# declares "|", which no name contains. OpenSTA drops the escape in front of a
# character other than the divider, so it still finds the names of the
# hierarchical database, and finds a name that the database holds escaped by
# escaping it again.

set spef_header {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT) }

# Lines of the file's body that hold a match of an extended regular
# expression
proc spef_body_count {path pattern} {
  set script {grep -vE "$1" "$3" | grep -cE "$2" || true}
  return [exec sh -c $script sh $::spef_header $pattern $path]
}

# Faults of the file's own naming, as a list of sentences
proc spef_name_faults {path} {
  set name    [file tail $path]
  set faults  {}
  set channel [open $path]
  set divider ""
  while {[gets $channel line] >= 0 && [regexp $::spef_header $line]} {
    regexp {^\*DIVIDER (\S)$} $line -> divider
  }
  close $channel
  if {$divider ne "|"} {
    lappend faults "$name declares the divider \"$divider\", not \"|\""
  }
  set bare_slashes [spef_body_count $path {(^|[^\\])/}]
  if {$bare_slashes > 0} {
    lappend faults "$name has $bare_slashes lines with a slash that is not escaped"
  }
  set bare_bars [spef_body_count $path {(^|[^\\])[|]}]
  if {$bare_bars > 0} {
    lappend faults "$name has $bare_bars lines with a \"|\" in a name"
  }
  return $faults
}

# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

proc write_flat_spef {path} {
  write_spef $path
  if {![file exists $path]} {
    return
  }

  # The bare slashes are escaped after every escape has been taken off, so
  # that a slash that the database already holds escaped is escaped once.
  exec sed -i -E \
    -e {/^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT) /b} \
    -e {s/^\*DIVIDER \/$/*DIVIDER |/;t} \
    -e {s#\\/#/#g;s#/#\\/#g} $path

  set faults [spef_name_faults $path]
  if {[llength $faults]} {
    error "flat_spef: [join $faults {; }]"
  }
}

# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

# Reads the file into the current session and stops on any reader warning,
# any driver left without parasitics, or a file whose names a reader could
# take for a hierarchy. The arguments go to read_spef.
proc read_flat_spef {path args} {
  set name [file tail $path]
  if {![file isfile $path]} {
    error "flat_spef: no file $path"
  }

  utl::teeStringBegin
  read_spef {*}$args $path
  set read_log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-16\d\d\]} $read_log]
  set missing  [regexp -all -line {^\[WARNING STA-16(48|50)\]} $read_log]

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $report -> unannotated]
      || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $report -> partial]} {
    error "flat_spef: annotation report of $name not understood: $report"
  }
  set nets [spef_body_count $path {^\*D_NET }]

  puts [format "flat_spef: %s, %d nets, %d reader warnings (%d STA-1648 or STA-1650), %d drivers unannotated, %d partly" \
    $name $nets $warnings $missing $unannotated $partial]
  set faults [spef_name_faults $path]
  if {$warnings > 0} {
    lappend faults "the reader gave $warnings warnings on $name"
  }
  if {$unannotated > 0 || $partial > 0} {
    puts [join [lrange [split [string trim $report] \n] 0 20] \n]
    lappend faults "$unannotated drivers without parasitics and $partial with some loads without them"
  }
  foreach fault $faults {
    puts "flat_spef: $fault"
  }
  if {[llength $faults]} {
    error "flat_spef: [llength $faults] faults in $name"
  }
}
