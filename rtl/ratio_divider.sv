// =============================================================================
// ratio_divider.sv
// Pipelined restoring divider for color ratios
// =============================================================================

module ratio_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] numerator,
  input  logic [17:0] denominator,
  output logic [11:0] quotient
);

  localparam int STAGES = 6;

  // Trial subtraction of one quotient bit
  // A dividend at or above the divisor is always below twice the divisor
  // here, so the kept remainder fits in 18 bits.
  function automatic logic [18:0] divide_step(input logic [18:0] dividend, input logic [17:0] divisor);
    logic [19:0] difference;
    logic        quotient_bit;
    logic [17:0] remainder;
    difference   = {1'b0, dividend} - {2'b0, divisor};
    quotient_bit = !difference[19];
    remainder    = quotient_bit ? difference[17:0] : dividend[17:0];
    return {quotient_bit, remainder};
  endfunction

  // Stage registers
  logic [17:0] remainder   [STAGES];
  logic [17:0] divisor     [STAGES];
  logic [11:0] partial     [STAGES];
  logic        overflow    [STAGES];

  // Two quotient bits a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [18:0] first_dividend;
    logic [17:0] stage_divisor;
    logic [11:0] stage_partial;
    logic        stage_overflow;
    logic [18:0] first_step;
    logic [18:0] second_dividend;
    logic [18:0] second_step;
    logic [11:0] next_partial;

    if (stage == 0) begin : gen_head
      assign first_dividend = {1'b0, numerator};
      assign stage_divisor  = denominator;
      assign stage_partial  = '0;
      assign stage_overflow = {1'b0, numerator} >= {denominator, 1'b0};
    end else begin : gen_body
      assign first_dividend = {remainder[stage-1], 1'b0};
      assign stage_divisor  = divisor[stage-1];
      assign stage_partial  = partial[stage-1];
      assign stage_overflow = overflow[stage-1];
    end

    assign first_step      = divide_step(first_dividend, stage_divisor);
    assign second_dividend = {first_step[17:0], 1'b0};
    assign second_step     = divide_step(second_dividend, stage_divisor);

    // Ratio saturates at just under two
    if (stage == STAGES - 1) begin : gen_tail
      assign next_partial = stage_overflow ? 12'hFFF : {stage_partial[9:0], first_step[18], second_step[18]};
    end else begin : gen_shift
      assign next_partial = {stage_partial[9:0], first_step[18], second_step[18]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder[stage] <= '0;
        divisor[stage]   <= '0;
        partial[stage]   <= '0;
        overflow[stage]  <= 1'b0;
      end else begin
        remainder[stage] <= second_step[17:0];
        divisor[stage]   <= stage_divisor;
        partial[stage]   <= next_partial;
        overflow[stage]  <= stage_overflow;
      end
    end
  end

  assign quotient = partial[STAGES-1];

endmodule
