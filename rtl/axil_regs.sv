// =============================================================================
// axil_regs.sv
// AXI4-Lite register file
// =============================================================================

module axil_regs
  import dms_pkg::*;
(
  input  logic              axil_aclk,
  input  logic              port_rst_n,
  input  logic              rst_n,

  input  logic [7:0]        s_axil_awaddr,
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  output logic [1:0]        s_axil_bresp,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  input  logic [7:0]        s_axil_araddr,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,

  input  logic [3:0]        status_flags,
  input  logic              in_stall,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic              mbist_pass,
  input  logic [MACROS-1:0] mbist_fail,

  output frame_cfg_t        cfg_live,
  output logic [3:0]        status_clear,
  output logic              in_stall_clear,
  output logic              mbist_start
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ID_INDEX            = 6'h00;
  localparam logic [5:0] LINE_LENGTH_INDEX   = 6'h01;
  localparam logic [5:0] FRAME_HEIGHT_INDEX  = 6'h02;
  localparam logic [5:0] BLACK_LEVEL_INDEX   = 6'h03;
  localparam logic [5:0] GAIN_RATIO_INDEX    = 6'h04;
  localparam logic [5:0] NOISE_MODEL_INDEX   = 6'h05;
  localparam logic [5:0] SAT_LEVEL_INDEX     = 6'h06;
  localparam logic [5:0] KNEE_INDEX          = 6'h07;
  localparam logic [5:0] STATUS_INDEX        = 6'h08;
  localparam logic [5:0] MBIST_CONTROL_INDEX = 6'h09;
  localparam logic [5:0] MBIST_STATUS_INDEX  = 6'h0A;

  // The low byte counts metal revisions of the layout: 0x00 in releases 1.0
  // and 1.1, 0x01 in release 1.2.
  localparam logic [31:0] ID_VALUE = 32'h4D46_0101;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Register images
  // ---------------------------------------------------------------------------

  frame_cfg_t  settings;
  logic [31:0] line_length_image;
  logic [31:0] frame_height_image;
  logic [31:0] black_level_image;
  logic [31:0] gain_ratio_image;
  logic [31:0] noise_model_image;
  logic [31:0] sat_level_image;
  logic [31:0] knee_image;
  logic [31:0] status_image;
  logic [31:0] mbist_status_image;

  assign line_length_image  = {21'd0, settings.beats, 1'b0};
  assign frame_height_image = {21'd0, settings.height};
  assign black_level_image  = {4'd0, settings.black_lg, 4'd0, settings.black_hg};
  assign gain_ratio_image   = {19'd0, settings.gain_ratio};
  assign noise_model_image  = {8'd0, settings.blend_slope, 4'd0, settings.blend_start};
  assign sat_level_image    = {4'd0, settings.sat_lg, 4'd0, settings.sat_hg};
  assign knee_image         = {16'd0, settings.knee};
  assign status_image       = {27'd0, in_stall, status_flags};
  assign mbist_status_image = {6'd0, mbist_fail, 13'd0, mbist_pass, mbist_done, mbist_busy};

  assign cfg_live = settings;

  function automatic logic mapped(input logic [5:0] index);
    return index <= MBIST_STATUS_INDEX;
  endfunction

  function automatic logic [31:0] strobe_merge(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane*8 +: 8] = strobe[lane] ? new_value[lane*8 +: 8] : old_value[lane*8 +: 8];
    end
    return merged;
  endfunction

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic        write_address_held;
  logic        write_data_held;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        write_fire;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_response_next;

  assign write_address_accept = s_axil_awvalid & s_axil_awready;
  assign write_data_accept    = s_axil_wvalid & s_axil_wready;
  assign write_fire           = write_address_held & write_data_held;

  assign write_address_held_next = ~write_fire & (write_address_held | write_address_accept);
  assign write_data_held_next    = ~write_fire & (write_data_held | write_data_accept);
  assign write_response_next     = write_fire | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge axil_aclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~write_address_held_next & ~write_response_next;
      s_axil_wready  <= ~write_data_held_next & ~write_response_next;
      s_axil_bvalid  <= write_response_next;
    end
  end

  always_ff @(posedge axil_aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      write_index        <= '0;
      write_data         <= '0;
      write_strobe       <= '0;
      s_axil_bresp       <= RESP_OKAY;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      if (write_address_accept) begin
        write_index <= s_axil_awaddr[7:2];
      end
      if (write_data_accept) begin
        write_data   <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
      if (write_fire) begin
        s_axil_bresp <= mapped(write_index) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  logic [31:0] line_length_write;
  logic [31:0] frame_height_write;
  logic [31:0] black_level_write;
  logic [31:0] gain_ratio_write;
  logic [31:0] noise_model_write;
  logic [31:0] sat_level_write;
  logic [31:0] knee_write;

  assign line_length_write  = strobe_merge(line_length_image, write_data, write_strobe);
  assign frame_height_write = strobe_merge(frame_height_image, write_data, write_strobe);
  assign black_level_write  = strobe_merge(black_level_image, write_data, write_strobe);
  assign gain_ratio_write   = strobe_merge(gain_ratio_image, write_data, write_strobe);
  assign noise_model_write  = strobe_merge(noise_model_image, write_data, write_strobe);
  assign sat_level_write    = strobe_merge(sat_level_image, write_data, write_strobe);
  assign knee_write         = strobe_merge(knee_image, write_data, write_strobe);

  always_ff @(posedge axil_aclk or negedge rst_n) begin
    if (!rst_n) begin
      settings.beats       <= 10'd960;
      settings.height      <= 11'd1280;
      settings.black_hg    <= 12'h040;
      settings.black_lg    <= 12'h040;
      settings.gain_ratio  <= 13'h0800;
      settings.blend_start <= 12'hBB8;
      settings.blend_slope <= 8'h10;
      settings.sat_hg      <= 12'hF80;
      settings.sat_lg      <= 12'hF80;
      settings.knee        <= 16'h0F80;
    end else if (write_fire) begin
      case (write_index)
        LINE_LENGTH_INDEX: begin
          settings.beats <= line_length_write[10:1];
        end
        FRAME_HEIGHT_INDEX: begin
          settings.height <= frame_height_write[10:0];
        end
        BLACK_LEVEL_INDEX: begin
          settings.black_hg <= black_level_write[11:0];
          settings.black_lg <= black_level_write[27:16];
        end
        GAIN_RATIO_INDEX: begin
          settings.gain_ratio <= gain_ratio_write[12:0];
        end
        NOISE_MODEL_INDEX: begin
          settings.blend_start <= noise_model_write[11:0];
          settings.blend_slope <= noise_model_write[23:16];
        end
        SAT_LEVEL_INDEX: begin
          settings.sat_hg <= sat_level_write[11:0];
          settings.sat_lg <= sat_level_write[27:16];
        end
        KNEE_INDEX: begin
          settings.knee <= knee_write[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Write-one-to-clear and start pulses last one register clock
  always_ff @(posedge axil_aclk or negedge rst_n) begin
    if (!rst_n) begin
      status_clear <= '0;
      mbist_start  <= 1'b0;
    end else begin
      status_clear <= '0;
      mbist_start  <= 1'b0;
      if (write_fire && write_strobe[0]) begin
        if (write_index == STATUS_INDEX) begin
          status_clear <= write_data[3:0];
        end
        if (write_index == MBIST_CONTROL_INDEX) begin
          mbist_start <= write_data[0];
        end
      end
    end
  end

  // IN_STALL is cleared on clk by the write's whole register clock, and the
  // input stage takes the clear on the second clk edge of it, the edge that
  // performs the write. Release 1.2 adds it in the metal layers from spare
  // cells, so it is built from the write registers alone.
  assign in_stall_clear = write_fire & write_strobe[0] & (write_index == STATUS_INDEX) & write_data[4];

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic [5:0]  read_index;
  logic [31:0] read_value;
  logic        read_accept;
  logic        read_response_next;

  assign read_index         = s_axil_araddr[7:2];
  assign read_accept        = s_axil_arvalid & s_axil_arready;
  assign read_response_next = read_accept | (s_axil_rvalid & ~s_axil_rready);

  always_comb begin
    case (read_index)
      ID_INDEX:           read_value = ID_VALUE;
      LINE_LENGTH_INDEX:  read_value = line_length_image;
      FRAME_HEIGHT_INDEX: read_value = frame_height_image;
      BLACK_LEVEL_INDEX:  read_value = black_level_image;
      GAIN_RATIO_INDEX:   read_value = gain_ratio_image;
      NOISE_MODEL_INDEX:  read_value = noise_model_image;
      SAT_LEVEL_INDEX:    read_value = sat_level_image;
      KNEE_INDEX:         read_value = knee_image;
      STATUS_INDEX:       read_value = status_image;
      MBIST_STATUS_INDEX: read_value = mbist_status_image;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge axil_aclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_arready <= ~read_response_next;
      s_axil_rvalid  <= read_response_next;
    end
  end

  always_ff @(posedge axil_aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_accept) begin
      s_axil_rdata <= read_value;
      s_axil_rresp <= mapped(read_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
