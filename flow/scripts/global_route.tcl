# =============================================================================
# global_route.tcl
# Global routing, then timing and design-rule closure on its parasitics
# =============================================================================

source flow/scripts/eco_common.tcl
source flow/scripts/eco_sizing.tcl

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc elapsed {step} {
  puts [format "Step %-28s at %6.0f s" $step [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}
set stage_start [clock milliseconds]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# The legalizer keeps cells of no group out of every region, and the regions
# and macros cover the core, so repair buffers and antenna diodes found no
# site. Every cell is placed by now, and the regions are taken out.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Metal1 carries only cell pins and rails, as in placement. The reductions
# (layer_adjustments in eco_common.tcl) leave room on Metal2 and Metal3 for
# the pin access that the global router does not see, over the tracks that
# the floorplan put on the cell grid. Run G5's 146 overflows lay at the
# merged even channel's mouth on Metal3 and Metal5, so those two are reduced
# less than Metal2 (0.40 and 0.10). Reducing the channels alone by region
# raised the derated capacity far above the original in this router
# (GRT-0053 showed -1,357% on Metal3).
routing_layers

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] yMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set mouth  [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]

set channels {}
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
  set bottom [[$lower getBBox] yMax]
  set top    [[$upper getBBox] yMin]
  if {$top - $bottom > 10 * $dbu} {
    lappend channels [list [file dirname [file dirname [$upper getName]]] $bottom $top]
  }
}

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# An extra iteration against overflow takes about a minute at this size, so
# they stop at 20 and the remaining overflow is reported.
global_route \
  -congestion_iterations      20 \
  -congestion_report_file     $build_dir/5_1_congestion_first.rpt \
  -allow_congestion \
  -verbose
elapsed "global route"

# -----------------------------------------------------------------------------
# Views on the global routes
# -----------------------------------------------------------------------------

# Every mode at both corners, each from its own constraints with the port
# budgets resolved at that corner, as the sign-off command times them. The
# sessions that resolve them read the routes from this database.
write_db $build_dir/5_1_first.odb
resolve_modes 5_1_first $build_dir/5_1_first.odb routes
define_views 5_1_first routes
estimate_parasitics -global_routing
elapsed "views"

puts "Slack on the first routes"
report_slack
report_rule_margins
report_repair_cells

# insert_buffer places its cell through the detailed placer, which stopped
# on SIGFPE (in pointOffMacro) with global-route parasitics loaded until
# check_placement had built its grid.
check_placement

# -----------------------------------------------------------------------------
# Reset delay cells
# -----------------------------------------------------------------------------

set places_before [inst_places]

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

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------

# A net's capacitance on its global route lies within 20% of the extracted
# one for four nets in five (release 1.1, nets over 50 fF), so the repair
# here aims 20% under each slew and capacitance limit, and the ECO stage
# takes the few that routing moves over 90%. Repeaters are at least
# sg13g2_buf_2: in run F4, 64 repeaters sized for no wire were
# sg13g2_buf_1, one of which drove 364.7 fF once routed.
set rule_margins {slew 0.20 capacitance 0.20 fanout 0.0}

# Design rules, setup, then hold, which keeps the setup target where it is
# met. The BIST command nets run 2 mm along the macro column, where the
# halfway point of a repair lies on a macro and its buffer was left beside
# the driver (run R6, 2.714 ns of slew against 2.507), so a net still over
# the slew margin with loads beyond 400 um of its driver gets a chain of
# repeaters (chain_repeaters in eco_sizing.tcl). The new and resized cells
# are then legalized, and their nets routed again.
proc repair_round {round places_before} {
  global setup_target hold_margin build_dir

  set_dont_use sg13g2_buf_1
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_use sg13g2_buf_1
  chain_repeaters route${round}_repeater_
  fix_design_rules route${round}_split_ route${round}_pin_ route${round}_drive_
  elapsed "round $round design rules"

  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_gate_cloning
  elapsed "round $round setup"
  puts "Round $round after setup repair"
  report_slack

  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_target \
    -skip_buffer_removal -skip_pin_swap
  elapsed "round $round hold"
  puts "Round $round after hold repair"
  report_slack

  global_route -start_incremental -allow_congestion
  legalize_changed $places_before
  global_route -end_incremental \
    -congestion_report_file $build_dir/5_1_congestion.rpt \
    -verbose
  estimate_parasitics -global_routing
  elapsed "round $round routes"
  puts "Round $round on its routes"
  report_slack
  report_rule_margins
}

# Legalization and the new routes took the first round's worst setup path
# from +0.169 to -0.032 ns (release 1.1's 4_cts.odb), so a second round
# repairs what they moved.
repair_round 1 $places_before
repair_round 2 [inst_places]

write_guides $build_dir/5_1_groute.guide

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# A channel's nets reach the logic band across the west end of the channel,
# on the east-west layers. Each guide that crosses that line holds one track
# of its layer.
set counts {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMin] > $mouth || [$box xMax] <= $mouth || $layer ni {Metal3 Metal5}} {
      continue
    }
    foreach channel $channels {
      lassign $channel name bottom top
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        dict incr counts $name,$layer
      }
    }
  }
}

puts "Channel mouths at x = [expr {double($mouth) / $dbu}] um"
foreach channel [lreverse $channels] {
  lassign $channel name bottom top
  foreach layer {Metal3 Metal5} {
    set tracks   [expr {int(($top - $bottom) / double($dbu) / 0.42)}]
    set usable   [expr {int($tracks * (1.0 - [dict get $layer_adjustments $layer]))}]
    set used     [expr {[dict exists $counts $name,$layer] ? [dict get $counts $name,$layer] : 0}]
    puts [format "  %-18s %6.1f to %6.1f um  %-6s %4d of %4d tracks (%4d before adjustment)  %5.1f%%" \
      $name [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $layer $used $usable $tracks \
      [expr {100.0 * $used / $usable}]]
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Slack on the final routes"
report_slack
report_worst_paths
report_rule_margins
report_design_area
report_repair_cells

write_db $build_dir/5_1_groute.odb
elapsed "written"
