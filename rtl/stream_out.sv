// =============================================================================
// stream_out.sv
// Output stream master with two-entry skid buffer
// =============================================================================

module stream_out
  import dms_pkg::*;
(
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        rst_n,

  input  logic        in_valid,
  input  beat_pos_t   in_pos,
  input  logic [95:0] in_data,

  output logic [95:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        advance
);

  typedef struct packed {
    logic        sof;
    logic        last;
    logic [95:0] data;
  } entry_t;

  entry_t     head;
  entry_t     skid;
  entry_t     incoming;
  logic       skid_valid;
  logic       take;
  logic       pop;
  logic       head_load;
  logic       skid_load;
  logic [1:0] count;
  logic [1:0] count_next;

  // Buffer control
  assign incoming  = {in_pos.sof, in_pos.last, in_data};
  assign take      = in_valid & advance & ~in_pos.flush;
  assign pop       = m_axis_tvalid & m_axis_tready;
  assign head_load = (take & (~m_axis_tvalid | pop)) | (pop & skid_valid);
  assign skid_load = take & m_axis_tvalid & ~pop;

  assign count      = {1'b0, m_axis_tvalid} + {1'b0, skid_valid};
  assign count_next = count + {1'b0, take} - {1'b0, pop};

  // Handshake
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= (count_next != 2'd0);
    end
  end

  // Advance is registered, so the buffer must keep room for one more beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      advance    <= 1'b1;
    end else begin
      skid_valid <= (count_next == 2'd2);
      advance    <= (count_next != 2'd2);
    end
  end

  // Entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= skid_valid ? skid : incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else if (skid_load) begin
      skid <= incoming;
    end
  end

  assign m_axis_tdata = head.data;
  assign m_axis_tuser = head.sof;
  assign m_axis_tlast = head.last;

endmodule
