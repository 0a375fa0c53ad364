# =============================================================================
# eco_common.tcl
# Views, margins and procedures of the repair stages
# =============================================================================

# Shared by the repair on global routes (global_route.tcl), the ECO stage
# on the routed database (eco.tcl), the design-rule pass (eco_touch.tcl) and
# the final timing (final.tcl).

set flow_threads  [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]
set route_threads [expr {[info exists env(ROUTE_THREADS)] ? $env(ROUTE_THREADS) : 14}]
set_thread_count $flow_threads
set build_dir build/flow

source flow/scripts/route_rc.tcl
source flow/scripts/flat_spef.tcl

# -----------------------------------------------------------------------------
# Libraries, modes and margins
# -----------------------------------------------------------------------------

# Both corners' Liberty, each under its own file names, which the scenes
# below refer to.
foreach corner {slow fast} {
  source flow/scripts/corner_liberty.tcl
}

# The sign-off command's three modes, each timed at the slow and at the
# fast corner from its own constraints resolved at that corner.
set modes   {func shift bist}
set corners {slow fast}

# Hold is repaired to this slack in every mode and scene. Run R5 ended at
# +0.023 ns at the fast corner after repair to 0.04 ns in func alone.
set hold_margin 0.05

# Setup target at the slow corner, in every mode. Rerouting after a repair
# took up to 0.13 ns of it in release 1.1 (trial F17: +0.362 ns before
# detailed routing, +0.231 ns after).
set setup_target 0.36

# The platform's list. The clock_gate wrapper instantiates sg13g2_slgcp_1
# itself, and dont_use only stops the resizer from adding more.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# -----------------------------------------------------------------------------
# Sessions of their own
# -----------------------------------------------------------------------------

# Runs OpenROAD scripts side by side, flow_threads at a time, one thread
# each; every entry is {log script NAME=value ...}. A session that fails
# stops the stage with the end of its log.
proc run_sessions {entries} {
  global flow_threads
  for {set first 0} {$first < [llength $entries]} {incr first $flow_threads} {
    set running {}
    foreach entry [lrange $entries $first [expr {$first + $flow_threads - 1}]] {
      lassign $entry log script
      set command [list env FLOW_THREADS=1 {*}[lrange $entry 2 end] \
        openroad -no_init -no_splash -threads 1 -exit $script]
      lappend running [open "|$command >& $log" w] $log
    }
    foreach {channel log} $running {
      if {[catch {close $channel}]} {
        error "session failed, see $log:\n[exec tail -n 5 $log]"
      }
    }
  }
}

# Parasitics of a routed database, one file a corner (extract.tcl)
proc extract_corners {name odb} {
  global build_dir flow_threads
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$build_dir/$name FLOW_THREADS=$flow_threads \
    openroad -no_init -no_splash -threads $flow_threads -exit flow/scripts/extract.tcl \
    > $build_dir/logs/${name}_extract.log 2>@1
}

# Each mode's constraints resolved at each corner in a session of its own
# (port_budgets.tcl), from the corner's extracted parasitics or, with
# parasitics "routes", from the global routes in the database. With both
# corners loaded, the budgets count from a register near the mean of both
# (run F5). The crossings between clk and axil_aclk get the flow's own
# window (clock_pair_window.sdc) in the modes that run both clocks, unless
# window is 0.
proc resolve_modes {name odb parasitics {window 1}} {
  global build_dir modes corners
  set entries {}
  foreach mode $modes {
    foreach corner $corners {
      set spef [expr {$parasitics eq "routes" ? "routes" : "$build_dir/${name}_$corner.spef"}]
      lappend entries [list $build_dir/logs/${name}_budgets_${mode}_$corner.log flow/scripts/port_budgets.tcl \
        PB_ODB=$odb PB_MODE=$mode PB_CORNER=$corner PB_SPEF=$spef PB_SDC=$build_dir/${name}_${mode}_$corner.sdc]
    }
  }
  run_sessions $entries
  foreach mode $modes {
    foreach corner $corners {
      set file $build_dir/${name}_${mode}_$corner.sdc
      set channel [open $file]
      set text [read $channel]
      close $channel
      set count [regexp -all -line -- {^set_input_delay .*-reference_pin} $text]
      if {$count == 0} {
        error "$file holds no input budget with a reference pin"
      }
      if {$window && $mode in {func bist}} {
        set channel [open flow/clock_pair_window.sdc]
        set extra [read $channel]
        close $channel
        set channel [open $file a]
        puts $channel $extra
        close $channel
      }
      puts "Constraints $mode at $corner: $count input budgets with a reference pin"
    }
  }
}

