# =============================================================================
# regions.tcl
# Placement regions of the units and channels
# =============================================================================

source flow/scripts/load.tcl
read_db $build_dir/2_3_pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Instance paths of each unit. Cells of no unit fill the band between the
# units, since the global placer cannot start them inside a region that is
# closed to them.
set unit_patterns {
  input   {u_stream_in/*}
  gain    {u_gain_merge/*}
  white   {u_white_recon/*}
  color   {u_color_recon/*}
  output  {u_stream_out/*}
  south   {u_axil_regs/* u_jtag_tap/* u_mbist_ctrl/* u_*_reset_sync/* u_tap_request_sync/*}
}

# A macro's channel cells (capture flops, write registers and collar) are the
# cells of its linebuf_channel, two levels above the macro.
set channel_levels 2

# Regions are sized for half their area in cells, which leaves the placer
# room at its target density and the resizer room for buffers.
set density 0.5

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set channel_of {}
foreach macro $macros {
  set path [join [lrange [split [$macro getName] /] 0 end-$channel_levels] /]
  dict set channel_of $path/ $macro
}

set members {}
set area    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit ""
  dict for {prefix macro} $channel_of {
    if {[string first $prefix $name] == 0} {
      set unit $macro
      break
    }
  }
  if {$unit eq ""} {
    dict for {candidate patterns} $unit_patterns {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit $candidate
          break
        }
      }
      if {$unit ne ""} {
        break
      }
    }
  }
  if {$unit eq ""} {
    set unit free
  }
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict lappend members $unit $inst
  dict set area $unit [expr {[dict get $area $unit] + [placed_area $inst]}]
}
foreach unit [dict keys $unit_patterns] {
  if {![dict exists $members $unit]} {
    error "unit $unit has no cells"
  }
}

# -----------------------------------------------------------------------------
# Region boxes
# -----------------------------------------------------------------------------

# Region edges are snapped to the site and row grid of the core.
proc make_region {name boxes insts} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set snapped {}
    foreach x [list $x0 $x1] {
      lappend snapped [expr {[$core xMin] + round(double($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    }
    foreach y [list $y0 $y1] {
      lappend snapped [expr {[$core yMin] + round(double($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    }
    lassign $snapped x0 x1 y0 y1
    odb::dbBox_create $region $x0 $y0 [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# Height in database units of a band across the logic band that holds the
# given area at the sizing density.
proc band_height {area} {
  global band_width density dbu
  return [expr {round($area * $dbu * $dbu / ($density * $band_width))}]
}

proc unit_area {args} {
  global area
  set total 0.0
  foreach unit $args {
    set total [expr {$total + [dict get $area $unit]}]
  }
  return $total
}

set band_x0    [$core xMin]
set band_x1    [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
set band_width [expr {$band_x1 - $band_x0}]

puts "Regions"

# Register file, TAP, MBIST sequencer and reset synchronizers along the
# south edge, by their pins.
set south_top [expr {[$core yMin] + [band_height [unit_area south]]}]
make_region south [list [list $band_x0 [$core yMin] $band_x1 $south_top]] [dict get $members south]

# The output stage at the west end of the band opposite the white channel,
# by the output pins, and color reconstruction beside it.
lassign [macro_span white_linebuf] low high
set height [band_height [unit_area color output]]
set y0     [expr {max(($low + $high - $height) / 2, $south_top)}]
set y1     [expr {$y0 + $height}]
set color_bottom $y0
set x      [expr {$band_x0 + round([unit_area output] * $dbu * $dbu / ($density * $height))}]
make_region output [list [list $band_x0 $y0 $x $y1]] [dict get $members output]
make_region color  [list [list $x $y0 $band_x1 $y1]] [dict get $members color]
set color_top $y1

# White reconstruction opposite the merged channels.
lassign [macro_span merged_linebuf] low high
set height [band_height [unit_area white]]
set y0     [expr {max(($low + $high - $height) / 2, $color_top)}]
set y1     [expr {$y0 + $height}]
set white_bottom $y0
make_region white [list [list $band_x0 $y0 $band_x1 $y1]] [dict get $members white]
set white_top $y1

# The input stage by the input pins, and gain merge opposite the raw channels.
lassign [macro_span raw_linebuf] low high
set height [band_height [unit_area input gain]]
set y0     [expr {min(max(($low + $high - $height) / 2, $white_top), [$core yMax] - $height)}]
set y1     [expr {$y0 + $height}]
if {$y0 < $white_top} {
  error "the units need more than the core height at a density of $density"
}
set input_bottom $y0
set input_top    $y1
set x      [expr {$band_x0 + round([unit_area input] * $dbu * $dbu / ($density * $height))}]
make_region input [list [list $band_x0 $y0 $x $y1]] [dict get $members input]
make_region gain  [list [list $x $y0 $band_x1 $y1]] [dict get $members gain]

# The rest of the logic band.
set free {}
foreach {y0 y1} [list $south_top $color_bottom $color_top $white_bottom $white_top $input_bottom $input_top [$core yMax]] {
  if {$y1 > $y0} {
    lappend free [list $band_x0 $y0 $band_x1 $y1]
  }
}
make_region free $free [dict get $members free]

# Each channel holds the cells of the two macros that face it, numbered from
# north to south.
set channel 0
foreach upper [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $macros] {
  if {[$upper getOrient] ne "R0"} {
    continue
  }
  set lower ""
  foreach macro $macros {
    if {[$macro getOrient] eq "MX" && [[$macro getBBox] yMax] <= [[$upper getBBox] yMin]} {
      if {$lower eq "" || [[$macro getBBox] yMax] > [[$lower getBBox] yMax]} {
        set lower $macro
      }
    }
  }
  set insts [concat [dict get $members $upper] [dict get $members $lower]]
  incr channel
  make_region channel_$channel [list [list [[$upper getBBox] xMin] [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]]] $insts
}

foreach region [$block getRegions] {
  set box   [lindex [$region getBoundaries] 0]
  set cells 0
  set total 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr cells
      set total [expr {$total + [placed_area $inst]}]
    }
  }
  set box_area 0.0
  foreach box [$region getBoundaries] {
    set box_area [expr {$box_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  }
  puts [format "  %-28s %6d cells %9.0f um2 in %9.0f um2 (%.2f)" [$region getName] $cells $total $box_area [expr {$total / $box_area}]]
}

write_stage 2_4_regions
