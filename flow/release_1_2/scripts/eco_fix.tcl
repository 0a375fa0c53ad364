# =============================================================================
# eco_fix.tcl
# Repeaters, stray antenna diodes, design rules and late capture clocks
# =============================================================================

# Run R6 ended with two misses that the earlier rounds could not mend, and
# with one capacitance over its margin. The BIST command net from
# u_mbist_ctrl to bist_addr[0] of five collars runs 2 mm up the gap between
# the macros of each pair, where the design-rule pass finds no halfway site
# and leaves its buffer beside the driver (2.714 ns of slew, limit 2.507). A
# white reconstruction path read -0.138 ns of setup after the second
# round's routing, since its launch register's window gate branch is
# clocked 0.31 ns after its capture register's unit gate branch. And
# u_raw_linebuf/u_hg_odd/captured[39] drove 293.9 fF (limit 300, margin
# 270), most of it wire to an antenna diode left 950 um away. This stage
# chains repeaters along such a net, each placed beside the nearest load
# beyond 400 um of the one before; takes out antenna diodes stranded on a
# net over the capacitance margin and runs the design-rule pass again; and
# clocks later each register that captures a path under the setup target,
# where its other checks leave room, before any setup repair by sizing and
# pin swaps. Every change keeps the routed nets that it does not touch.

source flow/scripts/eco_common.tcl
source flow/scripts/eco_sizing.tcl

load_routed 5_7_before $build_dir/5_6_touch.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Manhattan distance between two cells' origins, in database units
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

remove_fillers
set places_before [inst_places]
set pins_before   [net_pins]

# -----------------------------------------------------------------------------
# Stray antenna diodes
# -----------------------------------------------------------------------------

# When the design-rule pass puts a net's far loads behind a buffer, the
# antenna diodes that the router's repair placed beside those loads stay on
# the driver's net, and the wire to them stays too. In run R6,
# u_raw_linebuf/u_hg_odd/captured[39] was split twice and rose from 271.7
# to 293.9 fF, since ANTENNA_123 still hung on its net 950 um away. A diode
# on a net over the capacitance margin that lies more than 50 um from every
# other pin of its net is moved beside the net's driver, and legalized there
# as a new cell; the antenna rounds after routing add a diode wherever one is
# still needed. A diode taken out instead made the antenna repair after
# routing stop with a segmentation fault while it placed a new diode, in
# trials F14 and F15 alike.
set stray [expr {50 * $dbu}]
set moved_diodes 0
foreach entry [pins_near_limits] {
  lassign $entry kind pin limit value
  if {$kind ne "capacitance"} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set diodes {}
  set others {}
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $diode} {
      lappend diodes [$other getInst]
    } else {
      lappend others [$other getInst]
    }
  }
  foreach cell $diodes {
    set nearest {}
    foreach other $others {
      set d [distance $cell $other]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest ne "" && $nearest > $stray} {
      puts [format "  %s: %s %.0f um from the nearest pin of its net, moved beside the driver" \
        $pin [$cell getName] [expr {$nearest / double($dbu)}]]
      $cell setLocation {*}[[$iterm getInst] getLocation]
      $cell setPlacementStatus PLACED
      dict unset places_before [$cell getName]
      incr moved_diodes
    }
  }
}
puts "Stray antenna diodes moved: $moved_diodes"
start_incremental_route

# -----------------------------------------------------------------------------
# Repeater chains
# -----------------------------------------------------------------------------

set reach     [expr {400 * $dbu}]
set repeaters 0
set chained   {}


foreach entry [pins_near_limits] {
  lassign $entry kind pin limit value
  if {$kind ne "slew"} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    set driver [net_driver $iterm]
  }
  if {$driver eq "" || [clock_net $driver] || [dict exists $chained [[$driver getNet] getName]]} {
    continue
  }
  dict set chained [[$driver getNet] getName] 1
  set count 0
  while {$count < 8} {
    set beyond {}
    foreach load [far_loads $driver] {
      if {[distance [$load getInst] [$driver getInst]] > $reach} {
        lappend beyond $load
      }
    }
    if {[llength $beyond] == 0} {
      break
    }
    set nearest [lindex $beyond end]
    lassign [[$nearest getInst] getLocation] x y
    set name fix_repeater_$repeaters
    insert_buffer -buffer_cell sg13g2_buf_8 \
      -load_pins [lmap load $beyond {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "  %s: %d loads from %.0f um on, beside %s" $name [llength $beyond] \
      [expr {[distance [$nearest getInst] [$driver getInst]] / double($dbu)}] [[$nearest getInst] getName]]
    set driver [net_driver $nearest]
    dict set chained [[$driver getNet] getName] 1
    incr repeaters
    incr count
  }
}
puts "Repeaters: $repeaters on [dict size $chained] nets"

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# The design-rule pass of the earlier rounds (fix_design_rules,
# eco_sizing.tcl) takes whatever is still over a margin.
fix_design_rules fix_split_ fix_pin_ fix_drive_

