// =============================================================================
// raw_linebuf.sv
// Two lines of high- and low-gain samples
// =============================================================================

module raw_linebuf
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

  // Beat in, {lg, hg} a pixel
  input  logic                  in_valid,
  input  beat_pos_t             in_pos,
  input  logic [1:0][23:0]      in_data,

  // Rows n, n-1 and n-2 of the beat
  output logic                  out_valid,
  output beat_pos_t             out_pos,
  output logic [2:0][1:0][23:0] out_rows
);

  logic                        clock_enable;
  logic                        macro_clk;
  logic [1:0]                  read;
  logic [1:0]                  write;
  logic [1:0][8:0]             address;
  logic [1:0][1:0][23:0]       write_line;
  logic [1:0][63:0]            hg_captured;
  logic [1:0][63:0]            lg_captured;
  logic [1:0][1:0][1:0][23:0]  stored;
  logic [1:0][23:0]            hg_write_line;
  logic [1:0][23:0]            lg_write_line;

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
    .DATA_W (48),
    .LINES  (2)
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

  // ---------------------------------------------------------------------------
  // Gain planes
  // ---------------------------------------------------------------------------

  // A macro line holds the two pixels of one plane, left pixel low.
  for (genvar parity = 0; parity < 2; parity++) begin : g_plane
    assign hg_write_line[parity] = {write_line[parity][1][11:0], write_line[parity][0][11:0]};
    assign lg_write_line[parity] = {write_line[parity][1][23:12], write_line[parity][0][23:12]};

    for (genvar line = 0; line < 2; line++) begin : g_line
      for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
        assign stored[parity][line][pixel] = {lg_captured[parity][24*line+12*pixel +: 12],
                                              hg_captured[parity][24*line+12*pixel +: 12]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  linebuf_channel #(
    .LINE_W (24)
  ) u_hg_even (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[0]),
    .write          (write[0]),
    .address        (address[0]),
    .write_line     (hg_write_line[0]),
    .captured       (hg_captured[0]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[0])
  );

  linebuf_channel #(
    .LINE_W (24)
  ) u_lg_even (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[0]),
    .write          (write[0]),
    .address        (address[0]),
    .write_line     (lg_write_line[0]),
    .captured       (lg_captured[0]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[1])
  );

  linebuf_channel #(
    .LINE_W (24)
  ) u_hg_odd (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[1]),
    .write          (write[1]),
    .address        (address[1]),
    .write_line     (hg_write_line[1]),
    .captured       (hg_captured[1]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[2])
  );

  linebuf_channel #(
    .LINE_W (24)
  ) u_lg_odd (
    .clk            (macro_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .read           (read[1]),
    .write          (write[1]),
    .address        (address[1]),
    .write_line     (lg_write_line[1]),
    .captured       (lg_captured[1]),
    .mbist_cmd      (mbist_cmd),
    .mbist_mismatch (mbist_mismatch[3])
  );

endmodule
