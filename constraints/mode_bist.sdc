# =============================================================================
# mode_bist.sdc
# Case analysis of the memory BIST mode
# =============================================================================

# Scan is off while MBIST runs, as in mission mode.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# The sequencer's active flag is held set, so the macros take their BIST
# inputs and their clock gate stays open.
set mbist_active_pin {u_mbist_ctrl/active$*/Q}
set_case_analysis 1 [get_pins $mbist_active_pin]
