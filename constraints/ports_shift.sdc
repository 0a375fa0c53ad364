# =============================================================================
# ports_shift.sdc
# Port budgets of the scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Core ports (clk)
# -----------------------------------------------------------------------------

# Every port gets 40% of the 40 ns tester period.
set core [at_mean_arrival clk]
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready rst_n scan_enable scan_mode scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid scan_out[*]}]
set_input_delay  {*}$core -max 16.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# -----------------------------------------------------------------------------
# AXI4-Lite ports (axil_aclk)
# -----------------------------------------------------------------------------

set axil [at_mean_arrival axil_aclk]
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_aresetn}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$axil -max 16.0 $axil_inputs
set_input_delay  {*}$axil -min 0.0  $axil_inputs
set_output_delay {*}$axil -max 16.0 $axil_outputs
set_output_delay {*}$axil -min 0.0  $axil_outputs

# -----------------------------------------------------------------------------
# TAP ports (tck)
# -----------------------------------------------------------------------------

set tap [at_mean_arrival tck]
set_input_delay  {*}$tap -max 16.0 [get_ports {tap_tms tap_tdi trst_n}]
set_input_delay  {*}$tap -min 0.0  [get_ports {tap_tms tap_tdi trst_n}]
set_output_delay {*}$tap -max 16.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0  [get_ports tap_tdo]
