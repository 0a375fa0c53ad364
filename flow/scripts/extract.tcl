# =============================================================================
# extract.tcl
# Extracted parasitics of a routed database at the slow and fast corners
# =============================================================================

# Run in a session of its own: extraction reorders the wires of nets at
# off-grid pins into segments that the detailed router then refuses
# (DRT-1010), so the database that is repaired and routed is never extracted.
# EXTRACT_ODB names the database, EXTRACT_SPEF the prefix of the two files.

source flow/scripts/load.tcl
source flow/scripts/flat_spef.tcl
read_db $env(EXTRACT_ODB)

# Vias take the technology LEF's resistance a cut. The kit's extraction rules
# are nominal, and the slow and fast corners take the capacitance 12% above
# and below them, as the sign-off command scales its own extraction.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# Each adjust_rc scales the extracted values, not those of the call before,
# so each factor is taken against nominal. A factor of 0.88 / 1.12 here gave
# the fast file 0.786 of nominal.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_flat_spef $env(EXTRACT_SPEF)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_flat_spef $env(EXTRACT_SPEF)_fast.spef
