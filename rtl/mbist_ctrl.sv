// =============================================================================
// mbist_ctrl.sv
// March C- sequencer for all line-buffer macros
// =============================================================================

module mbist_ctrl
  import dms_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tap_rst_n,

  input  logic              start,
  input  logic              tap_request,
  output logic              tap_acknowledge,

  output mbist_cmd_t        cmd,
  input  logic [MACROS-1:0] mismatch,

  output logic              active,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] fail
);

  // ---------------------------------------------------------------------------
  // Phases and spacing
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ENTER,
    MARCH,
    LEAVE,
    EXIT
  } phase_t;

  // SETUP gives the line buffers time to drop their functional enables.
  // LEAVE outlasts the collar compare of the last read, about three clocks.
  localparam int SETUP_CLOCKS = 4;
  localparam int ENTER_CLOCKS = 2;
  localparam int LEAVE_CLOCKS = 6;
  localparam int EXIT_CLOCKS  = 3;

  localparam int LAST_ELEMENT = 5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  phase_t     phase;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second_op;

  // ---------------------------------------------------------------------------
  // Start requests
  // ---------------------------------------------------------------------------

  logic tap_pending;
  logic run_start;

  assign run_start = (phase == IDLE) & (start | tap_pending);

  // The acknowledge follows the request, so the handshake with the TAP
  // completes whatever the core reset does. A rising request sets
  // tap_pending, which the next clock out of core reset takes or drops
  // (a run already going on ignores it). The TAP drops its request only on
  // a tck edge and tck may stop at any time, so the handshake and the
  // pending flag are reset by trst_n alone: a request that was served stays
  // served across rst_n, and one raised during it is served once after the
  // release. At the release of trst_n all three hold 0 at their inputs.
  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_acknowledge <= 1'b0;
      tap_pending     <= 1'b0;
    end else begin
      tap_acknowledge <= tap_request;
      if (tap_request && !tap_acknowledge) begin
        tap_pending <= 1'b1;
      end else if (rst_n) begin
        tap_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // March element decode
  // ---------------------------------------------------------------------------
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)

  logic single_op;
  logic descending;
  logic is_read;
  logic read_value;
  logic write_value;
  logic address_end;
  logic element_end;
  logic march_end;

  assign single_op   = (element == 3'd0) | (element == 3'd5);
  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign is_read     = (element != 3'd0) & ~second_op;
  assign read_value  = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign address_end = descending ? (address == 9'd0) : (address == TOP_ADDRESS);
  assign element_end = (single_op | second_op) & address_end;
  assign march_end   = element_end & (element == 3'(LAST_ELEMENT));

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= IDLE;
      wait_count <= '0;
      element    <= '0;
      address    <= '0;
      second_op  <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (run_start) begin
            phase      <= SETUP;
            wait_count <= 3'(SETUP_CLOCKS - 1);
          end
        end

        SETUP: begin
          if (wait_count == '0) begin
            phase      <= ENTER;
            wait_count <= 3'(ENTER_CLOCKS - 1);
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        ENTER: begin
          if (wait_count == '0) begin
            phase     <= MARCH;
            element   <= '0;
            address   <= '0;
            second_op <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        MARCH: begin
          if (march_end) begin
            phase      <= LEAVE;
            wait_count <= 3'(LEAVE_CLOCKS - 1);
          end else if (element_end) begin
            element   <= element + 3'd1;
            address   <= (element == 3'd2 || element == 3'd3) ? TOP_ADDRESS : 9'd0;
            second_op <= 1'b0;
          end else if (single_op | second_op) begin
            address   <= descending ? address - 9'd1 : address + 9'd1;
            second_op <= 1'b0;
          end else begin
            second_op <= 1'b1;
          end
        end

        LEAVE: begin
          if (wait_count == '0) begin
            phase      <= EXIT;
            wait_count <= 3'(EXIT_CLOCKS - 1);
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        EXIT: begin
          if (wait_count == '0) begin
            phase <= IDLE;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast command
  // ---------------------------------------------------------------------------

  // BIST enable is high from ENTER to LEAVE, so it changes only while the
  // memory enables have been low for at least a clock on either side.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd <= '0;
    end else begin
      cmd.bist_en    <= (phase == ENTER) | (phase == MARCH) | (phase == LEAVE);
      cmd.men        <= (phase == MARCH);
      cmd.ren        <= (phase == MARCH) & is_read;
      cmd.wen        <= (phase == MARCH) & ~is_read;
      cmd.addr       <= address;
      cmd.data       <= write_value;
      cmd.check      <= (phase == MARCH) & is_read;
      cmd.expect_bit <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic finishing;

  assign finishing = (phase == EXIT) & (wait_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      busy   <= 1'b0;
      done   <= 1'b0;
      pass   <= 1'b0;
      fail   <= '0;
    end else begin
      if (run_start) begin
        active <= 1'b1;
        busy   <= 1'b1;
        done   <= 1'b0;
        pass   <= 1'b0;
        fail   <= '0;
      end else if (busy) begin
        fail <= fail | mismatch;
        if (finishing) begin
          active <= 1'b0;
          busy   <= 1'b0;
          done   <= 1'b1;
          pass   <= ~|(fail | mismatch);
        end
      end
    end
  end

endmodule
