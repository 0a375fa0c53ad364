# =============================================================================
# cts.tcl
# Clock trees, macro clock advance and timing repair
# =============================================================================

source flow/scripts/load.tcl
read_db $build_dir/3_2_detail.odb
read_constraints

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock network queries
# -----------------------------------------------------------------------------

# Latency of a pin in ns at the slow corner, midway between early and late as
# the port budgets take it.
proc latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc register_mean {clock} {
  return [mean_clock_arrival $clock slow]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The cell that clocks a pin through buffers only, and the buffers passed on
# the way up. The cell is empty where the clock comes from a port.
proc clock_source {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $driver $buffers]
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}

# The first clock gate below the port, for a gate that another gate feeds.
proc top_gate {gate} {
  while {1} {
    set above [lindex [clock_source [$gate findITerm CLK]] 0]
    if {$above eq ""} {
      return $gate
    }
    set gate $above
  }
}

# Slow-corner latencies of the clk registers, by the top clock gate above
# them, and "clk" for the registers that no gate feeds.
proc gate_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set gate [lindex [clock_source [sta::sta_to_db_pin $pin]] 0]
    set key  [expr {$gate eq "" ? "clk" : [[top_gate $gate] getName]}]
    dict lappend groups $key [expr {[dict get $corners slow] * 1e9}]
  }
  return $groups
}

# Macro clock pins by the clock gate that feeds them.
proc macro_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $name]
      dict lappend groups [[lindex [clock_source $iterm] 0] getName] $iterm
    }
  }
  return $groups
}

# The buffers that every pin of a group passes, nearest the gate last.
proc shared_buffers {iterms} {
  set shared [lindex [clock_source [lindex $iterms 0]] 1]
  foreach iterm [lrange $iterms 1 end] {
    set path [lindex [clock_source $iterm] 1]
    set shared [lmap inst $shared {expr {$inst in $path ? $inst : [continue]}}]
  }
  return $shared
}

# Buffers inserted in a chain ahead of one pin. Without a name of its own the
# buffer crashed the insertion.
set delay_buffers 0

proc delay_pin {iterm count} {
  global delay_buffers
  set pin      [sta_pin $iterm]
  lassign [$iterm getAvgXY] found x y
  set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin -location $location \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    incr delay_buffers
  }
}

# A buffer taken out, its loads moved to its input net.
proc bypass_buffer {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# -----------------------------------------------------------------------------
# Region membership
# -----------------------------------------------------------------------------

# As in detailed placement, new buffers join the nearest region, since the
# regions and macros cover the core and the legalizer keeps cells of no group
# out of every region.
proc join_regions {} {
  set block   [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      lappend regions [list [lindex [$region getGroups] 0] \
        [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box     [$inst getBBox]
    set x       [expr {([$box xMin] + [$box xMax]) / 2}]
    set y       [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best    0
    foreach entry $regions {
      lassign $entry group x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $group
        set best    $distance
      }
    }
    $nearest addInst $inst
    incr joined
  }
  puts "$joined new cells joined a region"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_clocks {} {
  foreach clock {clk axil_aclk tck} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e9}}]
      puts [format "  %-10s %-5s %5d registers  mean %6.3f  min %6.3f  max %6.3f  skew %6.3f ns" \
        $clock $corner [llength $times] [average $times] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  set mean   [register_mean clk]
  set groups [gate_groups]
  dict for {gate iterms} [macro_groups] {
    set times [lmap iterm $iterms {latency [sta_pin $iterm]}]
    set own   [dict get $groups [[top_gate [[ord::get_db_block] findInst $gate]] getName]]
    puts [format "  %-40s %2d macro clock pins  %6.3f to %6.3f ns, %5.3f ahead of the mean, %5.3f ahead of its own registers" \
      $gate [llength $iterms] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {$mean - [average $times]}] [expr {[average $own] - [average $times]}]]
  }
}

proc report_slack {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "  %-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold eight
# sinks at most. At 100 um between buffers the trunks took a repeater every
# 100 um and the clk tree 0.35 ns more insertion delay.
#
# Without a leaf buffer named, all 1,175 leaves were sg13g2_buf_16 driving 20
# to 40 fF (run G8), and the densest Metal1 supply segment of run F4 lay
# beside one. With sg13g2_buf_8 leaves (trial L8) the tree's estimated power
# at the slow corner fell from 32.1 to 24.0 mW, the worst register clock slew
# at the typical corner was 109 ps (limit 150) and setup after global routing
# -0.754 ns against -0.710. sg13g2_buf_4 leaves (trial L4) saved 12.2 mW but
# reached 150.2 ps of clock slew.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers     200 \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer       sg13g2_buf_8 \
  -repair_clock_nets \
  -apply_ndr                    none

# The tree builder leaves the root of a small tree with more than the kit's
# fanout of 8 (16 on tck). Such a net's loads are split by position into
# groups of eight, each behind a buffer of its own.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_8 \
      -load_pins [lmap load $group {sta_pin [lindex $load 2]}] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    incr split_buffers
  }
  puts "  [$inst getName]: [llength $loads] loads split over [expr {([llength $loads] + 7) / 8}] buffers"
}

