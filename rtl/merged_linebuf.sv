// =============================================================================
// merged_linebuf.sv
// Four lines of merged samples
// =============================================================================

module merged_linebuf
  import dms_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  scan_mode,
  input  logic                  advance,
  input  logic                  clear,

  // Memory BIST
  input  logic                  mbist_active,
  input  mbist_cmd_t            mbist_cmd,
  output logic [3:0]            mbist_mismatch,

  // Beat in
  input  logic                  in_valid,
  input  beat_pos_t             in_pos,
  input  logic [1:0][15:0]      in_data,

  // Rows n to n-4 of the beat
  output logic                  out_valid,
  output beat_pos_t             out_pos,
  output logic [4:0][1:0][15:0] out_rows
);

  logic                   clock_enable;
  logic                   macro_clk;
  logic [1:0]             read;
  logic [1:0]             write;
  logic [1:0][8:0]        address;
  logic [1:0][31:0]       write_line;
  logic [1:0][63:0]       upper_captured;
  logic [1:0][63:0]       lower_captured;
  logic [1:0][3:0][31:0]  stored;

  // ---------------------------------------------------------------------------
  // Macro clock
  // ---------------------------------------------------------------------------

  // MBIST keeps the clock running while the output is stalled.
  assign clock_enable = advance | mbist_active;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  linebuf_control #(
    .DATA_W (32),
    .LINES  (4)
  ) u_control (
    .clk          (macro_clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .mbist_active (mbist_active),
    .in_valid     (in_valid),
    .in_pos       (in_pos),
    .in_data      (in_data),
    .read         (read),
    .write        (write),
    .address      (address),
    .write_line   (write_line),
    .stored       (stored),
    .out_valid    (out_valid),
    .out_pos      (out_pos),
    .out_lines    (out_rows)
  );

  // Lines 1 and 2 in the upper macro, lines 3 and 4 in the lower
  assign stored[0] = {lower_captured[0], upper_captured[0]};
  assign stored[1] = {lower_captured[1], upper_captured[1]};

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  // The lower macro takes its new top line from the upper macro's capture, so
  // line 2 moves down to line 3 without leaving the channel.
  linebuf_channel #(
    .LINE_W (32)
  ) u_upper_even (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[0]),
    .write          (write[0]),
    .address        (address[0]),
    .write_line     (write_line[0]),
    .captured       (upper_captured[0]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[0])
  );

  linebuf_channel #(
    .LINE_W (32)
  ) u_lower_even (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[0]),
    .write          (write[0]),
    .address        (address[0]),
    .write_line     (upper_captured[0][63:32]),
    .captured       (lower_captured[0]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[1])
  );

  linebuf_channel #(
    .LINE_W (32)
  ) u_upper_odd (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[1]),
    .write          (write[1]),
    .address        (address[1]),
    .write_line     (write_line[1]),
    .captured       (upper_captured[1]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[2])
  );

  linebuf_channel #(
    .LINE_W (32)
  ) u_lower_odd (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[1]),
    .write          (write[1]),
    .address        (address[1]),
    .write_line     (upper_captured[1][63:32]),
    .captured       (lower_captured[1]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[3])
  );

endmodule
