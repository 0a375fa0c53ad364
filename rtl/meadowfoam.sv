// =============================================================================
// meadowfoam.sv
// Top level of the RGBW demosaic block
// =============================================================================

module meadowfoam
  import dms_pkg::*;
#(
  parameter int WHITE_DIRECTIONS = dms_pkg::WHITE_DIRECTIONS
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        axil_aclk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        axil_aresetn,
  input  logic        trst_n,

  // Pixel in
  input  logic [47:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Pixel out
  output logic [95:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // AXI4-Lite
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // TAP
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  // Scan
  input  logic        scan_enable,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_port_rst_n;
  logic core_rst_n;
  logic axil_port_rst_n;
  logic axil_rst_n;

  reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .scan_mode    (scan_mode),
    .port_reset_n (core_port_rst_n),
    .core_reset_n (core_rst_n)
  );

  reset_sync u_axil_reset_sync (
    .clk          (axil_aclk),
    .reset_n      (axil_aresetn),
    .scan_mode    (scan_mode),
    .port_reset_n (axil_port_rst_n),
    .core_reset_n (axil_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Shared control
  // ---------------------------------------------------------------------------

  logic              advance;
  logic              mbist_active;
  mbist_cmd_t        mbist_cmd;
  logic [MACROS-1:0] mbist_mismatch;
  logic              mbist_busy;
  logic              mbist_done;
  logic              mbist_pass;
  logic [MACROS-1:0] mbist_fail;
  logic              mbist_start;
  logic              tap_request;
  logic              tap_request_synced;
  logic              tap_acknowledge;
  frame_cfg_t        cfg_live;
  logic [3:0]        status_clear;
  logic [3:0]        status_flags;
  logic              in_stall_clear;
  logic              in_stall;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic             in_valid;
  beat_pos_t        in_pos;
  logic [1:0][23:0] in_data;
  frame_cfg_t       in_cfg;

  stream_in u_stream_in (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .advance       (advance),
    .clear         (mbist_active),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cfg_live      (cfg_live),
    .status_clear  (status_clear),
    .in_stall_clear (in_stall_clear),
    .out_valid     (in_valid),
    .out_pos       (in_pos),
    .out_data      (in_data),
    .cfg           (in_cfg),
    .status_flags  (status_flags),
    .in_stall      (in_stall)
  );

  // ---------------------------------------------------------------------------
  // Raw line buffer and gain merge
  // ---------------------------------------------------------------------------

  logic                  raw_valid;
  beat_pos_t             raw_pos;
  logic [2:0][1:0][23:0] raw_rows;

  raw_linebuf u_raw_linebuf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .advance        (advance),
    .clear          (mbist_active),
    .mbist_active   (mbist_active),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[3:0]),
    .in_valid       (in_valid),
    .in_pos         (in_pos),
    .in_data        (in_data),
    .out_valid      (raw_valid),
    .out_pos        (raw_pos),
    .out_rows       (raw_rows)
  );

  logic             merge_valid;
  beat_pos_t        merge_pos;
  logic [1:0][15:0] merge_data;
  frame_cfg_t       merge_cfg;

  gain_merge u_gain_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .advance     (advance),
    .clear       (mbist_active),
    .in_valid    (raw_valid),
    .in_pos      (raw_pos),
    .in_rows     (raw_rows),
    .cfg_in      (in_cfg),
    .out_valid   (merge_valid),
    .out_pos     (merge_pos),
    .out_data    (merge_data),
    .cfg         (merge_cfg)
  );

  // ---------------------------------------------------------------------------
  // Merged line buffer and white reconstruction
  // ---------------------------------------------------------------------------

  logic                  merged_valid;
  beat_pos_t             merged_pos;
  logic [4:0][1:0][15:0] merged_rows;

  merged_linebuf u_merged_linebuf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .advance        (advance),
    .clear          (mbist_active),
    .mbist_active   (mbist_active),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[7:4]),
    .in_valid       (merge_valid),
    .in_pos         (merge_pos),
    .in_data        (merge_data),
    .out_valid      (merged_valid),
    .out_pos        (merged_pos),
    .out_rows       (merged_rows)
  );

  logic                  white_valid;
  beat_pos_t             white_pos;
  logic [1:0][15:0]      white_data;
  logic [2:0][1:0][15:0] white_merged;
  frame_cfg_t            white_cfg;

  white_recon #(
    .WHITE_DIRECTIONS (WHITE_DIRECTIONS)
  ) u_white_recon (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .advance     (advance),
    .clear       (mbist_active),
    .in_valid    (merged_valid),
    .in_pos      (merged_pos),
    .in_rows     (merged_rows),
    .cfg_in      (merge_cfg),
    .out_valid   (white_valid),
    .out_pos     (white_pos),
    .out_white   (white_data),
    .out_merged  (white_merged),
    .cfg         (white_cfg)
  );

  // ---------------------------------------------------------------------------
  // White line buffer and color reconstruction
  // ---------------------------------------------------------------------------

  logic                  window_valid;
  beat_pos_t             window_pos;
  logic [2:0][1:0][15:0] window_white;
  logic [2:0][1:0][15:0] window_merged;

  white_linebuf u_white_linebuf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .advance        (advance),
    .clear          (mbist_active),
    .mbist_active   (mbist_active),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[9:8]),
    .in_valid       (white_valid),
    .in_pos         (white_pos),
    .in_data        (white_data),
    .in_side        (white_merged),
    .out_valid      (window_valid),
    .out_pos        (window_pos),
    .out_rows       (window_white),
    .out_side       (window_merged)
  );

  logic             rgb_valid;
  beat_pos_t        rgb_pos;
  logic [1:0][47:0] rgb_data;

  color_recon u_color_recon (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_enable (scan_enable),
    .advance     (advance),
    .clear       (mbist_active),
    .in_valid    (window_valid),
    .in_pos      (window_pos),
    .in_white    (window_white),
    .in_merged   (window_merged),
    .cfg_in      (white_cfg),
    .out_valid   (rgb_valid),
    .out_pos     (rgb_pos),
    .out_rgb     (rgb_data),
    .cfg         ()
  );

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  stream_out u_stream_out (
    .clk           (clk),
    .port_rst_n    (core_port_rst_n),
    .rst_n         (core_rst_n),
    .in_valid      (rgb_valid),
    .in_pos        (rgb_pos),
    .in_data       (rgb_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .advance       (advance)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  axil_regs u_axil_regs (
    .axil_aclk      (axil_aclk),
    .port_rst_n     (axil_port_rst_n),
    .rst_n          (axil_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .status_flags   (status_flags),
    .in_stall       (in_stall),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (mbist_fail),
    .cfg_live       (cfg_live),
    .status_clear   (status_clear),
    .in_stall_clear (in_stall_clear),
    .mbist_start    (mbist_start)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  // The request synchronizer is reset by trst_n, like the TAP that raises
  // the request and the acknowledge in u_mbist_ctrl, so that rst_n alone
  // leaves the handshake as it stands.
  sync_2ff u_tap_request_sync (
    .clk   (clk),
    .rst_n (trst_n),
    .d     (tap_request),
    .q     (tap_request_synced)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tap_rst_n       (trst_n),
    .start           (mbist_start),
    .tap_request     (tap_request_synced),
    .tap_acknowledge (tap_acknowledge),
    .cmd             (mbist_cmd),
    .mismatch        (mbist_mismatch),
    .active          (mbist_active),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .pass            (mbist_pass),
    .fail            (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  // The TAP takes trst_n directly, so it resets without a tck edge.
  jtag_tap u_jtag_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tap_tms),
    .tdi               (tap_tdi),
    .tdo               (tap_tdo),
    .mbist_request     (tap_request),
    .mbist_acknowledge (tap_acknowledge),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .mbist_fail        (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched by the flow, which drives scan_out.
  assign scan_out = '0;

endmodule
