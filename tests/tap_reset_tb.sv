// =============================================================================
// tap_reset_tb.sv
// TAP MBIST requests across a core reset with tck stopped
// =============================================================================

module tap_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  // Every clk event falls on a multiple of 5 ps plus 0 or 3 ps, and every
  // tck edge on a multiple of 5 ps plus 2 ps, so no tck edge meets a clk
  // edge, sample point or drive point in the same time step.
  localparam int CLK_PERIOD    = 8695;
  localparam int CLK_HIGH      = 4347;
  localparam int SAMPLE_MARGIN = 100;
  localparam int DRIVE_DELAY   = 500;
  localparam int TCK_HALF      = 25000;
  localparam int TCK_OFFSET    = 3702;
  localparam int RESET_PHASE   = 1800;

  localparam logic [7:0]  ADDRESS_ID           = 8'h00;
  localparam logic [7:0]  ADDRESS_MBIST_STATUS = 8'h28;
  localparam logic [31:0] ID_VALUE             = 32'h4D46_0101;
  localparam logic [31:0] STATUS_IDLE          = 32'h0000_0000;
  localparam logic [31:0] STATUS_BUSY          = 32'h0000_0001;
  localparam logic [31:0] STATUS_PASSED        = 32'h0000_0006;
  localparam logic [1:0]  OKAY                 = 2'b00;

  localparam logic [3:0]  INSTRUCTION_MBIST    = 4'b1000;
  localparam logic [3:0]  INSTRUCTION_CAPTURE  = 4'b0101;
  localparam int          MBIST_LENGTH         = 16;

  localparam int     MBIST_ACCESSES = 5120;
  localparam int     MBIST_CYCLES   = 5200;
  localparam int     READY_EDGES    = 4;
  localparam int     RUN_THRESHOLD  = 16;
  localparam int     START_LIMIT    = 64;
  localparam int     END_SLACK      = 16;
  localparam int     AXIL_LIMIT     = 16;
  localparam int     RESET_CLOCKS   = 10;
  localparam int     SETTLE_CLOCKS  = 2000;
  localparam int     STATUS_DELAY   = 200;
  localparam int     WATCH_CLOCKS   = 300;
  localparam int     RESTART_CYCLES = 8;
  localparam int     LATE_STOP      = 8;
  localparam real    CASE_LIMIT     = 1ms;
  localparam longint NONE           = -1;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic   clk        = 1'b0;
  logic   axil_aclk  = 1'b0;
  longint clk_edges  = 0;
  event   before_edge;
  event   after_edge;
  event   tck_tick;

  // axil_aclk toggles on every clk rising edge, so both rise together on the
  // odd clk edges.
  initial begin : clock_source
    forever begin
      #(CLK_PERIOD - CLK_HIGH - SAMPLE_MARGIN);
      -> before_edge;
      #(SAMPLE_MARGIN);
      clk       = 1'b1;
      axil_aclk = ~axil_aclk;
      clk_edges++;
      #(DRIVE_DELAY);
      -> after_edge;
      #(CLK_HIGH - DRIVE_DELAY);
      clk = 1'b0;
    end
  end

  initial begin : tck_grid
    #(TCK_OFFSET);
    forever begin
      -> tck_tick;
      #(TCK_HALF);
    end
  end

  task automatic wait_clocks(input int count);
    repeat (count)
      @(after_edge);
  endtask

  task automatic wait_until_edge(input longint edge_number);
    while (clk_edges < edge_number)
      @(after_edge);
  endtask

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        rst_n          = 1'b0;
  logic        axil_aresetn   = 1'b0;
  logic        trst_n         = 1'b0;
  logic        tck            = 1'b0;
  logic        tap_tms        = 1'b1;
  logic        tap_tdi        = 1'b0;
  logic        tap_tdo;

  logic        s_axis_tready;
  logic [95:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;

  logic [7:0]  s_axil_araddr  = 8'h00;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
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
    .s_axil_awaddr  (8'h00),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // The MBIST handshake has no port, so its two ends are probed inside the
  // design. It is at rest only when both are low.
  wire handshake_request     = dut.tap_request;
  wire handshake_acknowledge = dut.tap_acknowledge;

  // ===========================================================================
  // Checks
  // ===========================================================================

  string   case_name    = "power-up";
  int      errors       = 0;
  int      cases_failed = 0;
  realtime case_start   = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s: %s", case_name, message);
    end
  endfunction

  // ===========================================================================
  // Run monitor
  // ===========================================================================

  // With no pixel traffic s_axis_tready is low only in reset, for at most
  // four edges after a release, and while an MBIST run lasts. A stretch of
  // RUN_THRESHOLD clocks or more with rst_n high counts as one run.
  int     runs             = 0;
  longint low_from         = NONE;
  bit     counted          = 0;
  bit     monitor_on       = 0;
  bit     output_seen      = 0;
  longint last_run_start   = NONE;

  always @(before_edge) begin
    if (monitor_on) begin
      if (m_axis_tvalid !== 1'b0 && !output_seen) begin
        output_seen = 1;
        check(0, $sformatf("m_axis_tvalid %b with no pixel sent", m_axis_tvalid));
      end
      if (rst_n !== 1'b1) begin
        low_from = NONE;
        counted  = 0;
      end else if (s_axis_tready === 1'b1) begin
        if (counted) begin
          check(clk_edges - low_from >= MBIST_ACCESSES,
                $sformatf("a run held s_axis_tready low for %0d clk, under %0d", clk_edges - low_from,
                          MBIST_ACCESSES));
          check(clk_edges - low_from <= MBIST_CYCLES + END_SLACK,
                $sformatf("a run held s_axis_tready low for %0d clk, over %0d", clk_edges - low_from,
                          MBIST_CYCLES + END_SLACK));
        end
        low_from = NONE;
        counted  = 0;
      end else begin
        if (s_axis_tready !== 1'b0)
          check(0, $sformatf("s_axis_tready %b with rst_n high", s_axis_tready));
        if (low_from == NONE)
          low_from = clk_edges;
        if (!counted && clk_edges - low_from >= RUN_THRESHOLD) begin
          counted        = 1;
          last_run_start = low_from;
          runs++;
        end
      end
    end
  end

  // Watchdog
  always @(before_edge) begin
    if ($realtime - case_start > CASE_LIMIT) begin
      $display("ERROR %s: watchdog after %0.0f us", case_name, CASE_LIMIT / 1us);
      $display("CASE %s: FAIL (watchdog)", case_name);
      $display("BENCH FAIL (watchdog)");
      $fatal(1, "watchdog");
    end
  end

  // ===========================================================================
  // AXI4-Lite reads
  // ===========================================================================

  // The address is offered just after an axil_aclk edge, and both the
  // address and the response are judged just before the next ones.
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;

    do
      @(after_edge);
    while (axil_aclk != 1'b1);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;

    forever begin
      do
        @(before_edge);
      while (axil_aclk != 1'b0);
      if (s_axil_arready === 1'b1)
        break;
      waited++;
      if (waited > AXIL_LIMIT) begin
        check(0, $sformatf("read of 0x%02h not accepted within %0d axil_aclk edges", address, AXIL_LIMIT));
        s_axil_arvalid = 1'b0;
        return;
      end
    end

    do
      @(after_edge);
    while (axil_aclk != 1'b1);
    s_axil_arvalid = 1'b0;

    do
      @(before_edge);
    while (axil_aclk != 1'b0);
    if (s_axil_rvalid !== 1'b1) begin
      check(0, $sformatf("no read response for 0x%02h on the edge after its address", address));
      return;
    end
    data = s_axil_rdata;
    check(s_axil_rresp === OKAY, $sformatf("read of 0x%02h gave response %b", address, s_axil_rresp));
    do
      @(after_edge);
    while (axil_aclk != 1'b1);
  endtask

  task automatic read_mbist_status(output logic [31:0] status);
    axil_read(ADDRESS_MBIST_STATUS, status);
  endtask

  // ===========================================================================
  // TAP
  // ===========================================================================

  // TMS and TDI change with the falling edge and the TAP samples them on the
  // rising edge. TDO changes on the falling edge, so it is taken on the
  // rising edge that follows.
  task automatic tck_rise(input logic mode, input logic data, output logic out);
    tap_tms = mode;
    tap_tdi = data;
    @(tck_tick);
    tck = 1'b1;
    out = tap_tdo;
  endtask

  task automatic tck_fall();
    @(tck_tick);
    tck = 1'b0;
  endtask

  // A stopped tck is left high, so the first step after a stop begins with
  // the falling edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    if (tck)
      tck_fall();
    tck_rise(mode, data, out);
    tck_fall();
  endtask

  task automatic tap_move(input logic mode);
    logic out;
    tap_step(mode, 1'b0, out);
  endtask

  task automatic tap_idle(input int cycles);
    repeat (cycles)
      tap_move(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic tap_load_mbist();
    logic       out;
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, INSTRUCTION_MBIST[i], out);
      captured[i] = out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    check(captured == INSTRUCTION_CAPTURE, $sformatf("instruction register captured %b, expected %b",
                                                     captured, INSTRUCTION_CAPTURE));
  endtask

  // Run-Test/Idle through Shift-DR with START set, and back with TMS 0. tck
  // then stops high, right after the rising edge stop_after cycles past the
  // one that enters Run-Test/Idle.
  task automatic tap_request(input int stop_after, output longint update_edge, output logic [15:0] captured);
    logic out;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < MBIST_LENGTH; i++) begin
      tap_step(i == MBIST_LENGTH - 1, i == 0, out);
      captured[i] = out;
    end
    tck_rise(1'b1, 1'b0, out);
    update_edge = clk_edges;
    tck_fall();
    tck_rise(1'b0, 1'b0, out);
    repeat (stop_after) begin
      tck_fall();
      tck_rise(1'b0, 1'b0, out);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic assert_core_reset();
    @(after_edge);
    #(RESET_PHASE);
    rst_n = 1'b0;
    @(before_edge);
    check(s_axis_tready === 1'b0, "s_axis_tready still high at the first clk edge of rst_n");
  endtask

  // Where no run is due, the input port opens within four clk edges.
  task automatic release_core_reset(input bit ready_due, output longint release_edge);
    bit opened = 0;
    @(after_edge);
    #(RESET_PHASE);
    rst_n        = 1'b1;
    release_edge = clk_edges;
    if (!ready_due)
      return;
    for (int edges = 0; edges <= READY_EDGES && !opened; edges++) begin
      @(before_edge);
      opened = (s_axis_tready === 1'b1);
    end
    check(opened, $sformatf("s_axis_tready not high within %0d clk edges of the rst_n release", READY_EDGES));
  endtask

  task automatic pulse_core_reset(input bit ready_due, output longint release_edge);
    assert_core_reset();
    wait_clocks(RESET_CLOCKS - 1);
    release_core_reset(ready_due, release_edge);
  endtask

  // trst_n is released first, then axil_aresetn after ten clk edges and
  // rst_n after a register read, with tck running and TMS high.
  task automatic power_up();
    logic [31:0] id;
    longint      release_edge;

    monitor_on   = 0;
    rst_n        = 1'b0;
    axil_aresetn = 1'b0;
    trst_n       = 1'b0;
    fork
      repeat (12)
        tap_move(1'b1);
      begin
        wait_clocks(3);
        #(RESET_PHASE);
        trst_n = 1'b1;
        wait_clocks(7);
        #(RESET_PHASE);
        axil_aresetn = 1'b1;
        axil_read(ADDRESS_ID, id);
        check(id === ID_VALUE, $sformatf("ID %h, expected %h", id, ID_VALUE));
        @(before_edge);
        monitor_on = 1;
        release_core_reset(1'b1, release_edge);
      end
    join
    tap_move(1'b0);
  endtask

  // ===========================================================================
  // MBIST runs
  // ===========================================================================

  // A run must start within START_LIMIT clk of from_edge, read BUSY while it
  // lasts and end with DONE and PASS. runs_before is taken before the
  // request, because the run can already be counted when the TAP scan ends.
  task automatic expect_run(input int runs_before, input longint from_edge, input string cause);
    logic [31:0] status;

    while (runs == runs_before && clk_edges <= from_edge + START_LIMIT + RUN_THRESHOLD)
      @(after_edge);
    if (runs == runs_before) begin
      check(0, $sformatf("no run started within %0d clk of %s", START_LIMIT, cause));
      return;
    end
    check(last_run_start <= from_edge + START_LIMIT,
          $sformatf("the run after %s started %0d clk after it", cause, last_run_start - from_edge));

    read_mbist_status(status);
    check(status === STATUS_BUSY, $sformatf("MBIST_STATUS %h during the run after %s, expected %h", status,
                                            cause, STATUS_BUSY));

    while (counted && clk_edges <= last_run_start + MBIST_CYCLES + END_SLACK)
      @(after_edge);
    if (counted) begin
      check(0, $sformatf("the run after %s did not end within %0d clk", cause, MBIST_CYCLES + END_SLACK));
      return;
    end
    read_mbist_status(status);
    check(status === STATUS_PASSED, $sformatf("MBIST_STATUS %h after the run after %s, expected %h", status,
                                              cause, STATUS_PASSED));
  endtask

  // A run still going, for example one started by a fault, is waited out so
  // that the next request is not ignored.
  task automatic wait_run_end();
    while (counted || (low_from != NONE && clk_edges - low_from < RUN_THRESHOLD))
      @(after_edge);
  endtask

  task automatic check_runs(input int expected, input string when);
    check(runs == expected, $sformatf("%0d runs %s, expected %0d", runs, when, expected));
  endtask

  // After a release with no run due, no run starts and the sequencer is
  // seen cleared.
  task automatic expect_no_run(input longint release_edge, input int runs_before);
    logic [31:0] status;
    wait_until_edge(release_edge + STATUS_DELAY);
    read_mbist_status(status);
    check(status === STATUS_IDLE, $sformatf("MBIST_STATUS %h %0d clk after the rst_n release, expected %h", status,
                                            STATUS_DELAY, STATUS_IDLE));
    check_runs(runs_before, $sformatf("by %0d clk after the rst_n release", STATUS_DELAY));
  endtask

  // tck runs again in Run-Test/Idle, the handshake returns to rest, and one
  // more request gives exactly one run.
  task automatic restart_and_request();
    longint      update_edge;
    logic [15:0] captured;
    int          runs_before;

    wait_run_end();
    tap_idle(RESTART_CYCLES);
    check(handshake_request === 1'b0 && handshake_acknowledge === 1'b0,
          $sformatf("handshake not at rest %0d tck cycles after tck restarted (request %b, acknowledge %b)",
                    RESTART_CYCLES, handshake_request, handshake_acknowledge));

    runs_before = runs;
    tap_request(LATE_STOP, update_edge, captured);
    check(captured[1] === 1'b0, $sformatf("MBIST register captured %h, BUSY set before the new request",
                                          captured));
    expect_run(runs_before, update_edge, "the new request");
    wait_clocks(WATCH_CLOCKS);
    check_runs(runs_before + 1, "after the new request");
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A served request with tck stopped stop_after cycles into Run-Test/Idle,
  // then rst_n pulsed.
  task automatic case_stop(input int stop_after);
    longint      update_edge;
    longint      release_edge;
    logic [15:0] captured;

    tap_load_mbist();
    tap_request(stop_after, update_edge, captured);
    expect_run(0, update_edge, "the Update-DR");
    wait_clocks(SETTLE_CLOCKS);
    check_runs(1, "before rst_n");
    pulse_core_reset(1'b1, release_edge);
    expect_no_run(release_edge, 1);
    restart_and_request();
  endtask

  // A request raised while rst_n is asserted is served once after the
  // release.
  task automatic case_request_in_reset();
    longint      update_edge;
    longint      release_edge;
    logic [15:0] captured;
    logic [31:0] status;

    tap_load_mbist();
    assert_core_reset();
    wait_clocks(20);
    read_mbist_status(status);
    check(status === STATUS_IDLE, $sformatf("MBIST_STATUS %h while rst_n is asserted, expected %h", status,
                                            STATUS_IDLE));
    tap_request(0, update_edge, captured);
    wait_clocks(100);
    check_runs(0, "while rst_n is asserted");
    release_core_reset(1'b0, release_edge);
    expect_run(0, release_edge, "the rst_n release");
    wait_clocks(SETTLE_CLOCKS);
    read_mbist_status(status);
    check(status === STATUS_PASSED, $sformatf("MBIST_STATUS %h %0d clk after the run, expected %h", status,
                                              SETTLE_CLOCKS, STATUS_PASSED));
    check_runs(1, "after the request raised in reset");
    restart_and_request();
  endtask

  // As above, but the handshake of an earlier served request is still open
  // because tck stopped right after it. tck runs again while rst_n is
  // asserted and the new request must still give one run after the release.
  task automatic case_second_request_in_reset();
    longint      update_edge;
    longint      release_edge;
    logic [15:0] captured;

    tap_load_mbist();
    tap_request(0, update_edge, captured);
    expect_run(0, update_edge, "the Update-DR");
    wait_clocks(SETTLE_CLOCKS);
    assert_core_reset();
    wait_clocks(20);
    tap_idle(RESTART_CYCLES);
    tap_request(0, update_edge, captured);
    wait_clocks(100);
    check_runs(1, "while rst_n is asserted");
    release_core_reset(1'b0, release_edge);
    expect_run(1, release_edge, "the rst_n release");
    wait_clocks(WATCH_CLOCKS);
    check_runs(2, "after the second request raised in reset");
    restart_and_request();
  endtask

  // A run in progress when rst_n is asserted, with tck stopped since the
  // request, is cut and does not start again.
  task automatic case_run_in_reset();
    longint      update_edge;
    longint      release_edge;
    logic [15:0] captured;
    logic [31:0] status;

    tap_load_mbist();
    tap_request(0, update_edge, captured);
    wait_clocks(1000);
    read_mbist_status(status);
    check(status === STATUS_BUSY, $sformatf("MBIST_STATUS %h 1000 clk after the Update-DR, expected %h", status,
                                            STATUS_BUSY));
    check_runs(1, "1000 clk after the Update-DR");
    pulse_core_reset(1'b1, release_edge);
    expect_no_run(release_edge, 1);
    restart_and_request();
  endtask

  task automatic run_case(input string name);
    int errors_before = errors;

    case_name  = name;
    case_start = $realtime;
    runs       = 0;
    power_up();
    case (name)
      "stop_0":                  case_stop(0);
      "stop_1":                  case_stop(1);
      "stop_2":                  case_stop(2);
      "stop_3":                  case_stop(3);
      "stop_4":                  case_stop(4);
      "request_in_reset":        case_request_in_reset();
      "second_request_in_reset": case_second_request_in_reset();
      "run_in_reset":            case_run_in_reset();
      default:                   check(0, "no such case");
    endcase

    if (errors == errors_before) begin
      $display("CASE %s: PASS", name);
    end else begin
      cases_failed++;
      $display("CASE %s: FAIL (%0d errors)", name, errors - errors_before);
    end
  endtask

  initial begin
    string names [$] = '{"stop_0", "stop_1", "stop_2", "stop_3", "stop_4", "request_in_reset",
                          "second_request_in_reset", "run_in_reset"};
    string name;

    if ($value$plusargs("case=%s", name))
      names = '{name};

    foreach (names[i])
      run_case(names[i]);

    // $finish does not end this block in Verilator, so the failing branch
    // is kept apart.
    if (cases_failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d of %0d cases)", cases_failed, names.size());
      $fatal(1, "bench failed");
    end
  end

endmodule