# The tree builder hangs a few registers straight on trunk nets, which run
# hundreds of um between the buffers of the level below. Run F2 measured a
# clock slew of 470 ps at the typical corner (limit 150) at four capture
# flip-flops of u_merged_linebuf/u_upper_odd, each on such a net 400 um from
# its driver. Each register on a net that also feeds three clock buffers or
# more gets a leaf buffer of its own beside it, one stage as its peers have.
set leaf_buffers 0
foreach net [$block getNets] {
  set driver  ""
  set buffers 0
  set sinks   {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]] || $buffers < 3} {
    continue
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta_pin $iterm] \
      -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clock_leaf_$leaf_buffers -net_name clock_leaf_net_$leaf_buffers
    incr leaf_buffers
  }
}
puts "$leaf_buffers registers on trunk nets given a leaf buffer"

# Legalizing the tree moves its buffers, by up to 440 um where they landed
# over a macro, so the branches are measured on legal positions.
join_regions
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock trees as built"
report_clocks

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The tree builder balances gated branches coarsely, and the line buffer
# branches, whose registers lie in two channels each, came out up to 0.6 ns
# early. Buffers ahead of such a gate bring its registers to the clk mean.
set buffer_delay 0.10
set mean         [register_mean clk]
dict for {gate times} [gate_groups] {
  set count [expr {int(round(($mean - [average $times]) / $buffer_delay))}]
  if {$gate ne "clk" && $count > 0} {
    delay_pin [[$block findInst $gate] findITerm CLK] $count
    puts [format "  %-40s %2d buffers ahead of the gate" $gate $count]
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock advance
# -----------------------------------------------------------------------------

# The macro pins are clocked 0.5 ns ahead of the register mean, for the read
# path into the capture flip-flops. The tree builder delays a gate's macro
# branch to its registers with a chain of buffers, and each branch is set by
# taking buffers out of that chain, or by adding some where it is too early.
set macro_advance 0.5
set target        [expr {[register_mean clk] - $macro_advance}]
dict for {gate iterms} [macro_groups] {
  set offset [expr {[average [lmap iterm $iterms {latency [sta_pin $iterm]}]] - $target}]
  set count  [expr {int(round(abs($offset) / $buffer_delay))}]
  set shared [shared_buffers $iterms]
  if {$offset < 0} {
    delay_pin [[lindex $shared end] findITerm A] $count
    puts [format "  %-40s %2d buffers added to the macro branch" $gate $count]
    continue
  }
  set chain [lmap inst $shared {expr {[[[$inst findITerm X] getNet] getITermCount] == 2 ? $inst : [continue]}}]
  set count [expr {min($count, [llength $chain])}]
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    bypass_buffer $inst
  }
  puts [format "  %-40s %2d buffers taken out of the macro branch" $gate $count]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Synchronous clocks
# -----------------------------------------------------------------------------

# axil_aclk is clk divided by two outside the block, with rising edges
# aligned, so its far smaller tree is delayed to the clk mean at its root.
set offset [expr {[register_mean clk] - [register_mean axil_aclk]}]
set count  [expr {int(round($offset / $buffer_delay))}]
set root   [lindex [[[$block findBTerm axil_aclk] getNet] getITerms] 0]
delay_pin $root $count
puts [format "  axil_aclk %2d buffers at the root" $count]

join_regions
detailed_placement

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
puts "Clock trees after adjustment"
report_clocks
puts "Slack before repair"
report_slack

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The BIST command nets run from the sequencer at the south edge to all ten
# collars, over 2 mm, and placement left some at a slew of 3.2 ns. With a
# wire length limit of 1,000 um the repair buffered 453 nets, whose buffers
# were legalized beside the macros, and global routing overflowed over them.
repair_design
repair_setup
repair_timing -hold -hold_margin 0.03

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
puts "Clock trees after repair"
report_clocks
puts "Slack after repair"
report_slack
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# Buffers added by the tree and by repair join the supply nets
global_connect

write_stage 4_cts
