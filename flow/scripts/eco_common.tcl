# =============================================================================
# eco_common.tcl
# Procedures of the repair rounds on a routed database
# =============================================================================

# Shared by the ECO stage (eco.tcl) and its second round (eco_resize.tcl);
# the reasons for each step are given in eco.tcl.

# -----------------------------------------------------------------------------
# Parasitics, port budgets and queries
# -----------------------------------------------------------------------------

proc extract_corners {name odb} {
  global build_dir
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$build_dir/$name \
    openroad -no_init -no_splash -threads 8 -exit flow/scripts/extract.tcl \
    > $build_dir/logs/${name}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

proc report_slack {} {
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts [format "  %-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f ns" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# The pins on each signal net, as instance and terminal names
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# With both corners loaded, the port budgets count from a register that is
# near the mean at both corners, and in run E9 it was clocked 0.20 ns before
# the slow corner's mean: the stage saw m_axis_tready at +0.087 ns, and the
# sign-off command, one corner at a time, at -0.137 ns (run F5). Each corner
# is resolved in a session of its own (port_budgets.tcl); the setup budgets
# (-max) are taken from the slow corner and the hold budgets (-min) from the
# fast one, everything else from the slow corner.
proc port_budgets {name odb} {
  global build_dir
  foreach corner {slow fast} {
    exec env PB_ODB=$odb PB_CORNER=$corner PB_SPEF=$build_dir/${name}_$corner.spef \
      PB_SDC=$build_dir/${name}_$corner.sdc \
      openroad -no_init -no_splash -threads 8 -exit flow/scripts/port_budgets.tcl \
      > $build_dir/logs/${name}_budgets_$corner.log 2>@1
  }
  set min_delay {^set_(input|output)_delay .* -min }
  set lines {}
  foreach {corner keep} {slow 0 fast 1} {
    set channel [open $build_dir/${name}_$corner.sdc]
    foreach line [split [read $channel] \n] {
      if {[regexp -- $min_delay $line] == $keep} {
        lappend lines $line
      }
    }
    close $channel
  }
  set count [llength [lsearch -all -regexp $lines $min_delay]]
  if {$count == 0} {
    error "no hold budget of a port in $build_dir/${name}_fast.sdc"
  }
  set channel [open $build_dir/${name}.sdc w]
  puts $channel [join $lines \n]
  close $channel
  puts "Port budgets: [llength $lines] lines, $count hold budgets from the fast corner"
  return $build_dir/${name}.sdc
}

# The routed database with its extracted parasitics and the port budgets
# resolved a corner at a time
proc load_routed {name odb} {
  global flow_sdc
  read_db $odb
  extract_corners $name $odb
  set flow_sdc [list [port_budgets $name $odb]]
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  puts "Routed database before repair"
  report_slack
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The repaired database, written, extracted again and timed
proc write_routed {name odb} {
  write_db $odb
  extract_corners $name $odb
  puts "Routed database after repair"
  report_slack
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
  report_design_area
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Design rules with no sg13g2_buf_1 and 20% margins, setup with both scan
# controls held low, then hold; further options go to setup repair.
proc repair_round {args} {
  set_dont_use sg13g2_buf_1
  repair_design -slew_margin 20 -cap_margin 20
  set scan_controls [get_ports {scan_mode scan_enable}]
  set_case_analysis 0 $scan_controls
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal {*}$args
  unset_case_analysis $scan_controls
  unset_dont_use sg13g2_buf_1
  repair_timing -hold -hold_margin 0.04 -skip_buffer_removal -skip_pin_swap
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

proc start_incremental_route {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion
}

# Only new and resized cells move in legalization
proc legalize_changed {places_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Every net whose pins changed, or that reaches a cell that is new, resized
# or moved, loses its wires and is routed again, globally and in detail.
proc route_changed {places_before pins_before name} {
  global build_dir
  set block [ord::get_db_block]
  set places_after [inst_places]
  set pins_after   [net_pins]
  set changed_insts {}
  dict for {inst place} $places_after {
    if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne $place} {
      lappend changed_insts $inst
    }
  }
  set changed_nets {}
  dict for {net pins} $pins_after {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
      dict set changed_nets $net 1
    }
  }
  foreach inst $changed_insts {
    foreach iterm [[$block findInst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  set rewired 0
  foreach net [dict keys $changed_nets] {
    set net [$block findNet $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO: [llength $changed_insts] cells new, resized or moved; [dict size $changed_nets] nets changed, $rewired of them with wires taken up"
  global_route -end_incremental \
    -congestion_report_file $build_dir/${name}_congestion.rpt \
    -verbose
  set_thread_count 14
  detailed_route -output_drc $build_dir/${name}_drc.rpt -verbose 1
}

# Up to six antenna rounds on the router's 14 threads; a round with nothing
# left is not run.
proc repair_antennas_rounds {name} {
  global build_dir
  for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $build_dir/${name}_drc.rpt -verbose 1
  }
  check_antennas -report_file $build_dir/${name}_antenna.rpt
  set_thread_count 8
}

proc fill_and_connect {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}