# -----------------------------------------------------------------------------
# Setup by a later capture clock
# -----------------------------------------------------------------------------

# Sizing on the routed database moves the sized cells, and the nets that are
# routed again around them cost the path what sizing gained: in trial F12
# the setup repair below read +0.117 ns before its routing and -0.057 ns
# after it. A register that captures a path under the setup target is
# therefore clocked later, by a delay cell between its leaf and its clock
# pin, where every other check at that register leaves room for it: hold
# at each of its data pins, in every mode and at both corners, keeps the
# hold margin with the cell's delay taken off, and the paths that it
# launches keep the setup target with the delay added. Only the register's
# clock net and the new cell's are routed again. The delays are the cells'
# at the slow corner with a light load, as run R6's tree shows them; the
# fast corner's are shorter, so hold is judged with the larger figure.
#
# The target is the flow's view at the slow corner. Trial F16 used 0.20 ns
# and gave +0.164 / +0.235 / +0.223 ns of setup in func / shift / bist in
# the sign-off command; trial F17 used 0.36 ns and gave +0.231 / +0.336 /
# +0.339 ns, with release 1.0 at +0.153 / +0.349 / +0.165 ns. The flow's
# view of shift's worst path, from the scan_in[0] port to the TAP's tdo
# flip-flop, reads 0.10 ns more than the sign-off command's, because the
# port budgets keep the later of two reference pins (Run R6 record,
# section 6).
set setup_target 0.36
set skew_cells {
  sg13g2_buf_2         0.11
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_dlygate4sd2_1 0.37
}

# A pin's worst slack over every scene, in ns; a pin that no path reaches
# counts as far from any limit
proc pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

set late_clocks 0
set captures {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
  set pin   [get_property $path endpoint]
  set slack [get_property $path slack]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    puts [format "  port %s: setup %.3f ns, left as it is" [get_full_name $pin] $slack]
    continue
  }
  set inst [$iterm getInst]
  if {[$inst findITerm CLK] eq "NULL"} {
    puts [format "  %s: setup %.3f ns, not a register, left as it is" [get_full_name $pin] $slack]
    continue
  }
  if {![dict exists $captures [$inst getName]]} {
    dict set captures [$inst getName] $slack
  }
}

# The largest delay that the register's other checks allow, up to the one
# needed. A scan data input (SCD) whose hold would fall under the margin
# gets a delay cell of the same kind ahead of it, where its setup in every
# mode leaves room for that; any other pin bars the delay.
foreach {name slack} $captures {
  set inst   [$block findInst $name]
  set needed [expr {$setup_target - $slack + 0.02}]
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || $term eq "CLK"} {
      continue
    }
    set pin [get_pins "$name/$term"]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $term [pin_slack $pin min] [pin_slack $pin max]
    } else {
      lappend outputs $term [pin_slack $pin max]
    }
  }
  if {[llength $outputs] == 0} {
    error "register $name: no output pin found"
  }
  set candidates {}
  foreach {cell delay} $skew_cells {
    set candidates [linsert $candidates 0 $cell $delay]
    if {$delay >= $needed} {
      break
    }
  }
  set chosen ""
  foreach {cell delay} $candidates {
    set ok 1
    set scan_delay 0
    foreach {term launch} $outputs {
      if {$launch - $delay < $setup_target} {
        set ok 0
      }
    }
    foreach {term hold setup} $inputs {
      if {$hold - $delay >= $hold_margin} {
        continue
      }
      if {$term eq "SCD" && $setup - $delay >= $setup_target} {
        set scan_delay 1
      } else {
        set ok 0
      }
    }
    if {$ok} {
      set chosen $cell
      break
    }
  }
  set verdict [format "%s: setup %.3f ns, needs %.3f; hold and setup at the inputs {%s}, launch {%s}" \
    $name $slack $needed $inputs $outputs]
  if {$chosen eq ""} {
    puts "  $verdict: left as it is"
    continue
  }
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set cell_name fix_late_clock_$late_clocks
  insert_buffer -buffer_cell $chosen -load_pins [get_pins "$name/CLK"] -location $location \
    -buffer_name $cell_name -net_name ${cell_name}_net
  if {$scan_delay} {
    insert_buffer -buffer_cell $chosen -load_pins [get_pins "$name/SCD"] -location $location \
      -buffer_name ${cell_name}_scan -net_name ${cell_name}_scan_net
  }
  puts "  $verdict: $cell_name, $chosen[expr {$scan_delay ? ", and one ahead of SCD" : ""}]"
  incr late_clocks
}
puts "Later capture clocks: $late_clocks"
report_slack

# -----------------------------------------------------------------------------
# Setup by sizing
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
puts "After setup repair"
report_slack

# -----------------------------------------------------------------------------
# Route and write
# -----------------------------------------------------------------------------

legalize_changed $places_before
route_changed $places_before $pins_before 5_7
repair_antennas_rounds 5_7
fill_and_connect

write_routed 5_7_after $build_dir/5_7_fix.odb
