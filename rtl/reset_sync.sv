// =============================================================================
// reset_sync.sv
// Reset synchronizer with staged port and core outputs
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic port_reset_n,
  output logic core_reset_n
);

  logic [1:0] stages;
  logic       core_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The core stage has no reset of its own, so it follows the port reset
  // one edge later in both directions and the port closes first.
  always_ff @(posedge clk) begin
    core_stage <= stages[1];
  end

  // Scan bypass
  assign port_reset_n = scan_mode ? reset_n : stages[1];
  assign core_reset_n = scan_mode ? reset_n : core_stage;

endmodule
