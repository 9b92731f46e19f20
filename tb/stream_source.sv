// ===========================================================================
// stream_source.sv : AXI4-Stream point source for the testbench
// ===========================================================================

module stream_source (
  input  logic        rst_n,
  input  logic        drive,
  input  logic        check,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int POINT_WORDS = 16384;
  localparam int TIMEOUT     = 20000;

  logic [63:0] beats [0:POINT_WORDS-1];

  // Beats accepted by the last send
  int unsigned accepted;
  logic        aborted;

  // Gaps between beats: none, or up to three cycles at random
  logic        gaps;
  logic [31:0] lfsr;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    accepted = 0;
    aborted = 1'b0;
    gaps = 1'b0;
    lfsr = 32'h1;
    for (int i = 0; i < POINT_WORDS; i++) begin
      beats[i] = '0;
    end
  end

  task automatic load_file(input string path);
    $readmemh(path, beats);
  endtask

  task automatic seed(input int unsigned value);
    lfsr = value ^ 32'h5EED_1CE5;
    if (lfsr == 0) begin
      lfsr = 32'h1;
    end
  endtask

  function automatic logic [31:0] next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  // Beats offset to offset + count - 1, TLAST on the last one
  task automatic send(input int offset, input int count);
    int waited;
    int gap;

    accepted = 0;
    aborted = 1'b0;
    for (int k = 0; k < count; k++) begin
      gap = gaps ? int'(next_random() % 4) : 0;
      repeat (gap) begin
        @(posedge drive);
        tvalid = 1'b0;
      end
      @(posedge drive);
      tdata = beats[offset + k];
      tlast = (k == count - 1);
      tvalid = 1'b1;
      waited = 0;
      forever begin
        @(posedge check);
        if (!rst_n) begin
          // Held through the reset, so that an accepted beat is seen
          wait (rst_n);
          tvalid = 1'b0;
          tlast = 1'b0;
          aborted = 1'b1;
          return;
        end
        if (tready) begin
          accepted++;
          break;
        end
        @(posedge drive);
        waited++;
        if (waited > TIMEOUT) begin
          $fatal(1, "AXI4-Stream: beat %0d of %0d never accepted", k, count);
        end
      end
    end
    @(posedge drive);
    tvalid = 1'b0;
    tlast = 1'b0;
  endtask

  // Beats offset to offset + count - 1 with no TLAST, then TVALID held low,
  // so the load stays open until a reset ends it
  task automatic send_open(input int offset, input int count);
    accepted = 0;
    aborted = 1'b0;
    for (int k = 0; k < count; k++) begin
      @(posedge drive);
      tdata = beats[offset + k];
      tlast = 1'b0;
      tvalid = 1'b1;
      forever begin
        @(posedge check);
        if (tready) begin
          accepted++;
          break;
        end
        @(posedge drive);
      end
    end
    @(posedge drive);
    tvalid = 1'b0;
  endtask

  // Offers a beat for a number of cycles and counts the cycles with TREADY
  task automatic probe(input int cycles, output int taken);
    taken = 0;
    @(posedge drive);
    tdata = 64'h0000_1111_2222_3333;
    tlast = 1'b1;
    tvalid = 1'b1;
    repeat (cycles) begin
      @(posedge check);
      if (tready) begin
        taken++;
      end
    end
    @(posedge drive);
    tvalid = 1'b0;
    tlast = 1'b0;
  endtask

  // Presents one beat with TLAST at the next drive point, whatever TREADY
  task automatic present_last(input logic [63:0] data);
    @(posedge drive);
    tdata = data;
    tlast = 1'b1;
    tvalid = 1'b1;
    forever begin
      @(posedge check);
      if (tready) begin
        break;
      end
      @(posedge drive);
    end
    @(posedge drive);
    tvalid = 1'b0;
    tlast = 1'b0;
  endtask

endmodule
