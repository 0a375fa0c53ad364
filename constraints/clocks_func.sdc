# =============================================================================
# clocks_func.sdc
# Clocks of the functional and BIST modes
# =============================================================================

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 8.695 -waveform {0 4.3475} [get_ports clk]

# -----------------------------------------------------------------------------
# AXI4-Lite clock
# -----------------------------------------------------------------------------

# The chip divides clk by two and delivers both with rising edges aligned, so
# the two are timed as synchronous.
create_clock -name axil_aclk -period 17.39 -waveform {0 8.695} [get_ports axil_aclk]

# -----------------------------------------------------------------------------
# Test clock
# -----------------------------------------------------------------------------

create_clock -name tck -period 50.0 -waveform {0 25.0} [get_ports tck]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_fanout 8 [current_design]
