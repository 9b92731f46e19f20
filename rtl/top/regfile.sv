// ===========================================================================
// regfile.sv : AXI4-Lite register file and interrupt
// ===========================================================================

module regfile
  import icp_pkg::*;
(
  input  logic                  clk_lite,
  input  logic                  reset_lite,

  // AXI4-Lite slave
  input  logic [8:0]            awaddr,
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [31:0]           wdata,
  input  logic [3:0]            wstrb,
  input  logic                  wvalid,
  output logic                  wready,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,
  input  logic [8:0]            araddr,
  input  logic                  arvalid,
  output logic                  arready,
  output logic [31:0]           rdata,
  output logic [1:0]            rresp,
  output logic                  rvalid,
  input  logic                  rready,
  output logic                  irq,

  // configuration
  output logic [COUNT_BITS-1:0] map_count,
  output logic [COUNT_BITS-1:0] scan_count,
  output logic [DIST_BITS-1:0]  radius_sq,
  output logic [LIMIT_BITS-1:0] visit_limit,
  output logic [7:0]            iterations,
  output logic [31:0]           eigen_gap,

  // commands and events, crossing to and from the clk domain
  output logic                  command_toggle,
  output logic [1:0]            command_code,
  input  logic                  busy,
  input  logic                  loading,
  input  logic                  done_toggle,
  input  logic                  load_done_toggle,
  input  logic                  load_error_toggle,
  input  logic                  degenerate_toggle,
  input  logic                  rejected_toggle,

  // values held in the clk domain
  input  logic [7:0]            iteration_count,
  input  logic [COUNT_BITS-1:0] query_count,
  input  logic [15:0]           solve_cycles,
  input  logic [11:0][31:0]     pose,
  output logic [11:0]           pose_write,
  output logic [31:0]           pose_data,
  output logic [3:0]            sum_index,
  input  logic [63:0]           sum_value,
  input  logic [63:0]           residual
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [6:0] A_CTRL         = 7'h00;
  localparam logic [6:0] A_STATUS       = 7'h01;
  localparam logic [6:0] A_IRQ_ENABLE   = 7'h02;
  localparam logic [6:0] A_MAP_COUNT    = 7'h03;
  localparam logic [6:0] A_SCAN_COUNT   = 7'h04;
  localparam logic [6:0] A_RADIUS_SQ    = 7'h05;
  localparam logic [6:0] A_VISIT_LIMIT  = 7'h06;
  localparam logic [6:0] A_ITERATIONS   = 7'h07;
  localparam logic [6:0] A_EIGEN_GAP    = 7'h08;
  localparam logic [6:0] A_ITER_DONE    = 7'h09;
  localparam logic [6:0] A_QUERY_COUNT  = 7'h0A;
  localparam logic [6:0] A_RESIDUAL_LO  = 7'h0C;
  localparam logic [6:0] A_RESIDUAL_HI  = 7'h0D;
  localparam logic [6:0] A_SOLVE_CYCLES = 7'h0E;
  localparam logic [6:0] A_POSE         = 7'h10;
  localparam logic [6:0] A_POSE_LAST    = 7'h1B;
  localparam logic [6:0] A_SUM          = 7'h40;

  localparam int EVENTS = 5;

  logic [6:0]            write_word;
  logic [6:0]            read_word;
  logic                  write_ready_q;
  logic                  read_ready_q;
  logic                  write_take;
  logic                  read_take;
  logic                  bvalid_q;
  logic [1:0]            bresp_q;
  logic                  rvalid_q;
  logic [1:0]            rresp_q;
  logic [31:0]           rdata_q;

  logic [31:0]           strobe_mask;
  logic [31:0]           old_value;
  logic [31:0]           merged;
  logic                  write_known;
  logic                  write_config;
  logic                  write_pose;
  logic                  write_reject;

  logic [COUNT_BITS-1:0] map_count_q;
  logic [COUNT_BITS-1:0] scan_count_q;
  logic [DIST_BITS-1:0]  radius_sq_q;
  logic [LIMIT_BITS-1:0] visit_limit_q;
  logic [7:0]            iterations_q;
  logic [31:0]           eigen_gap_q;
  logic [EVENTS-1:0]     irq_enable_q;
  logic [EVENTS-1:0]     sticky_q;
  logic [EVENTS-1:0]     toggle_seen_q;
  logic [EVENTS-1:0]     toggles;
  logic [EVENTS-1:0]     events;
  logic [EVENTS-1:0]     clears;
  logic                  irq_q;
  logic                  command_toggle_q;
  logic [1:0]            command_code_q;
  logic [11:0]           pose_write_q;
  logic [31:0]           pose_data_q;

  logic [3:0]            sum_index_q;
  logic [31:0]           read_value;
  logic                  read_known;

  // Address bits 1:0 are ignored, every access is to a whole word.
  logic                  unused;

  assign unused = &{1'b0, awaddr[1:0], araddr[1:0]};

  // handshakes
  // Each ready rises one cycle after its request is seen, so the address
  // and data of a write complete together, and a read and a write that
  // arrive together are accepted in the same cycle.
  assign write_word = awaddr[8:2];
  assign read_word  = araddr[8:2];
  assign write_take = write_ready_q & awvalid & wvalid;
  assign read_take  = read_ready_q & arvalid;

  always_ff @(posedge clk_lite) begin
    if (reset_lite) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
      bvalid_q      <= 1'b0;
      rvalid_q      <= 1'b0;
    end else begin
      write_ready_q <= awvalid & wvalid & ~bvalid_q & ~write_ready_q;
      read_ready_q  <= arvalid & ~rvalid_q & ~read_ready_q;
      if (write_take) begin
        bvalid_q <= 1'b1;
      end else if (bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_take) begin
        rvalid_q <= 1'b1;
      end else if (rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  assign awready = write_ready_q & ~reset_lite;
  assign wready  = write_ready_q & ~reset_lite;
  assign arready = read_ready_q & ~reset_lite;
  assign bvalid  = bvalid_q;
  assign bresp   = bresp_q;
  assign rvalid  = rvalid_q;
  assign rresp   = rresp_q;
  assign rdata   = rdata_q;

  // write decode
  assign write_pose   = write_word >= A_POSE && write_word <= A_POSE_LAST;
  assign write_config = (write_word >= A_MAP_COUNT && write_word <= A_EIGEN_GAP) | write_pose;

  always_comb begin
    case (write_word)
      A_CTRL, A_STATUS, A_IRQ_ENABLE, A_MAP_COUNT, A_SCAN_COUNT, A_RADIUS_SQ,
      A_VISIT_LIMIT, A_ITERATIONS, A_EIGEN_GAP, A_ITER_DONE, A_QUERY_COUNT,
      A_RESIDUAL_LO, A_RESIDUAL_HI, A_SOLVE_CYCLES: write_known = 1'b1;
      default: write_known = write_pose | ((write_word & 7'h60) == A_SUM);
    endcase
  end

  // Configuration and pose are frozen during a registration, the counts
  // also during a load.
  assign write_reject = (write_config & busy)
                      | ((write_word == A_MAP_COUNT || write_word == A_SCAN_COUNT) & loading);

  // byte strobes merge into the value read back
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{wstrb[b]}};
    end
    case (write_word)
      A_MAP_COUNT:   old_value = 32'(map_count_q);
      A_SCAN_COUNT:  old_value = 32'(scan_count_q);
      A_RADIUS_SQ:   old_value = 32'(radius_sq_q);
      A_VISIT_LIMIT: old_value = 32'(visit_limit_q);
      A_ITERATIONS:  old_value = 32'(iterations_q);
      A_EIGEN_GAP:   old_value = eigen_gap_q;
      A_IRQ_ENABLE:  old_value = {25'b0, irq_enable_q, 2'b0};
      default:       old_value = write_pose ? pose[write_word[3:0]] : '0;
    endcase
  end

  assign merged = (wdata & strobe_mask) | (old_value & ~strobe_mask);

  // configuration registers, clamped on write
  always_ff @(posedge clk_lite) begin
    if (reset_lite) begin
      map_count_q   <= '0;
      scan_count_q  <= '0;
      radius_sq_q   <= '0;
      visit_limit_q <= 7'd32;
      iterations_q  <= 8'd1;
      eigen_gap_q   <= '0;
      irq_enable_q  <= '0;
    end else if (write_take && !write_reject) begin
      case (write_word)
        A_MAP_COUNT:   map_count_q   <= merged > 32'(MAP_POINTS) ? 12'(MAP_POINTS) : merged[11:0];
        A_SCAN_COUNT:  scan_count_q  <= merged > 32'(SCAN_POINTS) ? 12'(SCAN_POINTS) : merged[11:0];
        A_RADIUS_SQ:   radius_sq_q   <= merged > 32'hFF_FFFE ? 24'hFF_FFFE : merged[23:0];
        A_VISIT_LIMIT: visit_limit_q <= merged > 32'd64 ? 7'd64
                                      : merged == 32'd0 ? 7'd1 : merged[6:0];
        A_ITERATIONS:  iterations_q  <= merged > 32'd255 ? 8'd255
                                      : merged == 32'd0 ? 8'd1 : merged[7:0];
        A_EIGEN_GAP:   eigen_gap_q   <= merged;
        A_IRQ_ENABLE:  irq_enable_q  <= merged[6:2];
        default: ;
      endcase
    end
  end

  // pose writes, taken by the pose registers in the clk domain
  always_ff @(posedge clk_lite) begin
    if (reset_lite) begin
      pose_write_q <= '0;
    end else begin
      for (int w = 0; w < 12; w++) begin
        pose_write_q[w] <= write_take && !write_reject && write_word == A_POSE + 7'(w);
      end
    end
  end

  always_ff @(posedge clk_lite) begin
    if (write_take) begin
      pose_data_q <= merged;
    end
  end

  // commands: START first, then LOAD_MAP, then LOAD_SCAN
  always_ff @(posedge clk_lite) begin
    if (reset_lite) begin
      command_toggle_q <= 1'b0;
      command_code_q   <= 2'd0;
    end else if (write_take && write_word == A_CTRL && wstrb[0] && wdata[2:0] != 3'b000) begin
      command_toggle_q <= ~command_toggle_q;
      command_code_q   <= wdata[0] ? 2'd0 : wdata[1] ? 2'd1 : 2'd2;
    end
  end

  // sticky events, an event wins over a clearing write
  assign toggles = {rejected_toggle, degenerate_toggle, load_error_toggle,
                    load_done_toggle, done_toggle};
  assign events  = (toggles ^ toggle_seen_q)
                 | {write_take & write_reject, 4'b0};
  assign clears  = (write_take && write_word == A_STATUS && wstrb[0]) ? wdata[6:2] : '0;

  always_ff @(posedge clk_lite) begin
    if (reset_lite) begin
      toggle_seen_q <= '0;
      sticky_q      <= '0;
      irq_q         <= 1'b0;
    end else begin
      toggle_seen_q <= toggles;
      sticky_q      <= (sticky_q & ~clears) | events;
      irq_q         <= |(sticky_q & irq_enable_q);
    end
  end

  assign irq = irq_q;

  // sum select
  // The select is taken from araddr in every cycle, because a read is
  // accepted one cycle after ARVALID is seen and AXI holds the address
  // until then, so the sum from accumulate has settled at the edge that
  // takes the read.
  always_ff @(posedge clk_lite) begin
    sum_index_q <= araddr[6:3];
  end

  assign sum_index = sum_index_q;

  // read mux, an AND-OR over decoded words
  function automatic logic [31:0] pick(input logic hit, input logic [31:0] value);
    return value & {32{hit}};
  endfunction

  always_comb begin
    read_value = pick(read_word == A_STATUS, {25'b0, sticky_q, loading, busy})
               | pick(read_word == A_IRQ_ENABLE, {25'b0, irq_enable_q, 2'b0})
               | pick(read_word == A_MAP_COUNT, 32'(map_count_q))
               | pick(read_word == A_SCAN_COUNT, 32'(scan_count_q))
               | pick(read_word == A_RADIUS_SQ, 32'(radius_sq_q))
               | pick(read_word == A_VISIT_LIMIT, 32'(visit_limit_q))
               | pick(read_word == A_ITERATIONS, 32'(iterations_q))
               | pick(read_word == A_EIGEN_GAP, eigen_gap_q)
               | pick(read_word == A_ITER_DONE, 32'(iteration_count))
               | pick(read_word == A_QUERY_COUNT, 32'(query_count))
               | pick(read_word == A_RESIDUAL_LO, residual[31:0])
               | pick(read_word == A_RESIDUAL_HI, residual[63:32])
               | pick(read_word == A_SOLVE_CYCLES, 32'(solve_cycles));
    for (int w = 0; w < 12; w++) begin
      read_value = read_value | pick(read_word == A_POSE + 7'(w), pose[w]);
    end
    read_value = read_value
               | pick((read_word & 7'h60) == A_SUM && !read_word[0], sum_value[31:0])
               | pick((read_word & 7'h60) == A_SUM && read_word[0], sum_value[63:32]);
  end

  always_comb begin
    case (read_word)
      A_CTRL, A_STATUS, A_IRQ_ENABLE, A_MAP_COUNT, A_SCAN_COUNT, A_RADIUS_SQ,
      A_VISIT_LIMIT, A_ITERATIONS, A_EIGEN_GAP, A_ITER_DONE, A_QUERY_COUNT,
      A_RESIDUAL_LO, A_RESIDUAL_HI, A_SOLVE_CYCLES: read_known = 1'b1;
      default: read_known = (read_word >= A_POSE && read_word <= A_POSE_LAST)
                          | ((read_word & 7'h60) == A_SUM);
    endcase
  end

  always_ff @(posedge clk_lite) begin
    if (read_take) begin
      rdata_q <= read_value;
      rresp_q <= read_known ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk_lite) begin
    if (write_take) begin
      bresp_q <= write_known ? OKAY : SLVERR;
    end
  end

  assign map_count      = map_count_q;
  assign scan_count     = scan_count_q;
  assign radius_sq      = radius_sq_q;
  assign visit_limit    = visit_limit_q;
  assign iterations     = iterations_q;
  assign eigen_gap      = eigen_gap_q;
  assign command_toggle = command_toggle_q;
  assign command_code   = command_code_q;
  assign pose_write     = pose_write_q;
  assign pose_data      = pose_data_q;

endmodule
