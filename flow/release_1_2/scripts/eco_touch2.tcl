# =============================================================================
# eco_touch2.tcl
# Second design-rule pass, on the routed database of the first (5_5_touch)
# =============================================================================

# The reasons are given in eco_touch.tcl, which this pass runs as it is.

set touch_pass 2
source flow/scripts/eco_touch.tcl
