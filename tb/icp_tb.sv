// ===========================================================================
// icp_tb.sv : self-checking top-level testbench of icp_top
// ===========================================================================

module icp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Case file layout
  // --------------------------------------------------------------------------

  localparam int STEP_WORDS   = 128;
  localparam int MAX_STEPS    = 72;
  localparam int ACCESS_WORDS = 1024;

  // step record words
  localparam int S_FLAGS         = 0;
  localparam int S_MAP_OFFSET    = 1;
  localparam int S_MAP_WRITTEN   = 2;
  localparam int S_MAP_READ      = 3;
  localparam int S_MAP_BEATS     = 4;
  localparam int S_MAP_ERROR     = 5;
  localparam int S_SCAN_OFFSET   = 6;
  localparam int S_SCAN_WRITTEN  = 7;
  localparam int S_SCAN_READ     = 8;
  localparam int S_SCAN_BEATS    = 9;
  localparam int S_SCAN_ERROR    = 10;
  localparam int S_CONFIG        = 12;
  localparam int S_CONFIG_READ   = 18;
  localparam int S_POSE          = 24;
  localparam int S_ITER_DONE     = 36;
  localparam int S_QUERY_COUNT   = 37;
  localparam int S_RESIDUAL      = 38;
  localparam int S_SOLVE_CYCLES  = 40;
  localparam int S_DEGENERATE    = 41;
  localparam int S_POSE_AFTER    = 42;
  localparam int S_TIMED         = 54;
  localparam int S_TIMED_MISS    = 55;
  localparam int S_SUMS          = 64;
  localparam int S_RESET_AT      = 100;

  localparam logic [31:0] F_LOAD_MAP   = 32'h1;
  localparam logic [31:0] F_LOAD_SCAN  = 32'h2;
  localparam logic [31:0] F_START      = 32'h4;
  localparam logic [31:0] F_WRITE_POSE = 32'h8;
  localparam logic [31:0] F_QUICK      = 32'h10;
  localparam logic [31:0] F_TIMED      = 32'h20;
  localparam logic [31:0] F_CUT        = 32'h40;
  localparam logic [31:0] F_RESET      = 32'h80;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [8:0] CTRL         = 9'h000;
  localparam logic [8:0] STATUS       = 9'h004;
  localparam logic [8:0] IRQ_ENABLE   = 9'h008;
  localparam logic [8:0] MAP_COUNT    = 9'h00C;
  localparam logic [8:0] SCAN_COUNT   = 9'h010;
  localparam logic [8:0] RADIUS_SQ    = 9'h014;
  localparam logic [8:0] VISIT_LIMIT  = 9'h018;
  localparam logic [8:0] ITERATIONS   = 9'h01C;
  localparam logic [8:0] EIGEN_GAP    = 9'h020;
  localparam logic [8:0] ITER_DONE    = 9'h024;
  localparam logic [8:0] QUERY_COUNT  = 9'h028;
  localparam logic [8:0] RESIDUAL_LO  = 9'h030;
  localparam logic [8:0] RESIDUAL_HI  = 9'h034;
  localparam logic [8:0] SOLVE_CYCLES = 9'h038;
  localparam logic [8:0] POSE_R00     = 9'h040;
  localparam logic [8:0] POSE_T0      = 9'h064;
  localparam logic [8:0] SUM_N_LO     = 9'h100;

  localparam logic [31:0] START     = 32'h1;
  localparam logic [31:0] LOAD_MAP  = 32'h2;
  localparam logic [31:0] LOAD_SCAN = 32'h4;

  localparam logic [31:0] BUSY         = 32'h01;
  localparam logic [31:0] LOADING      = 32'h02;
  localparam logic [31:0] DONE         = 32'h04;
  localparam logic [31:0] LOAD_DONE    = 32'h08;
  localparam logic [31:0] LOAD_ERR     = 32'h10;
  localparam logic [31:0] DEGENERATE   = 32'h20;
  localparam logic [31:0] CMD_REJECTED = 32'h40;
  localparam logic [31:0] STICKY       = 32'h7C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ONE = 32'h4000_0000;

  // Minimum reset length: 8 clk_lite cycles
  localparam int RESET_CLK_CYCLES = 16;

  localparam int MAX_MISMATCHES  = 20;
  localparam int WATCHDOG_CYCLES = 120000;

  // --------------------------------------------------------------------------
  // Clocks and timing points
  // --------------------------------------------------------------------------

  logic clk;
  logic clk_lite;
  logic rst_n;

  // Inputs are driven at a quarter of the clk period after the rising
  // edge and handshakes are judged at three quarters, so no bench action
  // ever meets a clock edge. The clk_lite points fall in the clk_lite
  // cycle's first and second clk cycle respectively.
  logic drive;
  logic check;
  logic lite_drive;
  logic lite_check;

  real period_ns;
  int  period_ps;
  int  quarter_ps;
  int  half_ps;
  int  three_quarter_ps;

  initial begin
    clk = 1'b0;
    clk_lite = 1'b0;
    drive = 1'b0;
    check = 1'b0;
    lite_drive = 1'b0;
    lite_check = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    quarter_ps = period_ps / 4;
    half_ps = period_ps / 2;
    three_quarter_ps = (3 * period_ps) / 4;
    #(1.0);
    forever begin
      clk = 1'b1;
      clk_lite = !clk_lite;
      #(quarter_ps / 1000.0);
      drive = 1'b1;
      lite_drive = clk_lite;
      #((half_ps - quarter_ps) / 1000.0);
      clk = 1'b0;
      drive = 1'b0;
      lite_drive = 1'b0;
      #((three_quarter_ps - half_ps) / 1000.0);
      check = 1'b1;
      lite_check = !clk_lite;
      #((period_ps - three_quarter_ps) / 1000.0);
      check = 1'b0;
      lite_check = 1'b0;
    end
  end

  int unsigned clk_cycle;
  int unsigned lite_cycle;

  initial begin
    clk_cycle = 0;
    lite_cycle = 0;
  end

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge clk_lite) begin
    lite_cycle <= lite_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Design and bus models
  // --------------------------------------------------------------------------

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [8:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [8:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  icp_top dut (
    .clk            (clk),
    .clk_lite       (clk_lite),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axil_master u_lite (
    .clk_lite   (clk_lite),
    .rst_n      (rst_n),
    .lite_drive (lite_drive),
    .lite_check (lite_check),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  stream_source u_stream (
    .rst_n  (rst_n),
    .drive  (drive),
    .check  (check),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  string test;
  int    seed;
  int    mismatches;

  initial begin
    mismatches = 0;
  end

  // The verdict is the run's last line; a failing run stops at $error
  task automatic finish_run();
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", mismatches, test);
      $error("test %s failed", test);
    end
    forever begin
      @(posedge clk);
    end
  endtask

  task automatic mismatch(input string message);
    mismatches++;
    $display("MISMATCH at %0.1f ns: %s", $realtime, message);
    if (mismatches >= MAX_MISMATCHES) begin
      finish_run();
    end
  endtask

  // Watchdog, about twice the longest run
  always @(posedge clk) begin
    if (clk_cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d clk cycles in test %s", clk_cycle, test);
      $fatal(1, "watchdog");
    end
  end

  // --------------------------------------------------------------------------
  // Reset monitor
  // --------------------------------------------------------------------------

  // Assertion reaches each domain on its next edge through the flop after
  // the synchronizer, and release takes the two synchronizer edges and
  // that flop. Ready outputs are gated by that flop, so they are judged
  // from the first edge after rst_n falls; registered outputs take their
  // reset on the edge after, so they are judged from the second. Both are
  // judged up to the second edge after rst_n rises.
  logic monitor_reset;
  int   clk_edges_low;
  int   lite_edges_low;
  int   clk_edges_high;
  int   lite_edges_high;

  initial begin
    monitor_reset = 1'b0;
    clk_edges_low = 0;
    lite_edges_low = 0;
    clk_edges_high = 0;
    lite_edges_high = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_edges_low <= clk_edges_low + 1;
      clk_edges_high <= 0;
    end else begin
      clk_edges_low <= 0;
      clk_edges_high <= clk_edges_high + 1;
    end
  end

  always @(posedge clk_lite) begin
    if (!rst_n) begin
      lite_edges_low <= lite_edges_low + 1;
      lite_edges_high <= 0;
    end else begin
      lite_edges_low <= 0;
      lite_edges_high <= lite_edges_high + 1;
    end
  end

  always @(posedge check) begin
    if (monitor_reset && ((!rst_n && clk_edges_low >= 1) || (rst_n && clk_edges_high <= 2))) begin
      if (s_axis_tready) begin
        mismatch("s_axis_tready high in reset");
      end
    end
  end

  always @(posedge lite_check) begin
    if (monitor_reset && ((!rst_n && lite_edges_low >= 1) || (rst_n && lite_edges_high <= 2))) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        mismatch($sformatf("AXI4-Lite ready high in reset (aw %b w %b ar %b)", s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    if (monitor_reset && ((!rst_n && lite_edges_low >= 2) || (rst_n && lite_edges_high <= 2))) begin
      if (s_axil_bvalid || s_axil_rvalid) begin
        mismatch($sformatf("AXI4-Lite response valid in reset (b %b r %b)", s_axil_bvalid, s_axil_rvalid));
      end
      if (irq) begin
        mismatch("irq high in reset");
      end
    end
  end

  // AWREADY and WREADY rise together, and every ready for one cycle
  logic write_ready_last;
  logic read_ready_last;

  initial begin
    write_ready_last = 1'b0;
    read_ready_last = 1'b0;
  end

  always @(posedge lite_check) begin
    if (monitor_reset) begin
      if (s_axil_awready !== s_axil_wready) begin
        mismatch($sformatf("AWREADY %b and WREADY %b differ", s_axil_awready, s_axil_wready));
      end
      if (s_axil_awready && write_ready_last) begin
        mismatch("AWREADY high for two cycles");
      end
      if (s_axil_arready && read_ready_last) begin
        mismatch("ARREADY high for two cycles");
      end
    end
    write_ready_last = s_axil_awready;
    read_ready_last = s_axil_arready;
  end

  // TREADY only between an accepted load command and the TLAST beat
  logic load_open;

  initial begin
    load_open = 1'b0;
  end

  always @(posedge check) begin
    if (monitor_reset && rst_n && !load_open && s_axis_tready) begin
      mismatch("s_axis_tready high with no load active");
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Ready follows valid by one clk_lite cycle, except for the first access
  // after a reset, whose ready waits for the release
  logic check_latency;

  initial begin
    check_latency = 1'b1;
  end

  task automatic write_strobed(input logic [8:0] address, input logic [31:0] data, input logic [3:0] strobes, input logic [1:0] expected);
    logic [1:0] response;

    u_lite.write(address, data, strobes, response);
    if (u_lite.write_aborted) begin
      mismatch($sformatf("write of 0x%03x dropped", address));
    end else if (response !== expected) begin
      mismatch($sformatf("write of 0x%03x: BRESP %0d, expected %0d", address, response, expected));
    end else if (check_latency && u_lite.write_accept - u_lite.write_request != 2) begin
      mismatch($sformatf("write of 0x%03x accepted %0d edges after its valid", address, u_lite.write_accept - u_lite.write_request - 1));
    end
    check_latency = 1'b1;
  endtask

  task automatic write_register(input logic [8:0] address, input logic [31:0] data);
    write_strobed(address, data, 4'hF, OKAY);
  endtask

  task automatic read_register(input logic [8:0] address, output logic [31:0] data);
    logic [1:0] response;

    u_lite.read(address, data, response);
    if (u_lite.read_aborted) begin
      mismatch($sformatf("read of 0x%03x dropped", address));
    end else if (response !== OKAY) begin
      mismatch($sformatf("read of 0x%03x: RRESP %0d", address, response));
    end else if (check_latency && u_lite.read_accept - u_lite.read_request != 2) begin
      mismatch($sformatf("read of 0x%03x accepted %0d edges after its valid", address, u_lite.read_accept - u_lite.read_request - 1));
    end
    check_latency = 1'b1;
  endtask

  task automatic expect_register(input logic [8:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    read_register(address, data);
    if (data !== expected) begin
      mismatch($sformatf("%s (0x%03x) read 0x%08x, expected 0x%08x", name, address, data, expected));
    end
  endtask

  task automatic clear_status();
    write_register(STATUS, STICKY);
    expect_irq(1'b0, 3, "sticky bits cleared");
  endtask

  // Waits for irq and returns the clk_lite edge on which it rose
  task automatic wait_irq(input int unsigned limit, input string what, output int unsigned edge_number);
    int unsigned waited;

    waited = 0;
    forever begin
      @(posedge lite_check);
      if (irq) begin
        edge_number = lite_cycle;
        return;
      end
      waited++;
      if (waited > limit) begin
        $display("BENCH FAIL: no irq for %s after %0d clk_lite cycles", what, limit);
        $fatal(1, "irq timeout");
      end
    end
  endtask

  task automatic wait_lite(input int cycles);
    repeat (cycles) begin
      @(posedge lite_drive);
    end
  endtask

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [31:0] steps  [0:MAX_STEPS*STEP_WORDS-1];
  logic [31:0] access [0:ACCESS_WORDS-1];

  function automatic logic [31:0] step_word(input int step, input int index);
    return steps[step * STEP_WORDS + index];
  endfunction

  task automatic read_cases();
    string folder;

    for (int i = 0; i < MAX_STEPS * STEP_WORDS; i++) begin
      steps[i] = '0;
    end
    for (int i = 0; i < ACCESS_WORDS; i++) begin
      access[i] = '1;
    end
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "steps.hex"}, steps);
    $readmemh({folder, "access.hex"}, access);
    u_stream.load_file({folder, "points.hex"});
    if (steps[S_FLAGS] == 0) begin
      $display("BENCH FAIL: no steps for test %s", test);
      $fatal(1, "missing case files");
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  function automatic logic [31:0] reset_pose(input int k);
    return (k == 0 || k == 4 || k == 8) ? ONE : 32'h0;
  endfunction

  task automatic check_reset_values();
    expect_register(CTRL, 32'h0, "CTRL");
    expect_register(STATUS, 32'h0, "STATUS");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(MAP_COUNT, 32'h0, "MAP_COUNT");
    expect_register(SCAN_COUNT, 32'h0, "SCAN_COUNT");
    expect_register(RADIUS_SQ, 32'h0, "RADIUS_SQ");
    expect_register(VISIT_LIMIT, 32'h20, "VISIT_LIMIT");
    expect_register(ITERATIONS, 32'h1, "ITERATIONS");
    expect_register(EIGEN_GAP, 32'h0, "EIGEN_GAP");
    expect_register(ITER_DONE, 32'h0, "ITER_DONE");
    expect_register(QUERY_COUNT, 32'h0, "QUERY_COUNT");
    expect_register(RESIDUAL_LO, 32'h0, "RESIDUAL_LO");
    expect_register(RESIDUAL_HI, 32'h0, "RESIDUAL_HI");
    expect_register(SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES");
    for (int k = 0; k < 12; k++) begin
      expect_register(POSE_R00 + 9'(4 * k), reset_pose(k), $sformatf("POSE[%0d]", k));
    end
    for (int k = 0; k < 32; k++) begin
      expect_register(SUM_N_LO + 9'(4 * k), 32'h0, $sformatf("SUM %0d %s", k / 2, (k % 2) != 0 ? "HI" : "LO"));
    end
    if (irq) begin
      mismatch("irq high after reset");
    end
  endtask

  // rst_n low for exactly the minimum length, asserted a quarter period
  // after a clk edge on which clk_lite rose (phase 1) or fell (phase 0)
  task automatic apply_reset(input logic phase);
    do begin
      @(posedge drive);
    end while (clk_lite !== phase);
    apply_reset_now();
  endtask

  // Called at a drive point only. Verilator was seen to miss the
  // asynchronous assertion when rst_n fell at a check point.
  task automatic apply_reset_now();
    rst_n = 1'b0;
    load_open = 1'b0;
    check_latency = 1'b0;
    repeat (RESET_CLK_CYCLES) begin
      @(posedge drive);
    end
    rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES + 4) begin
      @(posedge drive);
    end
    rst_n = 1'b1;
    wait_lite(4);
    monitor_reset = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Loads
  // --------------------------------------------------------------------------

  logic check_after_last;

  initial begin
    check_after_last = 1'b0;
  end

  // A quick load writes START as soon as LOAD_DONE raises irq
  task automatic load(input logic scan, input int step, input logic quick);
    int          offset;
    int          beats;
    logic [31:0] error;
    logic [8:0]  count_register;
    int unsigned edge_number;
    int          taken;
    logic [31:0] status;

    offset = scan ? step_word(step, S_SCAN_OFFSET) : step_word(step, S_MAP_OFFSET);
    beats = scan ? step_word(step, S_SCAN_BEATS) : step_word(step, S_MAP_BEATS);
    error = scan ? step_word(step, S_SCAN_ERROR) : step_word(step, S_MAP_ERROR);
    count_register = scan ? SCAN_COUNT : MAP_COUNT;

    write_register(count_register, scan ? step_word(step, S_SCAN_WRITTEN) : step_word(step, S_MAP_WRITTEN));
    expect_register(count_register, scan ? step_word(step, S_SCAN_READ) : step_word(step, S_MAP_READ), scan ? "SCAN_COUNT" : "MAP_COUNT");
    clear_status();
    // a load of no points ends at once, with TREADY low throughout
    load_open = beats > 0;
    write_register(CTRL, scan ? LOAD_SCAN : LOAD_MAP);

    fork
      begin
        u_stream.send(offset, beats);
        load_open = 1'b0;
      end
      begin
        if (beats >= 64) begin
          wait (u_stream.accepted >= 1);
          read_register(STATUS, status);
          if (status !== LOADING) begin
            mismatch($sformatf("STATUS during a load read 0x%08x, expected 0x%08x", status, LOADING));
          end
        end
      end
    join

    // TREADY must be low from the cycle after the TLAST beat
    if (check_after_last) begin
      u_stream.probe(4, taken);
      if (taken != 0) begin
        mismatch($sformatf("%0d beats accepted after TLAST", taken));
      end
    end

    wait_irq(4 * beats + 1000, "load", edge_number);
    if (quick) begin
      write_register(CTRL, START);
      return;
    end
    expect_register(STATUS, LOAD_DONE | (error != 0 ? LOAD_ERR : 32'h0), "STATUS after load");
    clear_status();
  endtask

  // --------------------------------------------------------------------------
  // Registration
  // --------------------------------------------------------------------------

  string config_names [6] = '{"MAP_COUNT", "SCAN_COUNT", "RADIUS_SQ", "VISIT_LIMIT", "ITERATIONS", "EIGEN_GAP"};

  task automatic configure(input int step);
    for (int k = 0; k < 6; k++) begin
      write_register(MAP_COUNT + 9'(4 * k), step_word(step, S_CONFIG + k));
    end
    for (int k = 0; k < 6; k++) begin
      expect_register(MAP_COUNT + 9'(4 * k), step_word(step, S_CONFIG_READ + k), config_names[k]);
    end
    if ((step_word(step, S_FLAGS) & F_WRITE_POSE) != 0) begin
      for (int k = 0; k < 12; k++) begin
        write_register(POSE_R00 + 9'(4 * k), step_word(step, S_POSE + k));
      end
      for (int k = 0; k < 12; k++) begin
        expect_register(POSE_R00 + 9'(4 * k), step_word(step, S_POSE + k), $sformatf("POSE[%0d] written", k));
      end
    end
  endtask

  task automatic check_results(input int step);
    logic [31:0] status;

    status = DONE | (step_word(step, S_DEGENERATE) != 0 ? DEGENERATE : 32'h0);
    expect_register(STATUS, status, "STATUS after registration");
    expect_register(ITER_DONE, step_word(step, S_ITER_DONE), "ITER_DONE");
    expect_register(QUERY_COUNT, step_word(step, S_QUERY_COUNT), "QUERY_COUNT");
    expect_register(RESIDUAL_LO, step_word(step, S_RESIDUAL), "RESIDUAL_LO");
    expect_register(RESIDUAL_HI, step_word(step, S_RESIDUAL + 1), "RESIDUAL_HI");
    expect_register(SOLVE_CYCLES, step_word(step, S_SOLVE_CYCLES), "SOLVE_CYCLES");
    check_pose(step);
    check_sums(step);
  endtask

  // The exact run reports a wrong pose in one line, so that every one of
  // its steps shows within the mismatch limit
  logic pose_in_one_line;

  initial begin
    pose_in_one_line = 1'b0;
  end

  task automatic check_pose(input int step);
    logic [31:0] data;
    logic        differs;
    string       found;
    string       expected;

    if (!pose_in_one_line) begin
      for (int k = 0; k < 12; k++) begin
        expect_register(POSE_R00 + 9'(4 * k), step_word(step, S_POSE_AFTER + k), $sformatf("POSE[%0d] after", k));
      end
      return;
    end
    differs = 1'b0;
    found = "";
    expected = "";
    for (int k = 0; k < 12; k++) begin
      read_register(POSE_R00 + 9'(4 * k), data);
      differs = differs | (data !== step_word(step, S_POSE_AFTER + k));
      found = {found, $sformatf(" %08x", data)};
      expected = {expected, $sformatf(" %08x", step_word(step, S_POSE_AFTER + k))};
    end
    if (differs) begin
      mismatch($sformatf("step %0d POSE_R00 to POSE_T2 read%s, expected%s", step, found, expected));
    end
  endtask

  task automatic check_sums(input int step);
    for (int k = 0; k < 32; k++) begin
      expect_register(SUM_N_LO + 9'(4 * k), step_word(step, S_SUMS + k), $sformatf("SUM %0d %s", k / 2, (k % 2) != 0 ? "HI" : "LO"));
    end
  endtask

  // clk cycles from the START write's accepting edge to the irq edge
  int unsigned registration_cycles;

  task automatic start(input int step);
    int unsigned edge_number;
    int unsigned limit;
    int unsigned scan_points;
    int unsigned iterations;
    logic [31:0] status;

    scan_points = step_word(step, S_CONFIG_READ + 1);
    iterations = step_word(step, S_CONFIG_READ + 4);
    limit = 20 * (scan_points + 300) * iterations;

    configure(step);
    clear_status();
    write_register(CTRL, START);

    fork
      wait_irq(limit, "registration", edge_number);
      begin
        if (scan_points * iterations >= 256) begin
          wait_lite(8);
          read_register(STATUS, status);
          if (status !== BUSY) begin
            mismatch($sformatf("STATUS during a registration read 0x%08x, expected 0x%08x", status, BUSY));
          end
        end
      end
    join

    registration_cycles = 2 * (edge_number - u_lite.write_accept);
    check_results(step);
    clear_status();
  endtask

  task automatic run_step(input int step);
    logic [31:0] flags;

    flags = step_word(step, S_FLAGS);
    if ((flags & F_RESET) != 0) begin
      apply_reset(1'b0);
      check_reset_values();
      write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    end
    if ((flags & F_QUICK) != 0) begin
      quick_start(step);
      return;
    end
    if ((flags & F_TIMED) != 0) begin
      timed_start(step);
      return;
    end
    if ((flags & F_LOAD_MAP) != 0) begin
      load(1'b0, step, 1'b0);
    end
    if ((flags & F_LOAD_SCAN) != 0) begin
      load(1'b1, step, 1'b0);
    end
    if ((flags & F_START) != 0) begin
      start(step);
    end
  endtask

  // Configured first, scan loaded, then the map, and START written as soon
  // as the map's LOAD_DONE is seen, so the last node must reach every tile
  // within the stated map write latency
  task automatic quick_start(input int step);
    int unsigned edge_number;
    logic [31:0] status;

    configure(step);
    load(1'b1, step, 1'b0);
    write_register(IRQ_ENABLE, LOAD_DONE);
    load(1'b0, step, 1'b1);
    write_register(IRQ_ENABLE, DONE);
    wait_irq(20 * (step_word(step, S_CONFIG_READ + 1) + 300), "registration after a quick start", edge_number);
    status = DONE | LOAD_DONE | (step_word(step, S_DEGENERATE) != 0 ? DEGENERATE : 32'h0);
    expect_register(STATUS, status, "STATUS after a quick start");
    write_register(STATUS, LOAD_DONE);
    check_results(step);
    clear_status();
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
  endtask

  // One-query registrations go to the tiles in turn and each meets the
  // tile's lowest walker alone, so the time less the model's search
  // cycles repeats every fourth registration. The clk_lite edge rounds
  // the time to an even count, so parities of the search cycles are kept
  // apart. A group starts with its map load and a full configuration.
  // Later steps write only the translation, which places the query, or
  // load a new scan and configure again. A scan of nine points also moves
  // the tiles on by one, and its timed cycles are those of the tile model
  // (model/tile_timing.py) up to the last result.
  // The accumulator counts a result that is not a pair two cycles sooner
  // than a pair, so groups are also kept apart by the kind of the last
  // result.
  int unsigned timed_count;
  int          timed_base [4][2][2];

  task automatic timed_start(input int step);
    int unsigned edge_number;
    int          search;
    int          tile;
    int          offset;
    int          miss;

    if ((step_word(step, S_FLAGS) & (F_LOAD_MAP | F_LOAD_SCAN)) != 0) begin
      if ((step_word(step, S_FLAGS) & F_LOAD_MAP) != 0) begin
        load(1'b0, step, 1'b0);
      end
      if ((step_word(step, S_FLAGS) & F_LOAD_SCAN) != 0) begin
        load(1'b1, step, 1'b0);
      end
      configure(step);
      // a new map starts a new group; a new scan keeps the times
      if ((step_word(step, S_FLAGS) & F_LOAD_MAP) != 0) begin
        timed_count = 0;
        foreach (timed_base[t, p, m]) begin
          timed_base[t][p][m] = -1;
        end
      end
    end else begin
      for (int k = 9; k < 12; k++) begin
        write_register(POSE_R00 + 9'(4 * k), step_word(step, S_POSE + k));
      end
    end
    clear_status();
    write_register(CTRL, START);
    wait_irq(20000, "timed registration", edge_number);
    registration_cycles = 2 * (edge_number - u_lite.write_accept);

    search = int'(step_word(step, S_TIMED));
    miss = step_word(step, S_TIMED_MISS) != 0;
    tile = timed_count % 4;
    offset = int'(registration_cycles) - search;
    if (timed_base[tile][search % 2][miss] < 0) begin
      timed_base[tile][search % 2][miss] = offset;
    end else if (offset != timed_base[tile][search % 2][miss]) begin
      mismatch($sformatf("timed registration %0d: %0d cycles for %0d search cycles, expected %0d", timed_count, registration_cycles, search, timed_base[tile][search % 2][miss] + search));
    end
    timed_count++;

    expect_register(STATUS, DONE | DEGENERATE, "STATUS after a timed registration");
    expect_register(RESIDUAL_LO, step_word(step, S_RESIDUAL), "RESIDUAL_LO");
    for (int k = 0; k < 14; k++) begin
      expect_register(SUM_N_LO + 9'(4 * k), step_word(step, S_SUMS + k), $sformatf("SUM %0d %s", k / 2, (k % 2) != 0 ? "HI" : "LO"));
    end
    clear_status();
  endtask

  task automatic run_steps();
    for (int step = 0; step < MAX_STEPS; step++) begin
      if (step_word(step, S_FLAGS) == 0) begin
        break;
      end
      run_step(step);
    end
  endtask

  // Writes of (address, data, strobes) and the value read back after each
  task automatic run_accesses();
    logic [8:0] address;

    for (int i = 0; i + 3 < ACCESS_WORDS; i += 4) begin
      if (access[i] === 32'hFFFF_FFFF) begin
        break;
      end
      address = access[i][8:0];
      write_strobed(address, access[i + 1], access[i + 2][3:0], OKAY);
      expect_register(address, access[i + 3], $sformatf("access %0d", i / 4));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // Throughput over whole iterations. The count runs from the clk_lite
  // edge that accepts the START write to the edge on which irq rises, so
  // it holds the specified interval (START at icp_control to DONE set)
  // plus the register file's command and interrupt latency, and bounds
  // the figure from above.
  task automatic test_workload();
    real per_point;
    logic [31:0] solve_cycles;

    run_steps();
    per_point = real'(registration_cycles) / (real'(step_word(0, S_CONFIG_READ + 4)) * real'(step_word(0, S_CONFIG_READ + 1)));
    read_register(SOLVE_CYCLES, solve_cycles);
    $display("FIGURE cycles_per_correspondence %0.3f", per_point);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    if (per_point > 12.0) begin
      mismatch($sformatf("cycles_per_correspondence %0.3f above 12", per_point));
    end
  endtask

  task automatic test_stream();
    u_stream.gaps = 1'b1;
    check_after_last = 1'b1;
    run_steps();
  endtask

  task automatic test_limits();
    run_accesses();
    run_steps();
  endtask

  // Small sets whose solve result is exact, each loaded after a reset
  task automatic test_exact();
    int counted;

    pose_in_one_line = 1'b1;
    for (int step = 0; step < MAX_STEPS && step_word(step, S_FLAGS) != 0; step++) begin
      counted = mismatches;
      run_step(step);
      $display("exact step %0d: %0d mismatches", step, mismatches - counted);
    end
  endtask

  // Resets in mid-traffic, each followed by an access as soon as the port
  // is out of reset and by a registration that must match the model
  task automatic test_reset();
    int unsigned release_edge;
    logic [31:0] data;
    logic [1:0]  response;
    int          taken;

    check_reset_values();
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    run_step(0);

    // during a map load, clk_lite high
    write_register(MAP_COUNT, step_word(0, S_MAP_WRITTEN));
    load_open = 1'b1;
    write_register(CTRL, LOAD_MAP);
    fork
      u_stream.send(step_word(0, S_MAP_OFFSET), step_word(0, S_MAP_BEATS));
      begin
        wait (u_stream.accepted >= 40);
        apply_reset(1'b1);
      end
    join
    if (!u_stream.aborted) begin
      mismatch("map load finished through a reset");
    end
    release_edge = lite_cycle;
    write_register(RADIUS_SQ, 32'h0000_1234);
    if (u_lite.write_accept - release_edge > 6) begin
      mismatch($sformatf("first write after reset accepted %0d clk_lite edges after release", u_lite.write_accept - release_edge));
    end
    expect_register(RADIUS_SQ, 32'h0000_1234, "RADIUS_SQ after reset");
    write_register(RADIUS_SQ, 32'h0);
    check_reset_values();
    u_stream.probe(4, taken);
    if (taken != 0) begin
      mismatch("beat accepted with no load after reset");
    end
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    run_step(0);

    // during the search, clk_lite low; the map and scan are kept
    configure(0);
    clear_status();
    write_register(CTRL, START);
    repeat (300) begin
      @(posedge drive);
    end
    apply_reset(1'b0);
    release_edge = lite_cycle;
    read_register(STATUS, data);
    if (data !== 32'h0) begin
      mismatch($sformatf("STATUS after reset in search read 0x%08x", data));
    end
    if (u_lite.read_accept - release_edge > 6) begin
      mismatch($sformatf("first read after reset accepted %0d clk_lite edges after release", u_lite.read_accept - release_edge));
    end
    check_reset_values();
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    start(0);

    // with a write response and read data waiting, clk_lite high
    u_lite.hold_bready = 1'b1;
    u_lite.hold_rready = 1'b1;
    fork
      u_lite.write(EIGEN_GAP, 32'h0000_7777, 4'hF, response);
      u_lite.read(VISIT_LIMIT, data, response);
      begin
        wait_lite(6);
        apply_reset(1'b1);
      end
    join
    u_lite.hold_bready = 1'b0;
    u_lite.hold_rready = 1'b0;
    if (!u_lite.write_aborted || !u_lite.read_aborted) begin
      mismatch("AXI4-Lite transfer completed through a reset");
    end
    release_edge = lite_cycle;
    write_register(IRQ_ENABLE, LOAD_DONE);
    if (u_lite.write_accept - release_edge > 6) begin
      mismatch($sformatf("first write after reset accepted %0d clk_lite edges after release", u_lite.write_accept - release_edge));
    end
    expect_register(IRQ_ENABLE, LOAD_DONE, "IRQ_ENABLE after reset");
    write_register(IRQ_ENABLE, 32'h0);
    check_reset_values();

    // with a write and a read in their address phase, clk_lite low
    fork
      u_lite.write(RADIUS_SQ, 32'h0000_0055, 4'hF, response);
      u_lite.read(STATUS, data, response);
      apply_reset(1'b0);
    join
    if (!u_lite.write_aborted || !u_lite.read_aborted) begin
      mismatch("AXI4-Lite address phase completed through a reset");
    end
    release_edge = lite_cycle;
    read_register(RADIUS_SQ, data);
    if (data !== 32'h0) begin
      mismatch($sformatf("RADIUS_SQ after a write cut by reset read 0x%08x", data));
    end
    if (u_lite.read_accept - release_edge > 6) begin
      mismatch($sformatf("first read after reset accepted %0d clk_lite edges after release", u_lite.read_accept - release_edge));
    end
    check_reset_values();

    // in each clk cycle of a command's crossing to the core clock, from
    // the cycle before the edge that accepts the write
    for (int command = 0; command < 2; command++) begin
      for (int delay = 0; delay < 5; delay++) begin
        write_register(MAP_COUNT, step_word(0, S_MAP_WRITTEN));
        load_open = 1'b1;
        fork
          u_lite.write(CTRL, command != 0 ? START : LOAD_MAP, 4'hF, response);
          begin
            do begin
              @(posedge lite_drive);
            end while (!s_axil_awready);
            repeat (delay + 1) begin
              @(posedge drive);
            end
            apply_reset_now();
          end
        join
        check_reset_values();
        u_stream.probe(4, taken);
        if (taken != 0) begin
          mismatch($sformatf("beat accepted after a reset %0d cycles into a command", delay));
        end
      end
    end

    // in each clk cycle of a load's end crossing to clk_lite, from the
    // cycle after the edge that accepts the TLAST beat
    for (int delay = 0; delay < 6; delay++) begin
      write_register(SCAN_COUNT, 32'd1);
      load_open = 1'b1;
      write_register(CTRL, LOAD_SCAN);
      u_stream.present_last(64'h0000_0044_0055_0066);
      repeat (delay) begin
        @(posedge drive);
      end
      apply_reset_now();
      check_reset_values();
    end

    // from random states: a load or a registration cut at a random cycle
    for (int trial = 0; trial < 6; trial++) begin
      int cycles;

      cycles = int'(u_stream.next_random() % 1500);
      if (trial % 2 == 0) begin
        write_register(MAP_COUNT, step_word(0, S_MAP_WRITTEN));
        load_open = 1'b1;
        write_register(CTRL, LOAD_MAP);
        fork
          u_stream.send(step_word(0, S_MAP_OFFSET), step_word(0, S_MAP_BEATS));
          begin
            repeat (cycles) begin
              @(posedge drive);
            end
            apply_reset_now();
          end
        join
      end else begin
        configure(0);
        clear_status();
        write_register(CTRL, START);
        repeat (cycles) begin
          @(posedge drive);
        end
        apply_reset_now();
      end
      check_reset_values();
    end

    // the engine works after all of these
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    run_step(0);

    // A scan load stopped by reset while the source holds back the beat
    // after an even one. Point 101 must keep its value, because the even
    // point waits for its partner and a word is written only as a pair.
    write_register(SCAN_COUNT, step_word(1, S_SCAN_WRITTEN));
    load_open = 1'b1;
    write_register(CTRL, LOAD_SCAN);
    u_stream.send_open(step_word(1, S_SCAN_OFFSET), step_word(1, S_SCAN_BEATS));
    repeat (8) begin
      @(posedge drive);
    end
    apply_reset_now();
    check_reset_values();
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    start(1);

    // A burst cut by reset while results are out against every tile's
    // result credits. A count that kept the lost credits would stall its
    // tile, and the whole registration after the resets would not drain.
    run_step(2);
    if (step_word(3, S_RESET_AT) == 0) begin
      mismatch("no reset cycles for the burst");
    end
    for (int k = 0; k < 8 && step_word(3, S_RESET_AT + k) != 0; k++) begin
      configure(3);
      clear_status();
      write_register(CTRL, START);
      repeat (step_word(3, S_RESET_AT + k)) begin
        @(posedge drive);
      end
      apply_reset_now();
      check_reset_values();
    end
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    start(3);
  endtask

  // Polls irq for a level within a number of clk_lite cycles
  task automatic expect_irq(input logic level, input int cycles, input string what);
    for (int k = 0; k < cycles; k++) begin
      @(posedge lite_check);
      if (irq === level) begin
        return;
      end
    end
    mismatch($sformatf("irq not %b within %0d clk_lite cycles: %s", level, cycles, what));
  endtask

  task automatic expect_reject(input logic [8:0] address, input logic [31:0] data, input logic [31:0] state, input string what);
    write_register(address, data);
    expect_register(STATUS, state | CMD_REJECTED, what);
    write_register(STATUS, CMD_REJECTED);
  endtask

  // Register file behaviour around registrations and loads
  task automatic test_registers();
    logic [8:0]  unmapped [6] = '{9'h02C, 9'h03C, 9'h070, 9'h0FC, 9'h180, 9'h1FC};
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] pose_t0;
    int          taken;
    int unsigned event_edge;
    logic        expected;
    logic        met;

    check_reset_values();
    run_accesses();

    // unmapped addresses, and no alias onto mapped ones
    foreach (unmapped[k]) begin
      write_strobed(unmapped[k], 32'hFFFF_FFFF, 4'hF, SLVERR);
      u_lite.read(unmapped[k], data, response);
      if (response !== SLVERR) begin
        mismatch($sformatf("read of unmapped 0x%03x: RRESP %0d", unmapped[k], response));
      end
    end
    check_reset_values();

    // read-only registers ignore writes
    write_register(QUERY_COUNT, 32'h0000_1234);
    write_register(SUM_N_LO, 32'h0000_5678);
    expect_register(QUERY_COUNT, 32'h0, "QUERY_COUNT after a write");
    expect_register(SUM_N_LO, 32'h0, "SUM_N_LO after a write");

    // address bits 1:0 are ignored
    write_register(RADIUS_SQ | 9'h3, 32'h0000_0123);
    expect_register(RADIUS_SQ | 9'h1, 32'h0000_0123, "RADIUS_SQ at an unaligned address");
    write_register(RADIUS_SQ | 9'h2, 32'h0);

    // a read and a write in the same cycle: the read takes the old value
    fork
      write_register(EIGEN_GAP, 32'h0000_0055);
      read_register(EIGEN_GAP, data);
    join
    if (u_lite.read_accept != u_lite.write_accept) begin
      mismatch($sformatf("read and write not accepted together (read %0d write %0d)", u_lite.read_accept, u_lite.write_accept));
    end else if (data !== 32'h0) begin
      mismatch($sformatf("read beside a write returned 0x%08x, expected the old 0", data));
    end
    expect_register(EIGEN_GAP, 32'h0000_0055, "EIGEN_GAP after a write beside a read");
    write_register(EIGEN_GAP, 32'h0);

    // plain registration
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    run_step(0);

    // register traffic during a registration of two iterations
    configure(1);
    clear_status();
    write_register(CTRL, START);
    wait_lite(8);
    expect_register(STATUS, BUSY, "STATUS in registration");
    expect_register(ITER_DONE, 32'h0, "ITER_DONE in the first iteration");
    expect_register(QUERY_COUNT, step_word(0, S_QUERY_COUNT), "QUERY_COUNT in registration");
    expect_register(SOLVE_CYCLES, step_word(0, S_SOLVE_CYCLES), "SOLVE_CYCLES in registration");
    expect_register(RESIDUAL_LO, step_word(0, S_RESIDUAL), "RESIDUAL_LO in registration");
    check_sums(0);
    pose_t0 = step_word(0, S_POSE_AFTER + 9);
    expect_reject(POSE_T0, pose_t0 + 32'h0001_0000, BUSY, "STATUS after a pose write in registration");
    expect_register(POSE_T0, pose_t0, "POSE_T0 after a rejected write");
    expect_reject(MAP_COUNT, 32'd5, BUSY, "STATUS after a MAP_COUNT write in registration");
    expect_register(MAP_COUNT, step_word(1, S_CONFIG_READ), "MAP_COUNT after a rejected write");
    expect_reject(RADIUS_SQ, 32'd7, BUSY, "STATUS after a RADIUS_SQ write in registration");
    expect_register(RADIUS_SQ, step_word(1, S_CONFIG_READ + 2), "RADIUS_SQ after a rejected write");
    expect_reject(CTRL, LOAD_MAP, BUSY, "STATUS after LOAD_MAP in registration");
    u_stream.probe(4, taken);
    if (taken != 0) begin
      mismatch("beat accepted after LOAD_MAP in registration");
    end
    expect_reject(CTRL, START, BUSY, "STATUS after START in registration");
    write_register(IRQ_ENABLE, DONE | LOAD_DONE | CMD_REJECTED);
    expect_register(IRQ_ENABLE, DONE | LOAD_DONE | CMD_REJECTED, "IRQ_ENABLE in registration");
    write_register(SCAN_COUNT, 32'd9);
    expect_irq(1'b1, 3, "CMD_REJECTED enabled");
    write_register(STATUS, CMD_REJECTED);
    expect_irq(1'b0, 3, "CMD_REJECTED cleared");
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
    wait_irq(100000, "registration with register traffic", event_edge);
    check_results(1);
    clear_status();

    // both load bits: LOAD_MAP is taken, so a map-count load ends cleanly
    write_register(MAP_COUNT, step_word(2, S_MAP_WRITTEN));
    write_register(SCAN_COUNT, step_word(2, S_MAP_WRITTEN) / 2);
    load_open = 1'b1;
    write_register(CTRL, LOAD_MAP | LOAD_SCAN);
    fork
      begin
        u_stream.send(step_word(2, S_MAP_OFFSET), step_word(2, S_MAP_BEATS));
        load_open = 1'b0;
      end
      begin
        wait (u_stream.accepted >= 1);
        expect_reject(CTRL, START, LOADING, "STATUS after START in a load");
        expect_reject(MAP_COUNT, 32'd3, LOADING, "STATUS after a MAP_COUNT write in a load");
        expect_reject(SCAN_COUNT, 32'd3, LOADING, "STATUS after a SCAN_COUNT write in a load");
        write_register(RADIUS_SQ, 32'h0000_4321);
        expect_register(STATUS, LOADING, "STATUS after a RADIUS_SQ write in a load");
        expect_register(RADIUS_SQ, 32'h0000_4321, "RADIUS_SQ written in a load");
      end
    join
    wait_irq(10000, "load with both bits", event_edge);
    expect_register(STATUS, LOAD_DONE, "STATUS after a load with both bits");
    expect_register(MAP_COUNT, step_word(2, S_MAP_READ), "MAP_COUNT after a load");
    clear_status();

    // all three bits: START is taken
    configure(2);
    clear_status();
    write_register(CTRL, START | LOAD_MAP | LOAD_SCAN);
    u_stream.probe(4, taken);
    if (taken != 0) begin
      mismatch("beat accepted after a command with all bits");
    end
    wait_irq(100000, "registration started with all bits", event_edge);
    check_results(2);
    clear_status();

    // a sticky bit set while disabled raises irq once enabled
    write_register(IRQ_ENABLE, 32'h0);
    write_register(SCAN_COUNT, 32'd1);
    load_open = 1'b1;
    write_register(CTRL, LOAD_SCAN);
    u_stream.present_last(64'h0000_0001_0002_0003);
    load_open = 1'b0;
    wait_lite(8);
    expect_register(STATUS, LOAD_DONE, "STATUS after a load with irq disabled");
    if (irq) begin
      mismatch("irq high with no enabled bit");
    end
    write_register(IRQ_ENABLE, LOAD_DONE);
    expect_irq(1'b1, 3, "LOAD_DONE enabled after the event");
    write_register(IRQ_ENABLE, DONE);
    expect_irq(1'b0, 3, "LOAD_DONE disabled");

    // a clearing write against the event that sets the same bit
    write_register(IRQ_ENABLE, LOAD_DONE);
    met = 1'b0;
    for (int delay = 0; delay < 8; delay++) begin
      clear_status();
      load_open = 1'b1;
      write_register(CTRL, LOAD_SCAN);
      wait (s_axis_tready);
      wait_lite(1);
      fork
        begin
          u_stream.present_last(64'h0000_0011_0022_0033);
          load_open = 1'b0;
        end
        begin
          wait_lite(delay);
          write_register(STATUS, LOAD_DONE);
        end
        wait_irq(100, "LOAD_DONE against a clearing write", event_edge);
      join
      // irq follows the sticky bit by one clk_lite cycle
      event_edge = event_edge - 1;
      expected = u_lite.write_accept <= event_edge;
      met = met | (u_lite.write_accept == event_edge);
      read_register(STATUS, data);
      if (data[3] !== expected) begin
        mismatch($sformatf("LOAD_DONE %b with the clearing write at edge %0d and the event at %0d", data[3], u_lite.write_accept, event_edge));
      end
      expect_irq(expected, 3, "irq after a clearing write");
    end
    if (!met) begin
      mismatch("no clearing write met the LOAD_DONE event");
    end
    clear_status();
    write_register(IRQ_ENABLE, DONE | LOAD_DONE);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    u_stream.seed(seed);
    read_cases();
    initial_reset();

    if (test == "reset") begin
      test_reset();
    end else if (test == "registers") begin
      test_registers();
    end else begin
      write_register(IRQ_ENABLE, DONE | LOAD_DONE);
      case (test)
        "workload": test_workload();
        "stream": test_stream();
        "limits": test_limits();
        "exact": test_exact();
        "reload", "converge", "maps", "degenerate", "burst", "search": run_steps();
        default: begin
          $display("BENCH FAIL: unknown test %s", test);
          $fatal(1, "unknown test");
        end
      endcase
    end

    expect_register(STATUS, 32'h0, "STATUS at the end");
    if (irq) begin
      mismatch("irq high at the end");
    end
    finish_run();
  end

endmodule
