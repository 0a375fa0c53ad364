# =============================================================================
# eco_touch3.tcl
# Third design-rule pass, on the routed database of stage 5_7_fix
# =============================================================================

# The reasons are given in eco_touch.tcl, which this pass runs as it is. In
# trial F16, stage 5_7_fix's own routing took the output A_DOUT[22] of
# u_merged_linebuf/u_upper_even/u_sram/u_macro from under its 57.6 fF
# margin to 58.1 fF, on a net that the stage had not changed.

set touch_pass 3
source flow/scripts/eco_touch.tcl
