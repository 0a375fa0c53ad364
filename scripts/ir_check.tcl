# =============================================================================
# ir_check.tcl
# Static drop and grid current density at 1.25 times peak
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set odb_file  [expr {[info exists env(POWER_ODB)] ? $env(POWER_ODB) : "build/final/meadowfoam.odb"}]
set power_dir [expr {[info exists env(POWER_DIR)] ? $env(POWER_DIR) : "build/power"}]
set out_dir   [expr {[info exists env(IR_DIR)] ? $env(IR_DIR) : "$power_dir/ir"}]

set supply        1.2
set load_scale    1.25
set drop_limit    [expr {0.02 * $supply}]
set density_bar   0.70
set tap_fractions {0 0.25 0.5 0.75 1}
set tap_layer     TopMetal1
set trunk_width   20.0
set pixel         5.0

file mkdir $out_dir
file delete -force $out_dir/load.txt
set failures 0

proc fail {message} {
  global failures
  puts "ir_check: FAIL, $message"
  incr failures
}

# Stops at once when a step cannot give its result
proc abort {message} {
  puts "ir_check: FAIL, $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

source scripts/typical_corner.tcl
if {![file exists $odb_file]} {
  abort "$odb_file not found"
}
read_db $odb_file

# With every activity at zero STA adds only leakage to the instance powers
# set below.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Load
# -----------------------------------------------------------------------------

if {[info exists env(IR_CASE)]} {
  set load_case $env(IR_CASE)
} elseif {[file exists $power_dir/peak_case]} {
  set file [open $power_dir/peak_case]
  set load_case [lindex [read $file] 0]
  close $file
} else {
  abort "no peak case in $power_dir/peak_case, run peak_power.tcl first"
}
set power_file $power_dir/instance_power_$load_case.tsv
if {![file exists $power_file]} {
  abort "$power_file not found"
}

# The powers must rest on extracted parasitics, which peak_power.tcl names
# in the first line.
set file [open $power_file]
if {[gets $file line] < 0 || ![regexp {^# parasitics\t(\S+)$} $line -> parasitics]} {
  close $file
  abort "$power_file does not name the extracted parasitics of its powers"
}
puts "ir_check: instance powers on the extracted parasitics $parasitics"

set total 0.0
set count 0
set lost  0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name power
  if {[$block findInst $name] eq "NULL"} {
    incr lost
    continue
  }
  set scaled [expr {$power * $load_scale}]
  set_pdnsim_inst_power -inst $name -power $scaled -corner typ
  set total [expr {$total + $scaled}]
  incr count
}
close $file
if {$count == 0 || $lost > 0} {
  abort "$count instance powers set and $lost names not in $odb_file"
}
puts [format "ir_check: %s case, %d instances, %.2f mW at %.2f times" $load_case $count [expr {$total * 1e3}] $load_scale]

# psm asks STA for the power of one instance at a time, which is slow unless
# the activities are already propagated.
set leakage [lindex [sta::design_power [sta::find_scene typ]] 3]
puts [format "ir_check: STA adds %.3f mW of leakage" [expr {$leakage * 1e3}]]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Each rail must have exactly one TopMetal1 pin at each of the five heights,
# on a trunk at the east end of the die.
set die_y0 [expr {[$die yMin] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set taps {}
foreach net {VDD VSS} {
  set boxes {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] != [llength $tap_fractions]} {
    fail "$net has [llength $boxes] pins, expected [llength $tap_fractions] taps"
  }
  foreach fraction $tap_fractions {
    set target [expr {$die_y0 + $fraction * ($die_y1 - $die_y0)}]
    set found  ""
    foreach box $boxes {
      set y0 [expr {[$box yMin] / $dbu}]
      set y1 [expr {[$box yMax] / $dbu}]
      if {[[$box getTechLayer] getName] eq $tap_layer && $y0 <= $target && $y1 >= $target} {
        set found $box
      }
    }
    if {$found eq ""} {
      fail "$net has no $tap_layer tap at $fraction of the height ($target um)"
      continue
    }
    set x [expr {([$found xMin] + [$found xMax]) / 2.0 / $dbu}]
    set y [expr {([$found yMin] + [$found yMax]) / 2.0 / $dbu}]
    if {$die_x1 - $x > 3 * $trunk_width} {
      fail "$net tap at $fraction of the height lies at x $x um, not on the east trunk"
    }
    dict lappend taps $net [list $x $y]
    puts [format "ir_check: %s tap %-4s %s %9.2f %9.2f" $net $fraction $tap_layer $x $y]
  }
}

# -----------------------------------------------------------------------------
# Current limits
# -----------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE of each layer, in mA/um for wires and mA a cut for
# vias, read from the technology LEF since odb does not keep it
set tech_lef [lindex [glob -nocomplain $platform_dir/lef/*tech*.lef] 0]
if {$tech_lef eq ""} {
  abort "no technology LEF in $platform_dir/lef"
}
set file  [open $tech_lef]
set layer ""
set current_limit {}
set resistance    {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
    dict set current_limit $layer $value
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set resistance $layer $value
  }
}
close $file
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
  if {![dict exists $current_limit $layer]} {
    abort "no DCCURRENTDENSITY for $layer in $tech_lef"
  }
  if {![dict exists $resistance $layer]} {
    abort "no RESISTANCE for $layer in $tech_lef"
  }
}

# The flow's set_layer_rc stores per-length fits for minimum-width signal
# wires in the database (Metal1 at 1.367 ohm a square, vias at 2 ohm), which
# put run G5's drop at 1.7 times its figure on the kit's values. Every grid
# layer takes the technology LEF's resistance before the grid is solved.
dict for {layer value} $resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $value
  }
}
puts "ir_check: layer resistances from $tech_lef: [join [lmap layer {Metal1 Via1 Metal5 TopVia1 TopMetal1} {format %s=%s $layer [dict get $resistance $layer]}] {, }]"

# -----------------------------------------------------------------------------
# Grid shapes
# -----------------------------------------------------------------------------

# Wires and vias of a net in buckets of 50 um, for the density of each psm
# connection. A wire entry holds its box, a via entry its box and cut count.
set bucket 50.0

proc bucket_keys {x0 y0 x1 y1} {
  global bucket
  set keys {}
  for {set i [expr {int(floor($x0 / $bucket))}]} {$i <= int(floor($x1 / $bucket))} {incr i} {
    for {set j [expr {int(floor($y0 / $bucket))}]} {$j <= int(floor($y1 / $bucket))} {incr j} {
      lappend keys "$i,$j"
    }
  }
  return $keys
}

proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    set params [$via getViaParams]
    set cuts   [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    if {$cuts > 0} {
      return [list [[$params getBottomLayer] getName] [[$params getTopLayer] getName] $cuts]
    }
    set boxes [$via getBoxes]
  } else {
    set via   [$box getTechVia]
    set boxes [$via getBoxes]
  }
  set cuts 0
  foreach shape $boxes {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cuts]
}

proc index_net {net} {
  global block dbu wires vias
  array unset wires
  array unset vias
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    lappend boxes {*}[$swire getWires]
  }
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  set via_count 0
  foreach box $boxes {
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {[$box isVia]} {
      lassign [via_cuts $box] bottom top cuts
      set entry [list $x0 $y0 $x1 $y1 $cuts $via_count]
      incr via_count
      foreach key [bucket_keys $x0 $y0 $x1 $y1] {
        lappend vias($bottom,$top,$key) $entry
      }
    } else {
      set layer [[$box getTechLayer] getName]
      foreach key [bucket_keys $x0 $y0 $x1 $y1] {
        lappend wires($layer,$key) [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

# Width across the current of the widest wire holding the point
proc wire_width {layer x y horizontal} {
  global bucket wires
  set key "$layer,[expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]"
  set width 0.0
  if {[info exists wires($key)]} {
    foreach box $wires($key) {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set width [expr {max($width, $horizontal ? $y1 - $y0 : $x1 - $x0)}]
      }
    }
  }
  return $width
}

# The via holding the point, or failing that the nearest within 5 um
proc find_via {bottom top x y} {
  global vias
  # psm may place the node of a pin's connection up to a few microns from
  # the via (run R1: 0.44 um below the rail's via, across a bucket edge), so
  # every bucket within the search distance is read.
  set search   5.0
  set best     ""
  set distance $search
  set seen     {}
  foreach bucket_key [bucket_keys [expr {$x - $search}] [expr {$y - $search}] \
                        [expr {$x + $search}] [expr {$y + $search}]] {
    set key "$bottom,$top,$bucket_key"
    if {![info exists vias($key)]} {
      continue
    }
    foreach via $vias($key) {
      if {[dict exists $seen [lindex $via 5]]} {
        continue
      }
      dict set seen [lindex $via 5] 1
      lassign $via x0 y0 x1 y1
      set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
      set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
      set gap [expr {hypot($dx, $dy)}]
      if {$gap <= $distance} {
        set best     $via
        set distance $gap
      }
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Maps
# -----------------------------------------------------------------------------

# Blue through green to red over 0 to 1, magenta above 1, dark grey where
# nothing was measured
proc color {value} {
  if {$value eq ""} {
    return {48 48 48}
  }
  if {$value > 1.0} {
    return {255 0 255}
  }
  set value [expr {max(0.0, $value)}]
  if {$value < 0.5} {
    set mix [expr {$value * 2}]
    return [list 0 [expr {int(255 * $mix)}] [expr {int(255 * (1 - $mix))}]]
  }
  set mix [expr {($value - 0.5) * 2}]
  return [list [expr {int(255 * $mix)}] [expr {int(255 * (1 - $mix))}] 0]
}

proc png_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

# One panel a rail side by side, north up, with a scale bar of 0 to 1 under
# them. Values are fractions of the limit.
proc write_map {file panels columns rows} {
  set gap   4
  set width [expr {[llength $panels] * ($columns + $gap) - $gap}]
  set raw   ""
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [binary format c 0]
    set index 0
    foreach panel $panels {
      if {$index > 0} {
        append line [string repeat [binary format ccc -1 -1 -1] $gap]
      }
      for {set column 0} {$column < $columns} {incr column} {
        set value [expr {[dict exists $panel $column,$row] ? [dict get $panel $column,$row] : ""}]
        append line [binary format ccc {*}[color $value]]
      }
      incr index
    }
    append raw $line
  }
  foreach row {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    set line [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
      set value [expr {$row < 4 ? "" : min(1.2, 1.2 * $column / ($width - 1))}]
      append line [binary format ccc {*}[expr {$row < 4 ? {255 255 255} : [color $value]}]]
    }
    append raw $line
  }
  set channel [open $file wb]
  puts -nonewline $channel [binary format c8 {-119 80 78 71 13 10 26 10}]
  png_chunk $channel IHDR [binary format IIccccc $width [expr {$rows + 14}] 8 2 0 0 0]
  png_chunk $channel IDAT [zlib compress $raw 9]
  png_chunk $channel IEND ""
  close $channel
}

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set columns     [expr {int(ceil(([$die xMax] - [$die xMin]) / $dbu / $pixel))}]
set rows        [expr {int(ceil(([$die yMax] - [$die yMin]) / $dbu / $pixel))}]
set drop_maps   {}
set limit_maps  {}
set worst_drop  {}
set worst_ratio {}

foreach net {VDD VSS} {
  set voltage_file $out_dir/$net.voltage.csv
  set current_file $out_dir/$net.current.csv
  file delete -force $voltage_file $current_file

  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner typ
  set start [clock seconds]
  utl::teeStringBegin
  set status [catch {
    analyze_power_grid -net $net -corner typ -enable_em \
      -em_outfile $current_file -voltage_file $voltage_file
  } message]
  set report [utl::teeStringEnd]
  puts "ir_check: $net analysed in [expr {[clock seconds] - $start}] s"
  if {$status} {
    abort "analyze_power_grid on $net: $message"
  }

  # psm report
  foreach section {"IR report" "EM analysis"} {
    if {[string first "########## $section" $report] < 0} {
      abort "no $section section for $net"
    }
  }
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $report -> psm_drop]
      || ![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $report -> psm_power]} {
    abort "the IR report for $net gives no worst drop or total power"
  }
  if {abs($psm_power - $total) > 0.01 * $total} {
    fail [format "psm drew %.2f mW on %s, %.2f mW were set" [expr {$psm_power * 1e3}] $net [expr {$total * 1e3}]]
  }

  # Drop at every instance terminal
  set file [open $voltage_file]
  if {[gets $file header] < 0 || ![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
    abort "$voltage_file has no header"
  }
  set map   {}
  set worst 0.0
  set lines 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set key  "[expr {int($x / $pixel)}],[expr {int($y / $pixel)}]"
    if {![dict exists $map $key] || [dict get $map $key] < $drop} {
      dict set map $key $drop
    }
    set worst [expr {max($worst, $drop)}]
    incr lines
  }
  close $file
  if {$lines == 0} {
    abort "$voltage_file holds no terminal"
  }
  set worst [expr {max($worst, $psm_drop)}]
  dict set worst_drop $net $worst
  dict for {key drop} $map {
    dict set map $key [expr {$drop / $drop_limit}]
  }
  lappend drop_maps $map

  # Current density of every wire and via connection
  index_net $net
  set file [open $current_file]
  if {[gets $file header] < 0 || ![string match "Node0 Layer,*Current*" $header]} {
    abort "$current_file has no header"
  }
  array unset via_current
  set map        {}
  set unassessed  0
  set on_pins     0
  set pin_current 0.0
  set lines       0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set current [expr {abs($current) * 1e3}]
    incr lines
    if {$layer0 eq $layer1} {
      if {$x0 == $x1 && $y0 == $y1} {
        continue
      }
      set horizontal [expr {$y0 == $y1}]
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      set width [wire_width $layer0 $x $y $horizontal]
      if {$width == 0.0} {
        # psm builds wires from the net's shapes and from the instances' own
        # supply pins. The pins belong to the cells and macros, not to the
        # grid, so they are counted and left out.
        incr on_pins
        set pin_current [expr {max($pin_current, $current)}]
        continue
      }
      set ratio [expr {$current / $width / [dict get $current_limit $layer0]}]
      set key   "[expr {int($x / $pixel)}],[expr {int($y / $pixel)}]"
      if {![dict exists $map $key] || [dict get $map $key] < $ratio} {
        dict set map $key $ratio
      }
      if {![dict exists $worst_ratio $net,$layer0] || [lindex [dict get $worst_ratio $net,$layer0] 0] < $ratio} {
        dict set worst_ratio $net,$layer0 [list $ratio $x $y]
      }
      continue
    }

    # A via joins adjacent routing layers, and a macro terminal joins its
    # pin to the instance node, which is not a wire.
    set bottom [$tech findLayer $layer0]
    set top    [$tech findLayer $layer1]
    if {[$bottom getRoutingLevel] > [$top getRoutingLevel]} {
      lassign [list $top $bottom $layer1 $layer0] bottom top layer0 layer1
    }
    if {[$top getRoutingLevel] - [$bottom getRoutingLevel] != 1} {
      continue
    }
    set via [find_via $layer0 $layer1 $x0 $y0]
    if {$via eq ""} {
      if {$current > 0.01} {
        incr unassessed
        if {$unassessed <= 5} {
          puts [format "ir_check: %s via %s-%s at (%.2f, %.2f) carries %.3f mA and matches no via" \
            $net $layer0 $layer1 $x0 $y0 $current]
        }
      }
      continue
    }
    set id "$layer0,$layer1,[lindex $via 5]"
    if {![info exists via_current($id)]} {
      set via_current($id) [list 0.0 $via]
    }
    lset via_current($id) 0 [expr {[lindex $via_current($id) 0] + $current}]
  }
  close $file
  if {$lines == 0} {
    abort "$current_file holds no connection"
  }
  puts [format "ir_check: %s, %d of %d connections lie on instance pins, largest %.3f mA" $net $on_pins $lines $pin_current]
  if {$unassessed > 0} {
    fail "$unassessed via connections of $net above 10 uA match no via"
  }

  # A via array shares its current evenly over its cuts.
  foreach id [array names via_current] {
    lassign $via_current($id) current via
    lassign [split $id ,] bottom top
    lassign $via vx0 vy0 vx1 vy1 cuts
    set cut_layer [[[$tech findLayer $bottom] getUpperLayer] getName]
    set ratio [expr {$current / max(1, $cuts) / [dict get $current_limit $cut_layer]}]
    set x   [expr {($vx0 + $vx1) / 2.0}]
    set y   [expr {($vy0 + $vy1) / 2.0}]
    set key "[expr {int($x / $pixel)}],[expr {int($y / $pixel)}]"
    if {![dict exists $map $key] || [dict get $map $key] < $ratio} {
      dict set map $key $ratio
    }
    if {![dict exists $worst_ratio $net,$cut_layer] || [lindex [dict get $worst_ratio $net,$cut_layer] 0] < $ratio} {
      dict set worst_ratio $net,$cut_layer [list $ratio $x $y]
    }
  }
  dict for {key ratio} $map {
    dict set map $key [expr {$ratio / $density_bar}]
  }
  lappend limit_maps $map
}

# Load of these solutions, for the tap current report
set file [open $out_dir/load.txt w]
puts $file "case\t$load_case"
puts $file [format "load_mw\t%.3f" [expr {$total * 1e3}]]
puts $file "parasitics\t$parasitics"
close $file

# Cell nearest to each densest point, fill and decap cells aside
set nearest {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(fill|decap|antennanp)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] / $dbu}]
  set y0  [expr {[$box yMin] / $dbu}]
  set x1  [expr {[$box xMax] / $dbu}]
  set y1  [expr {[$box yMax] / $dbu}]
  dict for {key worst} $worst_ratio {
    lassign $worst ratio x y
    set gap [expr {hypot(max(0.0, max($x0 - $x, $x - $x1)), max(0.0, max($y0 - $y, $y - $y1)))}]
    if {![dict exists $nearest $key] || [lindex [dict get $nearest $key] 0] > $gap} {
      dict set nearest $key [list $gap [$inst getName] [[$inst getMaster] getName]]
    }
  }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_map $out_dir/ir_map.png $drop_maps $columns $rows
write_map $out_dir/current_density_map.png $limit_maps $columns $rows
puts "ir_check: maps $out_dir/ir_map.png (VDD left, VSS right, full scale [expr {$drop_limit * 1e3}] mV)"
puts "ir_check: maps $out_dir/current_density_map.png (full scale [expr {int($density_bar * 100)}]% of the DC limit)"

puts ""
puts [format "%-5s %-10s %10s %10s" Rail Quantity Worst Limit]
foreach net {VDD VSS} {
  set drop [dict get $worst_drop $net]
  puts [format "%-5s %-10s %7.2f mV %7.2f mV" $net drop [expr {$drop * 1e3}] [expr {$drop_limit * 1e3}]]
  if {$drop > $drop_limit} {
    fail [format "%s drops %.2f mV, limit %.2f mV" $net [expr {$drop * 1e3}] [expr {$drop_limit * 1e3}]]
  }
}

puts ""
puts [format "%-5s %-10s %10s %10s %10s %10s  %s" Rail Layer Ratio Bar x y "Nearest cell"]
foreach key [lsort -dictionary [dict keys $worst_ratio]] {
  lassign [split $key ,] net layer
  lassign [dict get $worst_ratio $key] ratio x y
  lassign [dict get $nearest $key] gap name master
  puts [format "%-5s %-10s %9.1f%% %9.0f%% %10.2f %10.2f  %s (%s, %.2f um)" $net $layer \
    [expr {$ratio * 100}] [expr {$density_bar * 100}] $x $y $name $master $gap]
  if {$ratio > $density_bar} {
    fail [format "%s %s carries %.1f%% of its DC limit at (%.2f, %.2f)" $net $layer [expr {$ratio * 100}] $x $y]
  }
}

if {$failures > 0} {
  puts "ir_check: FAIL, $failures limits missed or checks not run"
  exit 1
}
puts "ir_check: PASS"
