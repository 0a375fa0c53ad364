// =============================================================================
// jtag_tap.sv
// IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
// =============================================================================

module jtag_tap
  import dms_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,

  // MBIST, request and acknowledge in the clk domain
  output logic              mbist_request,
  input  logic              mbist_acknowledge,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic [MACROS-1:0] mbist_fail
);

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  localparam logic [3:0] IDCODE_CODE  = 4'b0001;
  localparam logic [3:0] MBIST_CODE   = 4'b1000;
  localparam logic [3:0] IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D35_A001;

  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction       <= IDCODE_CODE;
      instruction_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IDCODE_CODE;
        CAPTURE_IR:       instruction_shift <= IR_CAPTURE;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST status into tck
  // ---------------------------------------------------------------------------

  localparam int STATUS_W = MACROS + 3;

  logic [STATUS_W-1:0] status_synced;
  logic [STATUS_W-1:0] status_previous;
  logic [STATUS_W-1:0] status_stable;
  logic                acknowledge_synced;

  sync_2ff #(
    .WIDTH (STATUS_W)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_pass, mbist_done, mbist_busy}),
    .q     (status_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_acknowledge),
    .q     (acknowledge_synced)
  );

  // Bits that change together in clk can resolve a tck cycle apart, so the
  // captured copy only takes a value seen on two cycles in a row.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_previous <= '0;
      status_stable   <= '0;
    end else begin
      status_previous <= status_synced;
      if (status_synced == status_previous) begin
        status_stable <= status_previous;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  logic [31:0] data_shift;
  logic [15:0] mbist_capture;

  assign mbist_capture = {status_stable[STATUS_W-1:3], 2'b00, status_stable[2:0], 1'b0};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IDCODE_CODE: data_shift <= IDCODE_VALUE;
            MBIST_CODE:  data_shift <= {16'd0, mbist_capture};
            default:     data_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IDCODE_CODE: data_shift        <= {tdi, data_shift[31:1]};
            MBIST_CODE:  data_shift[15:0]  <= {tdi, data_shift[15:1]};
            default:     data_shift[0]     <= tdi;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST request, four-phase handshake
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (acknowledge_synced) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CODE && data_shift[0]) begin
      mbist_request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= instruction_shift[0];
        SHIFT_DR: tdo <= data_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
