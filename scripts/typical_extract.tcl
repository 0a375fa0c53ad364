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

# The file keeps the writer's divider "/", and the power checks read it under
# the session's own "/". The tree stage names its buffers and nets with an
# escaped slash (clkbuf_leaf_0_u_color_recon\/gated_clk), and a session that
# reads under "|", as the flow does with extract.tcl's files, finds none of
# those nets (STA-1648, STA-1650), 1,095 clock nets on release 1.3's routed
# database.
puts "typical_extract: $env(TYPICAL_SPEF)"
