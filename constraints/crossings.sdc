# =============================================================================
# crossings.sdc
# Clock-domain crossings and asynchronous resets
# =============================================================================

# -----------------------------------------------------------------------------
# TAP and core clock
# -----------------------------------------------------------------------------

# MBIST requests and status pass between tck and clk through two-stage
# synchronizers with a handshake. Each crossing is bounded by one core period
# and has no hold check, because the two clocks have no phase relation.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Reset assertion is asynchronous and release is synchronized inside each
# domain, so the ports carry a one-period bound and no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n axil_aresetn trst_n}]