# One scene for each mode and corner, each with the mode's constraints as
# resolved at that corner. A scene's mode must exist before its scene and
# its constraints after it: read into a mode that had no scene yet, the
# driving cells and loads of the ports were lost, and shift read 0.044 ns
# more setup slack at the slow corner than a session with that corner
# alone. A second read_sdc -mode went to the mode created last (OpenROAD
# 26Q2), so each mode is completed before the next one is made. Extracted
# parasitics are read by corner name beforehand (read_parasitics).
proc define_views {name {parasitics spef}} {
  global build_dir modes corners libraries dont_use_cells
  set empty $build_dir/${name}_empty.sdc
  set channel [open $empty w]
  puts $channel "# no constraints"
  close $channel
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_$corner
      read_sdc -mode $scene $empty
      if {$parasitics eq "routes"} {
        define_scene $scene -mode $scene -liberty [dict get $libraries $corner]
      } else {
        define_scene $scene -mode $scene -liberty [dict get $libraries $corner] -spef $corner
      }
      read_sdc -mode $scene $build_dir/${name}_${mode}_$corner.sdc
    }
  }

  # Wire figures a scene, once every scene exists: set for a scene while a
  # later one was still to come, they stopped OpenROAD on an assertion. On
  # extracted parasitics the resizer still needs them for the nets that it
  # adds (RSZ-0089 without them).
  foreach mode $modes {
    foreach corner $corners {
      route_rc $corner ${mode}_$corner
    }
  }
  set_dont_use $dont_use_cells
}

