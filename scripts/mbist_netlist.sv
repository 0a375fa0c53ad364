// =============================================================================
// mbist_netlist.sv
// MBIST run from the register file on a netlist
// =============================================================================

`timescale 1ns / 1ps

module mbist_netlist;

  localparam real        CORE_PERIOD   = 8.695;
  localparam real        TCK_PERIOD    = 50.0;
  localparam real        DRIVE_DELAY   = 1.0;
  localparam int         MBIST_CYCLES  = 5200;
  localparam logic [7:0] MBIST_CONTROL = 8'h24;
  localparam logic [7:0] MBIST_STATUS  = 8'h28;

  // ===========================================================================
  // Block and its ports
  // ===========================================================================

  logic        clk          = 1'b0;
  logic        axil_aclk    = 1'b0;
  logic        tck          = 1'b0;
  logic        rst_n        = 1'b0;
  logic        axil_aresetn = 1'b0;
  logic        trst_n       = 1'b0;

  logic [7:0]  awaddr  = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata   = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [7:0]  araddr  = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready  = 1'b0;

  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        tap_tdo;
  logic [7:0]  scan_out;

  meadowfoam dut (
    .clk            (clk),
    .axil_aclk      (axil_aclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .axil_aresetn   (axil_aresetn),
    .trst_n         (trst_n),
    .s_axis_tdata   (48'h0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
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
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (tap_tdo),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both core clocks change in one process, so that their aligned rising
  // edges fall in the same time step and neither domain sees the other's
  // new values.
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

  longint core_edges = 0;

  always @(posedge clk)
    core_edges <= core_edges + 1;

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  bit failed = 1'b0;

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    bit response_seen = 1'b0;
    @(posedge axil_aclk);
    #(DRIVE_DELAY);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = value;
    wvalid  = 1'b1;
    bready  = 1'b1;
    for (int cycle = 0; cycle < 64 && !response_seen; cycle++) begin
      @(posedge axil_aclk);
      address_taken |= awvalid & awready;
      data_taken    |= wvalid & wready;
      response_seen  = bvalid;
      #(DRIVE_DELAY);
      if (address_taken) awvalid = 1'b0;
      if (data_taken)    wvalid  = 1'b0;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    if (!response_seen) begin
      $display("mbist_netlist: write to 0x%h got no response", address);
      failed = 1'b1;
    end
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    bit address_taken = 1'b0;
    bit response_seen = 1'b0;
    @(posedge axil_aclk);
    #(DRIVE_DELAY);
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    value   = '0;
    for (int cycle = 0; cycle < 64 && !response_seen; cycle++) begin
      @(posedge axil_aclk);
      address_taken |= arvalid & arready;
      response_seen  = rvalid;
      value          = rdata;
      #(DRIVE_DELAY);
      if (address_taken) arvalid = 1'b0;
    end
    arvalid = 1'b0;
    rready  = 1'b0;
    if (!response_seen) begin
      $display("mbist_netlist: read of 0x%h got no response", address);
      failed = 1'b1;
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  logic [9:0]  expected_fail = '0;
  logic [31:0] status        = '0;
  longint      start_edge;

  initial begin
    void'($value$plusargs("expected_fail=%h", expected_fail));
    $display("mbist_netlist: expecting FAIL = %b", expected_fail);

    #(200.0);
    rst_n        = 1'b1;
    axil_aresetn = 1'b1;
    trst_n       = 1'b1;
    #(200.0);

    register_write(MBIST_CONTROL, 32'h1);
    start_edge = core_edges;
    do
      register_read(MBIST_STATUS, status);
    while (!failed && !status[1] && core_edges < start_edge + MBIST_CYCLES + 200);

    if (!status[1]) begin
      $display("mbist_netlist: not done %0d clk after the start", core_edges - start_edge);
      failed = 1'b1;
    end else begin
      $display("mbist_netlist: done after about %0d clk, MBIST_STATUS 0x%h", core_edges - start_edge, status);
      if (status[25:16] != expected_fail) begin
        $display("mbist_netlist: FAIL bits %b, expected %b", status[25:16], expected_fail);
        failed = 1'b1;
      end
      if (status[2] != (expected_fail == '0)) begin
        $display("mbist_netlist: PASS bit %b does not match the FAIL bits", status[2]);
        failed = 1'b1;
      end
    end

    for (int index = 0; index < 10; index++)
      if (status[1])
        $display("mbist_netlist: macro %0d %s", index, status[16 + index] ? "failed" : "passed");
    $display("mbist_netlist: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
