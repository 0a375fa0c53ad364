# =============================================================================
# views.tcl
# Hand-off views of the routed block
# =============================================================================

set odb_file  [expr {[info exists env(VIEWS_ODB)] ? $env(VIEWS_ODB) : "build/final/meadowfoam.odb"}]
set views_dir [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "build/views"}]
set corners   {slow typ fast}

set modes     {func shift bist}

set views {meadowfoam.v meadowfoam_pg.v meadowfoam.lef}
foreach corner $corners {
  lappend views meadowfoam_$corner.spef meadowfoam_$corner.lib
  foreach mode $modes {
    lappend views meadowfoam_${mode}_$corner.sdc
  }
}

source flow/scripts/flat_spef.tcl

# Layers that the abstract obstructs. Signals use Metal1 to Metal5 and the
# grid Metal5 and TopMetal1, and TopMetal2 stays free for the chip.
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Port bits of the top module, with their directions
proc verilog_ports {path} {
  set ports   {}
  set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;}
  foreach {line direction high low name} [regexp -all -inline -line $pattern [read_text $path]] {
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  return $ports
}

# Pins of the abstract by name, and the layers of its obstructions
proc lef_contents {path} {
  set pins   {}
  set layers {}
  set pin    ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {direction "" use "" shapes 0}
    } elseif {[regexp {^  OBS$} $line]} {
      set pin OBS
    } elseif {[regexp {^  END} $line]} {
      set pin ""
    } elseif {$pin eq "OBS"} {
      if {[regexp {^    LAYER (\w+)} $line -> layer]} {
        lappend layers $layer
      }
    } elseif {$pin ne "" && [regexp {^    (DIRECTION|USE) (\w+)} $line -> key value]} {
      dict set pins $pin [string tolower $key] [string tolower $value]
    } elseif {$pin ne "" && [regexp {^\s+RECT } $line]} {
      dict set pins $pin shapes [expr {[dict get $pins $pin shapes] + 1}]
    }
  }
  return [list $pins [lsort -unique $layers]]
}

# Each corner's parasitics read with the logical netlist and that corner's
# Liberty alone, as a tool that has no database reads them. Returns the
# failures.
proc netlist_annotation {corner} {
  global views_dir
  set spef meadowfoam_$corner.spef
  set script [join [list \
    "set corner $corner" \
    "source flow/scripts/corner_liberty.tcl" \
    "source flow/scripts/flat_spef.tcl" \
    "read_verilog $views_dir/meadowfoam.v" \
    "link_design meadowfoam" \
    "read_spef $views_dir/$spef" \
    {lassign [annotation_misses] unannotated loaded partial} \
    {puts "annotation: [llength $unannotated] [llength $loaded] [llength $partial]"}] \n]
  if {[catch {exec sta -no_init -no_splash << $script 2>@1} output]} {
    return [list "sta did not read $spef: [lindex [split $output \n] end]"]
  }

  set failures {}
  foreach line [regexp -all -inline -line {^Error.*$} $output] {
    lappend failures "sta on $spef: $line"
  }
  set warnings [regexp -all -line {^Warning} $output]
  if {$warnings > 0} {
    lappend failures "sta gave $warnings warnings on $spef with meadowfoam.v"
  }
  if {![regexp -line {^annotation: (\d+) (\d+) (\d+)$} $output -> unannotated loaded partial]} {
    lappend failures "sta gave no annotation report on $spef"
  } elseif {$loaded > 0 || $partial > 0} {
    lappend failures "sta left $loaded loaded drivers of meadowfoam.v without parasitics and $partial with some loads without them, from $spef"
  } else {
    puts "views: $spef with meadowfoam.v in sta, $unannotated drivers unannotated, none with a load"
  }
  return $failures
}