# The extracted parasitics of a routed database, one set a corner. The
# reader stops on any net that it leaves without parasitics: read under the
# session divider "|", the tree stage's 1,095 buffer nets, whose names hold
# an escaped slash, were left bare in trial A3's repair after routing.
proc read_parasitics {name} {
  global build_dir corners
  foreach corner $corners {
    read_flat_spef $build_dir/${name}_$corner.spef -name $corner
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_slack {} {
  foreach name [get_scenes] {
    set scene [sta::find_scene $name]
    puts [format "  %-10s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f ns" $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# The worst setup and hold path of every scene, with its ends, in the form
# that the run records compare with the sign-off command's slack check
proc report_worst_paths {} {
  foreach name [get_scenes] {
    foreach {kind delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $name -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        error "no $kind path in scene $name"
      }
      puts [format "Worst %-5s %-10s %8.4f ns  %s to %s" $kind $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# Worst hold slack over every scene, in ns
proc worst_hold {} {
  set worst {}
  foreach name [get_scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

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
# Routed databases
# -----------------------------------------------------------------------------

# Parasitics come from a session of their own (extract.tcl), since
# extraction reorders the wires of nets at off-grid port and macro pins into
# askew segments, and the detailed router then stopped on 90 such nets
# (DRT-1010, trials E4 and E5 on run F3's routed database).
proc load_routed {name odb} {
  read_db $odb
  extract_corners $name $odb
  resolve_modes $name $odb spef
  read_parasitics $name
  define_views $name
  puts "Routed database before repair"
  report_slack
  report_rule_margins
}

# The repaired database, written, extracted again and timed
proc write_routed {name odb} {
  write_db $odb
  extract_corners $name $odb
  read_parasitics $name
  puts "Routed database after repair"
  report_slack
  report_worst_paths
  report_rule_margins
  report_design_area
  report_repair_cells
}

source flow/scripts/repair_cells.tcl

# -----------------------------------------------------------------------------
# Design-rule margins
# -----------------------------------------------------------------------------

# Rerouting moves the capacitance of nets whose pins stay as they were. In
# run R5's stage 5_5_touch, 99.9% of such nets over 10 fF moved by 4.1% or
# less, and in trial E13 a capture flip-flop went from under 270 fF to
# 301.5 fF. Every repair therefore takes a slew or a capacitance over 90% of
# its limit. A fanout does not move with routing and is taken at the limit.
set rule_margins {slew 0.10 capacitance 0.10 fanout 0.0}

# Slew, capacitance and fanout of every pin over its margin in any scene, as
# {kind pin limit value} lists. The report is read in full: a line that does
# not parse stops the stage, and the count grows until the last pin of each
# kind lies under its margin.
proc pins_near_limits {} {
  global rule_margins
  for {set count 500} {$count <= 64000} {set count [expr {$count * 4}]} {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout \
      -max_count $count -digits 4 -no_line_splits]
    set kind    ""
    set found   {}
    set last    {}
    set listed  {}
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> heading]} {
        set kind $heading
        dict set listed $kind 0
        continue
      }
      if {[string trim $line] eq "" || [regexp {^(Pin\s|-+$)} $line]} {
        continue
      }
      if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(?:[-0-9.]+\s+)?\((MET|VIOLATED)\)$} \
            $line -> pin limit value]} {
        error "design-rule report: line not understood: $line"
      }
      dict incr listed $kind
      set over [expr {$value > $limit * (1.0 - [dict get $rule_margins $kind])}]
      dict set last $kind $over
      if {$over} {
        lappend found [list $kind $pin $limit $value]
      }
    }
    if {[dict size $listed] != 3} {
      error "design-rule report: expected slew, capacitance and fanout sections, found [dict keys $listed]"
    }
    set full 1
    dict for {kind number} $listed {
      if {$number >= $count && [dict get $last $kind]} {
        set full 0
      }
    }
    if {$full} {
      return [lsort -unique $found]
    }
  }
  error "design-rule report: more than 64000 pins near a limit"
}

# The closest slew and capacitance against the limit and the margin, and
# every such pin over its margin. Fanout counts antenna diodes here and is
# left to fix_design_rules (eco_sizing.tcl), which does not.
proc report_rule_margins {} {
  global rule_margins
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance \
    -max_count 1 -digits 4 -no_line_splits]
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(?:[-0-9.]+\s+)?\((MET|VIOLATED)\)$} $line -> pin limit value]} {
      puts [format "Closest %-11s %8.4f of %8.4f (margin %8.4f) at %s" $kind $value $limit \
        [expr {$limit * (1.0 - [dict get $rule_margins $kind])}] $pin]
    }
  }
  set over [lsearch -all -inline -not -index 0 [pins_near_limits] fanout]
  puts "Design rules: [llength $over] slew and capacitance pins over a margin"
  foreach entry $over {
    lassign $entry kind pin limit value
    puts [format "  %-11s %8.4f of %8.4f at %s" $kind $value $limit $pin]
  }
}

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

set layer_adjustments {
  Metal2 0.65
  Metal3 0.40
  Metal4 0.15
  Metal5 0.10
}

proc routing_layers {} {
  global layer_adjustments
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc start_incremental_route {} {
  routing_layers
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
  global build_dir route_threads flow_threads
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
  set_thread_count $route_threads
  detailed_route -output_drc $build_dir/${name}_drc.rpt -verbose 1
  set_thread_count $flow_threads
}

# Up to six antenna rounds; a round with nothing left is not run.
proc repair_antennas_rounds {name} {
  global build_dir route_threads flow_threads
  set_thread_count $route_threads
  for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $build_dir/${name}_drc.rpt -verbose 1
  }
  check_antennas -report_file $build_dir/${name}_antenna.rpt
  set_thread_count $flow_threads
}

proc fill_and_connect {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}
