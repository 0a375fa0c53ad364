# =============================================================================
# flat_spef.tcl
# SPEF with flat names, written and read back checked
# =============================================================================

# The hand-off netlist is flat, so every slash in a name is part of that name,
# and the tree stage also names buffers and nets after a gated net
# (clkbuf_leaf_0_u_color_recon/gated_clk). write_spef declares "/" and escapes
# only the slashes that the database holds escaped, so a reader that follows
# the standard takes the others for a hierarchy that the netlist lacks. On
# release 1.2's database OpenSTA found no instance (STA-1648) or net
# (STA-1650) for such names and left their nets without parasitics. Every
# slash in a name is therefore escaped, and the file declares "|", which no
# name contains. OpenSTA drops the escape in front of a character other than
# the divider, so it still finds the names of the hierarchical database, and
# escapes a slash again where the database holds it escaped. The session's
# divider must stay "/": set to "|", the tree stage's names are not found.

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
# Annotation
# -----------------------------------------------------------------------------

# Loads on the net of a driver pin or input port
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "flat_spef: driver $name of the annotation report not found"
    }
    set pin [sta::get_port_pin $port]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  return $loads
}

# Drivers without parasitics, those of them that have a load, and drivers
# with a load without them, from report_parasitic_annotation. A driver
# without a load (an unused input port, a tree stage's dummy load) has
# nothing to annotate. Works in openroad and in sta. A set read under a
# name is reported under that name.
proc annotation_misses {{spef_name ""}} {
  sta::redirect_string_begin
  if {$spef_name eq ""} {
    report_parasitic_annotation -report_unannotated
  } else {
    report_parasitic_annotation -name $spef_name -report_unannotated
  }
  set report [sta::redirect_string_end]
  if {![regexp -line {^Found (\d+) unannotated drivers\.$} $report -> unannotated_count]
      || ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $report -> partial_count]} {
    error "flat_spef: annotation report not understood: [string range $report 0 400]"
  }

  set unannotated {}
  set partial     {}
  set section     ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$section eq "unannotated"} {
      lappend unannotated $name
    } else {
      lappend partial $name
    }
  }
  if {[llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    error "flat_spef: annotation report lists [llength $unannotated] and [llength $partial] drivers, counts $unannotated_count and $partial_count"
  }

  set loaded {}
  foreach name $unannotated {
    if {[driver_loads $name] > 0} {
      lappend loaded $name
    }
  }
  return [list $unannotated $loaded $partial]
}

# -----------------------------------------------------------------------------
# Reader
# -----------------------------------------------------------------------------

# Reads the file into the current session and stops on any reader warning,
# any loaded driver left without parasitics, or a file whose names a reader
# could take for a hierarchy. The arguments go to read_spef.
proc read_flat_spef {path args} {
  set name [file tail $path]
  if {![file isfile $path]} {
    error "flat_spef: no file $path"
  }

  utl::teeStringBegin
  read_spef {*}$args $path
  set read_log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING STA-16\d\d\] (?!message limit)} $read_log]
  set missing  [regexp -all -line {^\[WARNING STA-16(48|50)\] (?!message limit)} $read_log]
  set capped   [expr {[regexp -line {^\[WARNING STA-16\d\d\] message limit} $read_log] ? " at least" : ""}]

  set spef_name ""
  set position [lsearch -exact $args -name]
  if {$position >= 0} {
    set spef_name [lindex $args [expr {$position + 1}]]
  }
  lassign [annotation_misses $spef_name] unannotated loaded partial
  set nets [spef_body_count $path {^\*D_NET }]
  puts [format "flat_spef: %s, %d nets,%s %d reader warnings (%d STA-1648 or STA-1650), %d drivers unannotated (%d with a load), %d partly" \
    $name $nets $capped $warnings $missing [llength $unannotated] [llength $loaded] [llength $partial]]

  set faults [spef_name_faults $path]
  if {$warnings > 0} {
    lappend faults "the reader gave$capped $warnings warnings on $name"
  }
  if {[llength $loaded] > 0 || [llength $partial] > 0} {
    foreach driver [lrange [concat $loaded $partial] 0 9] {
      puts "flat_spef: not annotated at $driver"
    }
    lappend faults "[llength $loaded] loaded drivers without parasitics and [llength $partial] with some loads without them"
  }
  foreach fault $faults {
    puts "flat_spef: $fault"
  }
  if {[llength $faults]} {
    error "flat_spef: [llength $faults] faults in $name"
  }
}