# Every view present and not empty, each mode's constraints with clocks and
# port budgets, every port of the netlist in the abstract and in each timing
# model, and parasitics that a reader without the database annotates in
# full. Returns the number of failures.
proc check_views {} {
  global views views_dir corners block_layers
  set failures {}

  foreach view $views {
    set path $views_dir/$view
    if {![file isfile $path] || [file size $path] == 0} {
      lappend failures "$view is missing or empty"
    } elseif {[regexp {^meadowfoam_(func|shift|bist)_\w+\.sdc$} $view]} {
      # A mode's constraints name its clocks and give its port budgets
      set text [read_text $path]
      foreach command {create_clock set_input_delay set_output_delay} {
        if {[string first $command $text] < 0} {
          lappend failures "$view has no $command"
        }
      }
    }
  }

  if {![llength $failures]} {
    set signals  [verilog_ports $views_dir/meadowfoam.v]
    set supplies [dict filter [verilog_ports $views_dir/meadowfoam_pg.v] script {name direction} {
      expr {![dict exists $signals $name]}
    }]
    if {![dict size $signals]} {
      lappend failures "meadowfoam.v declares no ports"
    }
    if {![dict size $supplies]} {
      lappend failures "meadowfoam_pg.v declares no supply ports"
    }

    # Abstract
    lassign [lef_contents $views_dir/meadowfoam.lef] pins layers
    dict for {name direction} $signals {
      if {![dict exists $pins $name]} {
        lappend failures "meadowfoam.lef has no pin $name"
        continue
      }
      set pin [dict get $pins $name]
      if {[dict get $pin direction] ne $direction || [dict get $pin use] ni {signal clock}} {
        lappend failures "meadowfoam.lef gives $name as [dict get $pin direction] [dict get $pin use], the netlist as $direction"
      }
      if {![dict get $pin shapes]} {
        lappend failures "meadowfoam.lef has no shape for pin $name"
      }
    }
    dict for {name direction} $supplies {
      if {![dict exists $pins $name]} {
        lappend failures "meadowfoam.lef has no supply pin $name"
        continue
      }
      set pin [dict get $pins $name]
      if {[dict get $pin use] ni {power ground} || ![dict get $pin shapes]} {
        lappend failures "meadowfoam.lef gives supply pin $name as [dict get $pin use] with [dict get $pin shapes] shapes"
      }
    }
    if {$layers ne [lsort $block_layers]} {
      lappend failures "meadowfoam.lef has obstructions on {$layers}, the block uses {$block_layers}"
    }

    # Timing models
    foreach corner $corners {
      set model    meadowfoam_$corner.lib
      set lib_pins {}
      set pattern  {pin\("([^"]+)"\) \{\s+direction : (\w+);}
      foreach {match name direction} [regexp -all -inline $pattern [read_text $views_dir/$model]] {
        dict set lib_pins $name $direction
      }
      dict for {name direction} $signals {
        if {![dict exists $lib_pins $name]} {
          lappend failures "$model has no pin $name"
        } elseif {[dict get $lib_pins $name] ne $direction} {
          lappend failures "$model gives $name as [dict get $lib_pins $name], the netlist as $direction"
        }
      }
    }

    # Parasitics
    foreach corner $corners {
      lappend failures {*}[spef_name_faults $views_dir/meadowfoam_$corner.spef]
      lappend failures {*}[netlist_annotation $corner]
    }
  }

  foreach failure $failures {
    puts "views: $failure"
  }
  if {[llength $failures]} {
    puts "views: FAIL, [llength $failures] failures in $views_dir"
  } else {
    puts "views: [llength $views] views in $views_dir, every port in the netlist, abstract and timing models, every loaded driver annotated"
  }
  return [llength $failures]
}

# VIEWS_CHECK_ONLY=1 checks the views already in the folder and writes none.
if {[info exists env(VIEWS_CHECK_ONLY)] && $env(VIEWS_CHECK_ONLY)} {
  exit [expr {[check_views] > 0}]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source flow/scripts/load.tcl
read_db $odb_file
set block [ord::get_db_block]

# Views of an earlier run go first, so that one left unwritten fails the check.
file mkdir $views_dir
foreach view $views {
  file delete $views_dir/$view
}

# Run time of each view, printed at the end
set times {}

proc timed {view script} {
  global times
  set start [clock milliseconds]
  uplevel 1 $script
  dict set times $view [expr {([clock milliseconds] - $start) / 1000.0}]
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Fill and decap cells have no signal pin and stay out of the logical netlist.
# The netlist with supply pins keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

timed netlist {
  write_verilog -remove_cells $physical $views_dir/meadowfoam.v
  write_verilog -include_pwr_gnd $views_dir/meadowfoam_pg.v
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

timed lef {
  write_abstract_lef $views_dir/meadowfoam.lef
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Generated vias take their resistance from the cut layer, where the flow's
# set_layer_rc left its estimate (Via1 2 ohm against 20 in the technology
# LEF). The LEF's values are put back before extraction.
set tech     [ord::get_db_tech]
set layer    ""
set tech_lef [open $platform_dir/lef/sg13g2_tech.lef]
foreach line [split [read $tech_lef] \n] {
  regexp {^LAYER (\w+)\s*$} $line -> layer
  if {[regexp {^END } $line]} {
    set layer ""
  }
  if {$layer ne "" && [regexp {^\s*RESISTANCE ([\d.]+) ;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
    [$tech findLayer $layer] setResistance $ohms
    puts [format "  %-8s %5.1f ohm a cut" $layer $ohms]
  }
}
close $tech_lef

timed extraction {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
}

# The rules hold one nominal model. The slow corner takes maximum RC and the
# fast one minimum RC, so their capacitance is scaled by 1.12 and 0.88, the
# spread that sign-off timing gives these rules; the typical corner takes the
# nominal model as it is.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

timed spef {
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_flat_spef $views_dir/meadowfoam_$corner.spef
    if {![file exists $views_dir/meadowfoam_$corner.spef]} {
      error "no parasitics written, $odb_file has no routed wires"
    }
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Each mode at each corner is resolved in a session of its own
# (mode_sdc.tcl): with both corners loaded, the port budgets counted from a
# register near the mean of the two.
foreach corner $corners {
  foreach mode $modes {
    timed sdc_${mode}_$corner {
      set env(VIEWS_ODB)    $odb_file
      set env(VIEWS_DIR)    $views_dir
      set env(VIEWS_MODE)   $mode
      set env(VIEWS_CORNER) $corner
      exec openroad -no_init -no_splash -threads [thread_count] -exit \
        flow/scripts/mode_sdc.tcl >@ stdout 2>@ stderr
    }
  }
}

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

# Each corner is modelled in a session of its own. With both corners loaded,
# the fast model came out with the slow corner's delays.
foreach corner $corners {
  timed liberty_$corner {
    set env(VIEWS_ODB)    $odb_file
    set env(VIEWS_DIR)    $views_dir
    set env(VIEWS_CORNER) $corner
    exec openroad -no_init -no_splash -threads [thread_count] -exit \
      flow/scripts/timing_model.tcl >@ stdout 2>@ stderr
  }
}

# -----------------------------------------------------------------------------
# Run times and check
# -----------------------------------------------------------------------------

dict for {view seconds} $times {
  puts [format "  %-14s %6.1f s" $view $seconds]
}
exit [expr {[check_views] > 0}]
