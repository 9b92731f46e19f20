// ===========================================================================
// accumulate.sv : pair sums of centroids and cross-covariance
// ===========================================================================

module accumulate
  import icp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // iteration control
  input  logic                    clear,
  input  logic                    copy,
  output logic [COUNT_BITS-1:0]   summed_count,

  // merged result, held until popped
  input  logic                    result_valid,
  input  logic [INDEX_BITS-1:0]   result_tag,
  input  logic [POINT_BITS-1:0]   result_point,
  input  logic [DIST_BITS-1:0]    result_distance,
  output logic                    result_pop,

  // scan point by tag, two cycles after the request
  output logic                    scan_read,
  output logic [INDEX_BITS-1:0]   scan_tag,
  input  logic [POINT_BITS-1:0]   scan_point,

  // sums of the last iteration, all to the solver, one to the registers
  output logic [15:0][63:0]       sums,
  input  logic [3:0]              sum_index,
  output logic [63:0]             sum_value,
  output logic [63:0]             residual
);

  // Sum widths hold 2,048 pairs without overflow, so sign extension to
  // 64 bits gives exactly the wrapping 64-bit sums.
  localparam int N_BITS   = 12;
  localparam int S_BITS   = 27;
  localparam int SPQ_BITS = 43;
  localparam int RES_BITS = 35;

  // Each 16x16 Booth product is eight digit rows and one row of increments,
  // reduced in four carry-save levels modulo the sum width, so that its
  // carry-save form adds straight into the sum ring.
  localparam int DIGITS = 8;
  localparam int ROWS   = DIGITS + 1;
  localparam int LEVELS = 5;
  localparam int WIDTH [LEVELS] = '{9, 6, 4, 3, 2};

  // Every digit row is written as its low 16 bits plus an inverted sign
  // bit, which adds 2^16 to it; this constant takes the 0x55550000 back out.
  localparam logic [SPQ_BITS-1:0] SIGN_CORRECTION = -SPQ_BITS'(32'h5555_0000);

  logic                               pipe_clock;
  logic                               ring_clock;
  logic                               hold_clock;
  logic                               pipe_active;
  logic                               ring_step;

  logic                               busy_q;
  logic                               take;

  logic                               fetch_valid_q;
  logic                               fetch_pair_q;
  logic [INDEX_BITS-1:0]              fetch_tag_q;
  logic [1:0]                         delay_valid_q;
  logic [1:0]                         delay_pair_q;

  logic                               row_valid_q;
  logic                               row_pair_q;
  logic [1:0]                         row_q;
  logic [2:0][15:0]                   row_p_q;
  logic [2:0][15:0]                   row_q_q;
  logic [DIST_BITS-1:0]               row_distance_q;

  logic                               product_valid_q;
  logic                               product_pair_q;
  logic [1:0]                         product_row_q;
  logic [DIGITS-1:0]                  digit_one;
  logic [DIGITS-1:0]                  digit_two;
  logic [DIGITS-1:0]                  digit_minus;
  logic [2:0][ROWS-1:0][SPQ_BITS-1:0] rows;
  logic [SPQ_BITS-1:0]                tree [3][LEVELS][ROWS];
  logic [2:0][SPQ_BITS-1:0]           product_sum_q;
  logic [2:0][SPQ_BITS-1:0]           product_carry_q;
  logic [15:0]                        product_p_q;
  logic [15:0]                        product_q_q;
  logic [DIST_BITS-1:0]               product_distance_q;
  logic                               product_last;

  logic [2:0][SPQ_BITS-1:0]           ring_sum;
  logic [2:0][SPQ_BITS-1:0]           ring_carry;
  logic [2:0][2:0][SPQ_BITS-1:0]      spq_ring_q;
  logic [2:0][S_BITS-1:0]             sp_ring_q;
  logic [2:0][S_BITS-1:0]             sq_ring_q;
  logic [N_BITS-1:0]                  n_q;
  logic [RES_BITS-1:0]                residual_q;
  logic [COUNT_BITS-1:0]              summed_q;

  logic [2:0][2:0][SPQ_BITS-1:0]      spq_hold_q;
  logic [2:0][S_BITS-1:0]             sp_hold_q;
  logic [2:0][S_BITS-1:0]             sq_hold_q;
  logic [N_BITS-1:0]                  n_hold_q;
  logic [RES_BITS-1:0]                residual_hold_q;

  // clock gates
  assign pipe_active = take | fetch_valid_q | (|delay_valid_q) | row_valid_q
                     | product_valid_q | clear;
  assign ring_step   = (product_valid_q & product_pair_q) | clear;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_active),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (pipe_clock)
  );

  clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_step),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (ring_clock)
  );

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (copy),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  // intake
  // The merge FIFO head stays in place while p is read by its tag, and is
  // popped when p arrives, so no result is copied down the pipeline. One
  // result is taken every four cycles, and a pair's three rows are done
  // before the next one arrives.
  assign take = result_valid & ~busy_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
    end else if (result_pop) begin
      busy_q <= 1'b0;
    end
  end

  // fetch p by tag, then wait for the scan store
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
      delay_valid_q <= '0;
    end else begin
      fetch_valid_q <= take;
      delay_valid_q <= {delay_valid_q[0], fetch_valid_q};
    end
  end

  always_ff @(posedge pipe_clock) begin
    fetch_pair_q <= result_distance != NO_MATCH;
    fetch_tag_q  <= result_tag;
    delay_pair_q <= {delay_pair_q[0], fetch_pair_q};
  end

  assign scan_read  = fetch_valid_q & fetch_pair_q;
  assign scan_tag   = fetch_tag_q;
  assign result_pop = delay_valid_q[1];

  // rows: p is shifted so that row i multiplies p_i by q
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      row_valid_q <= 1'b0;
      row_q       <= 2'd0;
    end else if (delay_valid_q[1]) begin
      row_valid_q <= 1'b1;
      row_q       <= 2'd0;
    end else if (row_valid_q && row_pair_q && row_q != 2'd2) begin
      row_q       <= row_q + 1'b1;
    end else begin
      row_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clock) begin
    if (delay_valid_q[1]) begin
      row_pair_q     <= delay_pair_q[1];
      row_p_q        <= scan_point;
      row_q_q        <= result_point;
      row_distance_q <= result_distance;
    end else begin
      row_p_q        <= {16'b0, row_p_q[2], row_p_q[1]};
    end
  end

  // products
  always_ff @(posedge pipe_clock) begin
    if (reset) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= row_valid_q;
    end
  end

  // Booth digits of p, shared by the three products
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic low;
    logic one;
    logic two;

    assign low = (i == 0) ? 1'b0 : row_p_q[0][2*i-1];
    assign one = row_p_q[0][2*i] ^ low;
    assign two = (row_p_q[0][2*i+1] & ~row_p_q[0][2*i] & ~low)
               | (~row_p_q[0][2*i+1] & row_p_q[0][2*i] & low);

    assign digit_one[i]   = one;
    assign digit_two[i]   = two;
    assign digit_minus[i] = row_p_q[0][2*i+1] & (one | two);
  end

  // partial products, their increments and the correction
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      rows[j][DIGITS] = SIGN_CORRECTION;
      for (int i = 0; i < DIGITS; i++) begin
        logic [16:0] magnitude;
        logic [16:0] partial;

        magnitude = digit_two[i] ? {row_q_q[j], 1'b0}
                  : digit_one[i] ? {row_q_q[j][15], row_q_q[j]}
                  : 17'b0;
        partial   = digit_minus[i] ? ~magnitude : magnitude;
        rows[j][i]              = SPQ_BITS'({~partial[16], partial[15:0]}) << (2 * i);
        rows[j][DIGITS][2 * i]  = digit_minus[i];
      end
    end
  end

  // carry-save reduction, one tree per product
  for (genvar j = 0; j < 3; j++) begin : g_product
    for (genvar r = 0; r < ROWS; r++) begin : g_input
      assign tree[j][0][r] = rows[j][r];
    end

    for (genvar l = 0; l < LEVELS - 1; l++) begin : g_level
      localparam int GROUPS = WIDTH[l] / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [SPQ_BITS-1:0] x;
        logic [SPQ_BITS-1:0] y;
        logic [SPQ_BITS-1:0] z;

        assign x = tree[j][l][3*g];
        assign y = tree[j][l][3*g+1];
        assign z = tree[j][l][3*g+2];
        assign tree[j][l+1][2*g]   = x ^ y ^ z;
        assign tree[j][l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < WIDTH[l]; r++) begin : g_pass
        assign tree[j][l+1][r-GROUPS] = tree[j][l][r];
      end
    end
  end

  always_ff @(posedge pipe_clock) begin
    for (int j = 0; j < 3; j++) begin
      product_sum_q[j]   <= tree[j][LEVELS-1][0];
      product_carry_q[j] <= tree[j][LEVELS-1][1];
    end
    product_pair_q     <= row_pair_q;
    product_row_q      <= row_q;
    product_p_q        <= row_p_q[0];
    product_q_q        <= row_q_q[row_q];
    product_distance_q <= row_distance_q;
  end

  assign product_last = product_valid_q & (~product_pair_q | (product_row_q == 2'd2));

  // ring add in carry-save form
  // The carry-save pair of a product meets the ring value in one
  // carry-save level, and a single carry-propagate add finishes it.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      ring_sum[j]   = spq_ring_q[0][j] ^ product_sum_q[j] ^ product_carry_q[j];
      ring_carry[j] = ((spq_ring_q[0][j] & product_sum_q[j]) | (spq_ring_q[0][j] & product_carry_q[j])
                    | (product_sum_q[j] & product_carry_q[j])) << 1;
    end
  end

  // sum rings
  // Each ring turns once per row, so the row being summed is always at the
  // adder and all rows are back in place after three steps.
  always_ff @(posedge ring_clock) begin
    if (reset | clear) begin
      spq_ring_q <= '0;
      sp_ring_q  <= '0;
      sq_ring_q  <= '0;
      n_q        <= '0;
      residual_q <= '0;
    end else begin
      spq_ring_q[0] <= spq_ring_q[1];
      spq_ring_q[1] <= spq_ring_q[2];
      for (int j = 0; j < 3; j++) begin
        spq_ring_q[2][j] <= ring_sum[j] + ring_carry[j];
      end
      sp_ring_q[0] <= sp_ring_q[1];
      sp_ring_q[1] <= sp_ring_q[2];
      sp_ring_q[2] <= sp_ring_q[0] + S_BITS'($signed(product_p_q));
      sq_ring_q[0] <= sq_ring_q[1];
      sq_ring_q[1] <= sq_ring_q[2];
      sq_ring_q[2] <= sq_ring_q[0] + S_BITS'($signed(product_q_q));
      n_q          <= n_q + N_BITS'(product_row_q == 2'd0);
      residual_q   <= residual_q
                    + (product_row_q == 2'd0 ? RES_BITS'(product_distance_q) : '0);
    end
  end

  // results summed, for the drain
  always_ff @(posedge pipe_clock) begin
    if (reset | clear) begin
      summed_q <= '0;
    end else if (product_last) begin
      summed_q <= summed_q + 1'b1;
    end
  end

  assign summed_count = summed_q;

  // sums of the last iteration
  // The hold gate is forced on in reset, so the hold registers take the
  // cleared ring values and need no reset of their own.
  always_ff @(posedge hold_clock) begin
    spq_hold_q      <= spq_ring_q;
    sp_hold_q       <= sp_ring_q;
    sq_hold_q       <= sq_ring_q;
    n_hold_q        <= n_q;
    residual_hold_q <= residual_q;
  end

  always_comb begin
    sums[0] = 64'(n_hold_q);
    for (int i = 0; i < 3; i++) begin
      sums[1 + i] = 64'($signed(sp_hold_q[i]));
      sums[4 + i] = 64'($signed(sq_hold_q[i]));
      for (int j = 0; j < 3; j++) begin
        sums[7 + 3 * i + j] = 64'($signed(spq_hold_q[i][j]));
      end
    end
  end

  // register read port
  // The hold registers change only at a copy and sum_index comes from a
  // clk_lite register, so the mux needs no timing exception.
  assign sum_value = sums[sum_index];

  assign residual = 64'(residual_hold_q);

endmodule
