// =============================================================================
// reset_x_check.sv
// Four-state bench for control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module reset_x_check;

  localparam real CORE_PERIOD = 8.695;
  localparam real TCK_PERIOD  = 50.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam int  REPORT_MAX  = 20;

  // ===========================================================================
  // Block and its ports
  // ===========================================================================

  reg         clk          = 1'b0;
  reg         axil_aclk    = 1'b0;
  reg         tck          = 1'b0;
  reg         rst_n        = 1'b0;
  reg         axil_aresetn = 1'b0;
  reg         trst_n       = 1'b0;

  reg  [47:0] s_axis_tdata  = '0;
  reg         s_axis_tuser  = 1'b0;
  reg         s_axis_tlast  = 1'b0;
  reg         s_axis_tvalid = 1'b0;
  wire        s_axis_tready;
  wire [95:0] m_axis_tdata;
  wire        m_axis_tuser;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  reg         m_axis_tready = 1'b1;

  reg  [7:0]  awaddr  = '0;
  reg         awvalid = 1'b0;
  wire        awready;
  reg  [31:0] wdata   = '0;
  reg  [3:0]  wstrb   = 4'hF;
  reg         wvalid  = 1'b0;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  reg         bready  = 1'b0;
  reg  [7:0]  araddr  = '0;
  reg         arvalid = 1'b0;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  reg         rready  = 1'b0;

  reg         tap_tms = 1'b1;
  reg         tap_tdi = 1'b0;
  wire        tap_tdo;

  reg         scan_enable = 1'b0;
  reg         scan_mode   = 1'b0;
  reg  [7:0]  scan_in     = '0;
  wire [7:0]  scan_out;

  meadowfoam dut (
    .clk            (clk),
    .axil_aclk      (axil_aclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .trst_n         (trst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_enable    (scan_enable),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // axil_aclk is clk divided by two. Both change in one process, so that
  // their aligned rising edges fall in the same time step. tck starts at an
  // unrelated phase.
  initial
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
      if (clk)
        axil_aclk = ~axil_aclk;
    end

  initial begin
    #(3.1);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // ===========================================================================
  // Output monitor
  // ===========================================================================

  reg     checking = 1'b0;
  integer errors   = 0;
  reg [255:0] phase = "power-on";

  task automatic check_bit(input reg value, input reg [255:0] name);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors = errors + 1;
      if (errors <= REPORT_MAX)
        $display("reset_x_check: %0.1f ns, %0s: %0s is %b", $realtime, phase, name, value);
    end
  endtask

  // Sampled away from the launching edges: the falling edge of clk, and the
  // rising edge of tck, since tap_tdo changes on the falling one.
  always @(negedge clk or posedge tck)
    if (checking) begin
      check_bit(s_axis_tready, "s_axis_tready");
      check_bit(m_axis_tvalid, "m_axis_tvalid");
      check_bit(m_axis_tuser,  "m_axis_tuser");
      check_bit(m_axis_tlast,  "m_axis_tlast");
      check_bit(awready,       "s_axil_awready");
      check_bit(wready,        "s_axil_wready");
      check_bit(bvalid,        "s_axil_bvalid");
      check_bit(bresp[0],      "s_axil_bresp[0]");
      check_bit(bresp[1],      "s_axil_bresp[1]");
      check_bit(arready,       "s_axil_arready");
      check_bit(rvalid,        "s_axil_rvalid");
      check_bit(rresp[0],      "s_axil_rresp[0]");
      check_bit(rresp[1],      "s_axil_rresp[1]");
      check_bit(tap_tdo,       "tap_tdo");
      for (int chain = 0; chain < 8; chain++)
        check_bit(scan_out[chain], "scan_out");
    end

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  task automatic register_write(input reg [7:0] address, input reg [31:0] value);
    integer cycles;
    reg     address_taken;
    reg     data_taken;
    reg     response_seen;
    @(posedge axil_aclk);
    #(DRIVE_DELAY);
    awaddr        = address;
    awvalid       = 1'b1;
    wdata         = value;
    wvalid        = 1'b1;
    bready        = 1'b1;
    address_taken = 1'b0;
    data_taken    = 1'b0;
    response_seen = 1'b0;
    cycles        = 0;
    while (!response_seen && cycles < 64) begin
      @(posedge axil_aclk);
      address_taken = address_taken | (awvalid & (awready === 1'b1));
      data_taken    = data_taken | (wvalid & (wready === 1'b1));
      response_seen = bvalid === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) awvalid = 1'b0;
      if (data_taken)    wvalid  = 1'b0;
      cycles = cycles + 1;
    end
    if (!response_seen) begin
      errors = errors + 1;
      $display("reset_x_check: %0s: write to 0x%h got no response", phase, address);
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
  endtask

  task automatic register_read(input reg [7:0] address);
    integer cycles;
    reg     address_taken;
    reg     response_seen;
    @(posedge axil_aclk);
    #(DRIVE_DELAY);
    araddr        = address;
    arvalid       = 1'b1;
    rready        = 1'b1;
    address_taken = 1'b0;
    response_seen = 1'b0;
    cycles        = 0;
    while (!response_seen && cycles < 64) begin
      @(posedge axil_aclk);
      address_taken = address_taken | (arvalid & (arready === 1'b1));
      response_seen = rvalid === 1'b1;
      #(DRIVE_DELAY);
      if (address_taken) arvalid = 1'b0;
      cycles = cycles + 1;
    end
    if (!response_seen) begin
      errors = errors + 1;
      $display("reset_x_check: %0s: read of 0x%h got no response", phase, address);
    end
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  task automatic register_traffic;
    register_write(8'h04, 32'h0000_0500);
    register_read(8'h00);
    register_read(8'h04);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    $display("reset_x_check: power-on with all three resets asserted");
    #(300.0);
    checking = 1'b1;
    #(200.0);
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    trst_n       = 1'b1;
    #(400.0);
    tap_tms = 1'b0;
    register_traffic;
    #(1000.0);

    phase = "rst_n alone";
    $display("reset_x_check: %0s", phase);
    rst_n = 1'b0;
    #(101.3);
    rst_n = 1'b1;
    #(1000.0);
    register_traffic;

    phase = "axil_aresetn alone";
    $display("reset_x_check: %0s", phase);
    axil_aresetn = 1'b0;
    #(137.9);
    axil_aresetn = 1'b1;
    #(300.0);
    register_traffic;
    #(500.0);

    phase = "trst_n alone";
    $display("reset_x_check: %0s", phase);
    trst_n = 1'b0;
    #(211.7);
    trst_n = 1'b1;
    #(1000.0);
    register_traffic;

    if (errors == 0)
      $display("reset_x_check: PASS");
    else
      $display("reset_x_check: FAIL, %0d unknown samples on control outputs", errors);
    $finish;
  end

endmodule
