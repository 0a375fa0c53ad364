# =============================================================================
# mode_func.sdc
# Case analysis of the functional mode
# =============================================================================

# Scan is off in mission mode, which removes the shift paths and the reset
# bypass from timing.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]
