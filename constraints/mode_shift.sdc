# =============================================================================
# mode_shift.sdc
# Case analysis of the scan shift mode
# =============================================================================

# The tester holds both scan controls high for the whole shift, which
# bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]
