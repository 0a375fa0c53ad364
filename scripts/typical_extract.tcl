# =============================================================================
# typical_extract.tcl
# Nominal parasitics of a routed database for the power checks
# =============================================================================

# TYPICAL_ODB must be a copy of the database, read in a session of its own,
# because extraction reorders the wires of nets at off-grid pins.
source flow/scripts/load.tcl
source flow/scripts/flat_spef.tcl
set_thread_count 3
read_db $env(TYPICAL_ODB)

# Rules and via resistances of flow/scripts/extract.tcl, without its corner
# scaling
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
file delete -force $env(TYPICAL_SPEF)
write_flat_spef $env(TYPICAL_SPEF)
if {![file exists $env(TYPICAL_SPEF)]} {
  error "typical_extract: no parasitics written for $env(TYPICAL_ODB)"
}

# The file declares the divider "|" and escapes every slash in a name
# (flow/scripts/flat_spef.tcl says why). scripts/peak_power.tcl and
# scripts/power_split.tcl read it with read_typical_parasitics
# (scripts/typical_parasitics.tcl).
puts "typical_extract: $env(TYPICAL_SPEF)"
