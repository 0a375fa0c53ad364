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

# Each reset asserts at once and carries a one-period bound with no removal
# check. rst_n and axil_aresetn are released through the two-stage
# synchronizers u_core_reset_sync (clk) and u_axil_reset_sync (axil_aclk).
# trst_n has no synchronizer. The host releases it with tck stopped, so no
# tck edge falls in the removal window, and the clk flip-flops that it also
# clears (the MBIST request synchronizer, acknowledge and pending flag) hold
# 0 at their inputs when it is released.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n axil_aresetn trst_n}]
