# =============================================================================
# adjust_rc_nominal.tcl
# Nominal parasitics of a routed database, as flow/scripts/extract.tcl reads it
# =============================================================================

# The reference for scripts/adjust_rc_report: the same via resistances and
# rules as extract.tcl, written before any adjust_rc. RC_ODB names the
# database, RC_SPEF the file. The lines repeat extract.tcl's rather than
# share them, since extract.tcl is an input of release 1.1's base stages and
# a change to it would rebuild the base.

source flow/scripts/load.tcl
source flow/scripts/flat_spef.tcl
read_db $env(RC_ODB)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_flat_spef $env(RC_SPEF)
