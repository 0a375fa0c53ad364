# =============================================================================
# metal_fill_extract.tcl
# Parasitics of the routed block with its metal fill
# =============================================================================

# The fill is drawn as wires of one ground net, so every fill shape counts as
# grounded. Real fill floats, and a floating shape adds less, so the figures
# are an upper bound. FILL_BOXES empty gives the unfilled block by the same
# method. The caller sets FILL_ODB, FILL_BOXES and FILL_SPEF (a prefix).

source flow/scripts/load.tcl
source flow/scripts/flat_spef.tcl
set_thread_count 4
read_db $env(FILL_ODB)

# Via resistance from the technology LEF, as the hand-off views take it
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
  }
}
close $tech_lef

# -----------------------------------------------------------------------------
# Fill as a ground net
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
if {$env(FILL_BOXES) ne ""} {
  set net [odb::dbNet_create $block metal_fill]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set layers {}
  set boxes [open $env(FILL_BOXES)]
  while {[gets $boxes line] >= 0} {
    lassign $line name left bottom right top
    if {![dict exists $layers $name]} {
      set found [$tech findLayer $name]
      if {$found eq "NULL"} {
        error "metal_fill_extract: no layer $name in the technology"
      }
      dict set layers $name $found
    }
    odb::dbSBox_create $wire [dict get $layers $name] \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}] FILLWIRE
    incr count
  }
  close $boxes
  if {$count == 0} {
    error "metal_fill_extract: $env(FILL_BOXES) holds no fill"
  }
}
puts "metal_fill_extract: $count fill shapes"

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The slow and fast corners take the capacitance 12% above and below the
# nominal rules, as the hand-off views do. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_flat_spef $env(FILL_SPEF)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_flat_spef $env(FILL_SPEF)_fast.spef
