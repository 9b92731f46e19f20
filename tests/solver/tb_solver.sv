// ===========================================================================
// tb_solver.sv : solver against model vectors, bit for bit
// ===========================================================================

`timescale 1ns / 1ps

module tb_solver;

  localparam logic [31:0] ONE = 32'h4000_0000;

  logic              clk = 1'b0;
  logic              reset;
  logic              scan_en;
  logic              start;
  logic [15:0][63:0] sums;
  logic [11:0]       host_write;
  logic [31:0]       host_data;
  logic [31:0]       eigen_gap;
  logic              done;
  logic              degenerate;
  logic              pose_word_valid;
  logic [3:0]        pose_word_index;
  logic [31:0]       pose_word_data;

  solver u_solver (.*);

  always #0.5 clk = ~clk;

  int vectors;
  int failures = 0;
  int stream;

  logic [11:0][31:0] input_pose;
  logic [11:0][31:0] expected_pose;
  logic              expected_degenerate;
  int                expected_cycles;

  // per-vector verdict
  int  vector_number;
  bit  vector_failed;

  function automatic void fault(input string message);
    if (!vector_failed) begin
      failures++;
    end
    vector_failed = 1'b1;
    if (failures <= 10) begin
      $display("vector %0d: %s", vector_number, message);
    end
  endfunction

  function automatic logic [11:0][31:0] reset_pose();
    logic [11:0][31:0] value;
    for (int k = 0; k < 12; k++) begin
      value[k] = (k == 0 || k == 4 || k == 8) ? ONE : 32'h0;
    end
    return value;
  endfunction

  task automatic read_vector();
    int          status;
    logic [63:0] field;
    for (int k = 0; k < 16; k++) begin
      status  = $fscanf(stream, "%h", field);
      sums[k] = field;
    end
    for (int k = 0; k < 12; k++) begin
      status        = $fscanf(stream, "%h", field);
      input_pose[k] = field[31:0];
    end
    status    = $fscanf(stream, "%h", field);
    eigen_gap = field[31:0];
    for (int k = 0; k < 12; k++) begin
      status           = $fscanf(stream, "%h", field);
      expected_pose[k] = field[31:0];
    end
    status = $fscanf(stream, "%h", field);
    expected_degenerate = field[0];
    status = $fscanf(stream, "%h", field);
    expected_cycles = int'(field);
  endtask

  // host pose writes, one word a cycle
  task automatic load_pose();
    for (int k = 0; k < 12; k++) begin
      @(negedge clk);
      host_write = 12'(1) << k;
      host_data  = input_pose[k];
    end
    @(negedge clk);
    host_write = '0;
    host_data  = '0;
    if (u_solver.pose !== input_pose) begin
      fault("pose copy differs from the loaded pose");
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Load, start, count cycles until done and collect the returned words.
  // A reset at cycle reset_point restarts the solve from a reloaded pose.
  task automatic run_vector(input int reset_point);
    int                reset_at = reset_point;
    int                cycles;
    int                next_index;
    int                last_word_cycle;
    bit                finished;
    logic [11:0][31:0] returned;

    vector_failed = 1'b0;
    load_pose();
    pulse_start();
    cycles          = 1;
    next_index      = 0;
    last_word_cycle = 0;
    finished        = 1'b0;
    returned        = 'x;

    while (!finished && cycles < 6000) begin
      if (cycles == reset_at) begin
        reset_at = -1;
        reset = 1'b1;
        @(negedge clk);
        @(negedge clk);
        reset = 1'b0;
        if (pose_word_valid || done) begin
          fault("pose port or done active after reset");
        end
        if (u_solver.pose !== reset_pose()) begin
          fault("pose copy not at its reset value after reset");
        end
        load_pose();
        pulse_start();
        cycles          = 1;
        next_index      = 0;
        last_word_cycle = 0;
        returned        = 'x;
      end

      if (pose_word_valid) begin
        if (next_index > 11) begin
          fault($sformatf("extra pose word %0d at cycle %0d", pose_word_index, cycles));
        end else begin
          if (pose_word_index !== 4'(next_index)) begin
            fault($sformatf("pose word %0d at cycle %0d, expected word %0d", pose_word_index, cycles, next_index));
          end
          if (next_index > 0 && cycles != last_word_cycle + 1) begin
            fault($sformatf("pose word %0d at cycle %0d, %0d cycles after the previous", pose_word_index, cycles, cycles - last_word_cycle));
          end
          returned[next_index] = pose_word_data;
        end
        next_index++;
        last_word_cycle = cycles;
      end

      if (done) begin
        finished = 1'b1;
        if (!(pose_word_valid && pose_word_index == 4'd11 && next_index == 12)) begin
          fault($sformatf("done with word valid %b index %0d after %0d words", pose_word_valid, pose_word_index, next_index));
        end
        if (degenerate !== expected_degenerate) begin
          fault($sformatf("degenerate %b, expected %b", degenerate, expected_degenerate));
        end
      end else begin
        @(negedge clk);
        cycles++;
      end
    end

    // results
    if (!finished) begin
      fault("no done");
    end
    if (cycles != expected_cycles) begin
      fault($sformatf("cycles %0d, expected %0d", cycles, expected_cycles));
    end
    for (int k = 0; k < 12; k++) begin
      if (returned[k] !== expected_pose[k]) begin
        fault($sformatf("pose %0d: %h expected %h", k, returned[k], expected_pose[k]));
      end
    end

    // quiet after done
    repeat (4) begin
      @(negedge clk);
      if (done || pose_word_valid) begin
        fault($sformatf("done %b or pose word valid %b after done", done, pose_word_valid));
      end
    end
    if (u_solver.pose !== expected_pose) begin
      fault("pose copy differs from the returned pose");
    end
  endtask

  initial begin
    string path;
    int    status;
    if (!$value$plusargs("vectors=%s", path)) path = "vectors.hex";
    stream = $fopen(path, "r");
    if (stream == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    status     = $fscanf(stream, "%h", vectors);
    reset      = 1'b1;
    scan_en    = 1'b0;
    start      = 1'b0;
    host_write = '0;
    host_data  = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (u_solver.pose !== reset_pose()) begin
      $display("pose copy not at its reset value after the first reset");
      failures++;
    end

    for (int number = 0; number < vectors; number++) begin
      vector_number = number;
      read_vector();
      // Vector 10 is reset in the middle of its solve and vector 11 in the
      // middle of its pose return, so the copy is half updated.
      if (number == 10) begin
        run_vector(700);
      end else if (number == 11) begin
        run_vector(expected_cycles - 6);
      end else begin
        run_vector(-1);
      end
    end

    if (failures == 0) begin
      $display("PASS %0d vectors", vectors);
    end else begin
      $display("FAIL %0d of %0d vectors", failures, vectors);
    end
    $finish;
  end

endmodule
