// =============================================================================
// mbist_collar.sv
// Memory BIST command register and read compare
// =============================================================================

module mbist_collar
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Broadcast command and captured read word
  input  mbist_cmd_t  command,
  input  logic [63:0] captured,

  // Macro BIST port
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,

  output logic        mismatch
);

  mbist_cmd_t command_q;
  logic [1:0] check_delay;
  logic [1:0] expect_delay;
  logic       word_differs;

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= command;
    end
  end

  assign bist_en   = command_q.bist_en;
  assign bist_men  = command_q.men;
  assign bist_wen  = command_q.wen;
  assign bist_ren  = command_q.ren;
  assign bist_addr = command_q.addr;
  assign bist_din  = {64{command_q.data}};

  // ---------------------------------------------------------------------------
  // Read compare
  // ---------------------------------------------------------------------------

  // The macro reads on the edge after the command register loads, and the
  // channel captures the word one edge later, so the expected value is
  // delayed by two clocks to meet it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay  <= '0;
      expect_delay <= '0;
    end else begin
      check_delay  <= {check_delay[0], command_q.check};
      expect_delay <= {expect_delay[0], command_q.expect_bit};
    end
  end

  assign word_differs = |(captured ^ {64{expect_delay[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= check_delay[1] & word_differs;
    end
  end

endmodule
