# =============================================================================
# global_place.tcl
# Global placement, scan stitching and timing repair
# =============================================================================

source flow/scripts/load.tcl
read_db $build_dir/2_6_pdn.odb
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5, and Metal1 carries only cell pins and
# rails. The grid keeps Metal5 over the macros and TopMetal1 everywhere.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# With the default step coefficient of 1.05 the placer stopped on divergence
# at an overflow near 0.15 (GPL-0307). With 1.03 it converges, or on some
# runs reverts to its best snapshot and goes on. The target density lies a
# little above the regions' own, so that cells spread over their region.
global_placement -density 0.45 -max_phi_coef 1.03

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Registers are stitched by location into eight chains balanced to within one
# register. Within each clock the order is a serpentine over rows of the die,
# 40 um high, from the south edge, where the scan ports are. The clocks follow
# each other as listed, so that a chain passes from tck to clk, which the
# crossing bound covers, and from clk to axil_aclk, which are synchronous, but
# never between tck and axil_aclk, which have no common period. The TAP's
# falling-edge flip-flop then heads a chain of tck flip-flops.
set chains       8
set band_height  [expr {40 * $dbu}]
set scan_enable  [[$block findBTerm scan_enable] getNet]

# A chain must not end on the first stage of a synchronizer, where the
# capture would be metastable.
set first_stages {/first_stage|reset_sync/stages\W+0\W}

set registers {}
set stitched  0
set clock_of  {}
foreach clock {tck clk axil_aclk} {
  set domain {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    dict set clock_of $inst $clock
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend domain [list $band $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $domain]] {
    lappend registers [lindex $entry 2]
  }
  puts [format "  %-10s %6d registers" $clock [llength $domain]]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr stitched
  }
}
if {$stitched != [llength $registers]} {
  error "[expr {$stitched - [llength $registers]}] scan flip-flops have none of the three clocks"
}

# A flip-flop on the falling edge passes on, in mid-chain, the bit that the
# flip-flop before it took half a cycle earlier, and so holds no bit of its
# own. Each one therefore heads its chain.
set falling {}
foreach clock {axil_aclk clk tck} {
  foreach cell [all_registers -cells -fall_clock [get_clocks $clock]] {
    lappend falling [sta::sta_to_db_inst $cell]
  }
}
puts [format "  %-10s %6d registers" falling [llength $falling]]

# Where a chain passes from one clock to another, a latch that is open while
# the launching clock is low holds the bit for half a cycle, so the shift
# stands a skew of up to half a period between the clock ports either way.
# A flip-flop on the falling edge already launches half a cycle early and
# needs none.
set lockups 0

proc lockup_latch {launch data} {
  global block lockups
  set db     [ord::get_db]
  set name   "scan_lockup_$lockups"
  set latch  [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie    [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
  set output [odb::dbNet_create $block "${name}_q"]
  set high   [odb::dbNet_create $block "${name}_reset_b"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm Q] connect $output
  [$tie findITerm L_HI] connect $high
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$launch getGroup] ne "NULL"} {
      [$launch getGroup] addInst $inst
    }
  }
  puts [format "  %s after %s" $name [$launch getName]]
  incr lockups
  return $output
}

# A head on the falling edge would take scan_in and scan_enable half a cycle
# after the rising edges, where a tck that lags the other ports meets the
# tester's next cycle. Two latches, open while its clock is low, hold both
# from the rising edge of tck on, so the head takes them as a rising-edge
# head would. They share the head's own clock and reset nets, so that they
# open exactly when it captures and the enable is low in TAP reset.
proc head_latch {head name data} {
  global block
  set db     [ord::get_db]
  set latch  [odb::dbInst_create $block [$db findMaster sg13g2_dlhrq_1] $name]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE] connect [[$head findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [[$head findITerm RESET_B] getNet]
  [$latch findITerm Q] connect $output
  lassign [$head getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  if {[$head getGroup] ne "NULL"} {
    [$head getGroup] addInst $latch
  }
  puts [format "  %s before %s" $name [$head getName]]
  return $output
}

set total [llength $registers]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains)}]
  set order  [lrange $registers $first [expr {$first + $length - 1}]]
  incr first $length

  set heads {}
  set rest  {}
  foreach inst $order {
    if {$inst in $falling} {
      lappend heads $inst
    } else {
      lappend rest $inst
    }
  }
  set order [concat $heads $rest]

  # The same holds where the chain passes to another clock, since the
  # first stage would then drive the lockup latch as well as its second
  # stage (trial A5: the tck chain ended on u_acknowledge_sync's first stage
  # ahead of scan_lockup_0). Such a stage changes places with the nearest
  # register before it of its own clock that is no first stage and no head.
  for {set index 0} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set next [lindex $order [expr {$index + 1}]]
    if {![regexp $first_stages [$inst getName]]
        || ($next ne "" && [dict get $clock_of $next] eq [dict get $clock_of $inst])} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $order $other]
      if {[dict get $clock_of $candidate] eq [dict get $clock_of $inst]
          && $candidate ni $falling && ![regexp $first_stages [$candidate getName]]} {
        break
      }
    }
    if {$other < 0} {
      error "no register of its clock to take the place of [$inst getName] at the end of its run in chain $chain"
    }
    set order [lreplace $order $other $other $inst]
    set order [lreplace $order $index $index $candidate]
    puts "  chain $chain: [$inst getName] moved ahead of [$candidate getName]"
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set launch   ""
  foreach inst $order {
    if {$launch ne "" && $launch ni $falling && [dict get $clock_of $launch] ne [dict get $clock_of $inst]} {
      set previous [lockup_latch $launch $previous]
    }
    set enable $scan_enable
    if {$inst in $falling} {
      set index [lsearch $falling $inst]
      if {$launch eq ""} {
        set previous [head_latch $inst scan_lockup_head_${index}_data $previous]
      }
      set enable [head_latch $inst scan_lockup_head_${index}_enable $scan_enable]
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_$chain\_[llength [$block getNets]]"]
      [$inst findITerm Q] connect $previous
    }
    set launch $inst
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts [format "  chain %d: %5d registers, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The enable latches of the heads open on the falling edge, 20 ns after the
# rising edge, and the port budget leaves scan_enable 4 ns to reach them.
# Every other load therefore goes behind one buffer, where repair_design
# builds its fanout tree, and the latches take scan_enable from the port's
# own input buffer.
set tree_net    [odb::dbNet_create $block scan_enable_tree]
set tree_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_enable_tree_buffer]
foreach iterm [$scan_enable getITerms] {
  if {![string match scan_lockup_head_* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
[$tree_buffer findITerm A] connect $scan_enable
[$tree_buffer findITerm X] connect $tree_net
set head [lindex $falling 0]
lassign [$head getLocation] x y
$tree_buffer setLocation $x $y
$tree_buffer setPlacementStatus PLACED
if {[$head getGroup] ne "NULL"} {
  [$head getGroup] addInst $tree_buffer
}
puts "  scan_enable_tree_buffer drives [llength [$tree_net getITerms]] loads"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Synthesis gives each module one tie cell of each kind. They are split so
# that every tied pin gets its own, placed beside it.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Buffers and ties added by repair join the supply nets
global_connect

write_stage 3_1_global
