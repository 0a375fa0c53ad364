# =============================================================================
# eco.tcl
# Incremental timing, design-rule and antenna repair on the routed database
# =============================================================================

# Only the cells that the repair adds, resizes or moves and the nets on their
# pins are routed again: a complete new route moved the channel detours away
# from those the repair had seen and left setup far worse (runs E1, E2).
#
# The stage times the flow's functional constraints, with both scan controls
# free, as every stage before it. A session with the sign-off command's three
# modes as scenes of their own (trial E4) timed the functional mode with
# ideal clocks, no wire delays and without the crossings' delay bounds, and
# read setup -1.45 ns at a TAP synchronizer that the sign-off command times
# well within its bound, so it was not used.

source flow/scripts/load.tcl
read_db $build_dir/5_2_route.odb

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------

# Parasitics come from a session of their own (extract.tcl), since
# extraction reorders the wires of nets at off-grid port and macro pins into
# askew segments, and the detailed router then stopped on 90 such nets
# (DRT-1010, trials E4 and E5 on run F3's routed database).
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

# -----------------------------------------------------------------------------
# Port budgets as the sign-off command takes them
# -----------------------------------------------------------------------------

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

extract_corners 5_3_before $build_dir/5_2_route.odb
set flow_sdc [list [port_budgets 5_3_before $build_dir/5_2_route.odb]]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

puts "Routed database before repair"
report_slack
report_check_types -max_slew -max_capacitance -max_fanout

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]

# The global router follows every change from here and routes the changed
# nets again at the end, beside the wires that stay.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Nets that a repair adds have no extracted parasitics and count as bare pins
# (EST-0027) until they are routed; the stage's second extraction at the end
# judges them. Estimates of placement or global routing cannot stand in for
# them: the resizer refuses to mix them with extracted parasitics (EST-0104),
# and the placement estimate read setup +0.028 ns where the extraction reads
# -0.217 ns on the same database (trial E8).
#
# Run F4 found 64 of the stage's repeaters to be sg13g2_buf_1, sized for no
# wire: wire9418 drove 364.7 fF (limit 300) and three more drove macro data
# inputs at up to 0.653 ns of slew (limit 0.595). Repeaters of this stage are
# therefore at least sg13g2_buf_2, and the margins allow for the routed wire
# that the resizer does not see.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20

# Run F4's worst func path ended in an sg13g2_xnor2_1, which has no larger
# size, driving 55 fF to its flip-flop, so sizing alone left it at -0.217 ns:
# setup repair may now also buffer and swap pins.
#
# Setup is repaired with both scan controls held low, as the sign-off
# command times func and bist: left free, the scan enable and the reset
# bypass of scan_mode read -0.32 and -0.15 ns on run E9 with the budgets
# above, on paths that no sign-off mode times.
set scan_controls [get_ports {scan_mode scan_enable}]
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
unset_case_analysis $scan_controls
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.04 -skip_buffer_removal -skip_pin_swap

# In shift mode the reset ports are timed against the register mean, and
# run F1 missed removal on the synchronizer stages by 0.015 ns at the fast
# corner, which hold repair does not mend. Each reset port gets a delay cell
# ahead of its synchronizer's stages.
set reset_loads {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {[regexp {^u_(core|axil)_reset_sync/stages} [$inst getName]] && $iterm ne "NULL"} {
    dict lappend reset_loads [[$iterm getNet] getName] [get_pins "[$inst getName]/RESET_B"]
  }
}
if {[dict size $reset_loads] != 2} {
  error "expected the stages of two reset synchronizers, found [dict keys $reset_loads]"
}
set delay_cells 0
dict for {net pins} $reset_loads {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pins \
    -buffer_name reset_delay_$delay_cells -net_name reset_delay_net_$delay_cells
  incr delay_cells
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]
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

# Every net whose pins changed, or that reaches a cell that is new, resized
# or moved, loses its wires and is routed again.
set places_after [inst_places]
set pins_after   [net_pins]
set changed_insts {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend changed_insts $name
  }
}
set changed_nets {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set rewired 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $changed_insts] cells new, resized or moved; [dict size $changed_nets] nets changed, $rewired of them with wires taken up"

global_route -end_incremental \
  -congestion_report_file $build_dir/5_3_congestion.rpt \
  -verbose


# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------

set_thread_count 14
detailed_route \
  -output_drc $build_dir/5_3_eco_drc.rpt \
  -verbose    1

# The detailed route stage leaves the antenna repair to this stage. Each
# round adds diodes beside the gates of the nets over the ratio and routes
# them in. Run E6 went from 91 nets to 13, 4, 2 and 1 in four rounds, so up
# to six are allowed; a round with nothing left is not run.
for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route \
    -output_drc $build_dir/5_3_eco_drc.rpt \
    -verbose    1
}
check_antennas -report_file $build_dir/5_3_antenna.rpt
set_thread_count 8

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

write_db $build_dir/5_3_eco.odb
extract_corners 5_3_after $build_dir/5_3_eco.odb
puts "Routed database after repair"
report_slack
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
