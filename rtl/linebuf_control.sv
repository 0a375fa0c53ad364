// =============================================================================
// linebuf_control.sv
// Parity access schedule, tail column and row alignment
// =============================================================================

module linebuf_control
  import dms_pkg::*;
#(
  parameter int DATA_W = 32,
  parameter int LINES  = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              mbist_active,

  // Beat in
  input  logic                              in_valid,
  input  beat_pos_t                         in_pos,
  input  logic [DATA_W-1:0]                 in_data,

  // Macro access by beat parity, index 0 even
  output logic [1:0]                        read,
  output logic [1:0]                        write,
  output logic [1:0][8:0]                   address,
  output logic [1:0][DATA_W-1:0]            write_line,
  input  logic [1:0][LINES-1:0][DATA_W-1:0] stored,

  // Beat out, line 0 the beat itself
  output logic                              out_valid,
  output beat_pos_t                         out_pos,
  output logic [LINES:0][DATA_W-1:0]        out_lines
);

  logic                          in_tail;
  logic                          stage1_valid;
  beat_pos_t                     stage1_pos;
  logic [DATA_W-1:0]             stage1_data;
  logic                          stage2_valid;
  beat_pos_t                     stage2_pos;
  logic [DATA_W-1:0]             stage2_data;
  logic                          stage2_tail;
  logic [8:0]                    stage3_address;
  logic [DATA_W-1:0]             stage3_data;
  logic [1:0]                    pending;
  logic [1:0]                    deferred;
  logic [LINES-1:0][DATA_W-1:0]  tail_lines;

  assign in_tail     = in_pos.last & ~in_pos.col[0];
  assign stage2_tail = stage2_pos.last & ~stage2_pos.col[0];

  // ---------------------------------------------------------------------------
  // Beat pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_pos     <= '0;
      stage1_data    <= '0;
      stage2_pos     <= '0;
      stage2_data    <= '0;
      stage3_address <= '0;
      stage3_data    <= '0;
    end else begin
      stage1_pos     <= in_pos;
      stage1_data    <= in_data;
      stage2_pos     <= stage1_pos;
      stage2_data    <= stage1_data;
      stage3_address <= stage2_pos.col[BEAT_W-1:1];
      stage3_data    <= stage2_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Access schedule
  // ---------------------------------------------------------------------------

  // A macro reads on the edge after its beat arrives and the word is captured
  // one edge later. The write-back goes on the next edge after that unless the
  // macro reads again, in which case it is deferred by exactly one edge. Beats
  // of one parity are never adjacent, so the deferred edge is always free and
  // the captured word still holds the column being written.
  // While MBIST is active the macros belong to the collars.
  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    logic [8:0] write_address;

    assign read[parity]    = in_valid & ~mbist_active & ~in_tail & (in_pos.col[0] == 1'(parity));
    assign pending[parity] = stage2_valid & ~stage2_tail & (stage2_pos.col[0] == 1'(parity));
    assign write[parity]   = ~mbist_active & (deferred[parity] | (pending[parity] & ~read[parity]));

    assign write_address      = deferred[parity] ? stage3_address : stage2_pos.col[BEAT_W-1:1];
    assign address[parity]    = read[parity] ? in_pos.col[BEAT_W-1:1] : write_address;
    assign write_line[parity] = deferred[parity] ? stage3_data : stage2_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        deferred[parity] <= 1'b0;
      end else if (clear) begin
        deferred[parity] <= 1'b0;
      end else begin
        deferred[parity] <= pending[parity] & read[parity];
      end
    end

    // A deferred write that meets a read or a second write-back of the same
    // parity would lose a column.
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(deferred[parity] && (read[parity] || pending[parity])));
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Tail column
  // ---------------------------------------------------------------------------

  // The last column of a line with an odd number of beats would give the even
  // macros one access too many a line, so it is kept here instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_lines <= '0;
    end else if (stage2_valid && stage2_tail) begin
      tail_lines <= {tail_lines[LINES-2:0], stage2_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat out
  // ---------------------------------------------------------------------------

  assign out_valid    = stage2_valid;
  assign out_pos      = stage2_pos;
  assign out_lines[0] = stage2_data;

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic [DATA_W-1:0] read_line;

    assign read_line         = stage2_pos.col[0] ? stored[1][line] : stored[0][line];
    assign out_lines[line+1] = stage2_tail ? tail_lines[line] : read_line;
  end

endmodule
