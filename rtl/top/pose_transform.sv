// ===========================================================================
// pose_transform.sv : pose registers and scan point transform
// ===========================================================================

module pose_transform
  import icp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // pose registers
  input  logic [11:0]            host_write,
  input  logic [31:0]            host_data,
  input  logic                   pose_word_valid,
  input  logic [3:0]             pose_word_index,
  input  logic [31:0]            pose_word_data,
  output logic [11:0][31:0]      pose,

  // points in, one every six cycles
  input  logic                   point_valid,
  input  logic [POINT_BITS-1:0]  point,
  input  logic [INDEX_BITS-1:0]  point_tag,
  output logic                   point_ready,

  // transformed points out
  output logic                   query_valid,
  output logic [POINT_BITS-1:0]  query_point,
  output logic [INDEX_BITS-1:0]  query_tag,
  output logic                   query_out_of_range
);

  localparam logic [31:0] ONE    = 32'h4000_0000;
  localparam int          PHASES = 6;

  // Three 17x16 Booth products: eight digit rows each, one increment row
  // each, reduced in seven carry-save levels.
  localparam int          DIGITS   = 8;
  localparam int          ROWS     = 3 * DIGITS + 3;
  localparam int          SUM_BITS = 34;
  localparam int          LEVELS   = 8;
  localparam int          WIDTH [LEVELS] = '{27, 18, 12, 8, 6, 4, 3, 2};

  // Every digit row is written as its low 17 bits plus an inverted sign
  // bit, which adds 2^17 to it. The 24 rows add 2^33 - 2^17 in all, so
  // the correction is 2^33 + 2^17 modulo 2^34.
  localparam logic [SUM_BITS-1:0] SIGN_CORRECTION = SUM_BITS'(1) << 33 | SUM_BITS'(1) << 17;

  logic [11:0]                   pose_clock;
  logic [11:0][31:0]             pose_q;

  logic [2:0]                    phases_left_q;
  logic [2:0]                    next_phase;
  logic [1:0]                    next_row;
  logic                          operand_valid_q;
  logic [1:0]                    operand_row_q;
  logic                          operand_high_q;
  logic [2:0][16:0]              operand_rotation_q;
  logic [2:0][COORD_BITS-1:0]    operand_point_q;
  logic [INDEX_BITS-1:0]         operand_tag_q;

  logic [2:0][DIGITS-1:0]        digit_one;
  logic [2:0][DIGITS-1:0]        digit_two;
  logic [2:0][DIGITS-1:0]        digit_minus;
  logic [ROWS-1:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0]           tree [LEVELS][ROWS];

  logic                          product_valid_q;
  logic [1:0]                    product_row_q;
  logic                          product_high_q;
  logic [SUM_BITS-1:0]           product_sum_q;
  logic [SUM_BITS-1:0]           product_carry_q;
  logic [INDEX_BITS-1:0]         product_tag_q;

  logic                          sum_valid_q;
  logic [1:0]                    sum_row_q;
  logic                          sum_high_q;
  logic signed [SUM_BITS-1:0]    sum_q;
  logic [INDEX_BITS-1:0]         sum_tag_q;

  logic signed [50:0]            row_base;
  logic signed [50:0]            row_sum;
  logic signed [46:0]            partial_q;
  logic                          floor_valid_q;
  logic [1:0]                    floor_row_q;
  logic signed [20:0]            floor_q;
  logic [INDEX_BITS-1:0]         floor_tag_q;
  logic                          row_clamped;
  logic [COORD_BITS-1:0]         row_result;

  logic [2:0][COORD_BITS-1:0]    result_q;
  logic                          range_q;
  logic                          valid_q;
  logic [INDEX_BITS-1:0]         tag_q;

  // pose registers, one gated group per word. The solver returns the new
  // pose one word a cycle; host writes and solver words never meet, since
  // the pose is frozen during a registration.
  for (genvar w = 0; w < 12; w++) begin : g_pose
    logic solver_write;

    assign solver_write = pose_word_valid && pose_word_index == 4'(w);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (host_write[w] | solver_write),
      .force_on  (reset),
      .scan_en   (scan_en),
      .gated_clk (pose_clock[w])
    );

    logic [31:0] word_q;

    always_ff @(posedge pose_clock[w]) begin
      if (reset) begin
        word_q <= (w == 0 || w == 4 || w == 8) ? ONE : 32'h0;
      end else if (solver_write) begin
        word_q <= pose_word_data;
      end else begin
        word_q <= host_data;
      end
    end

    assign pose_q[w] = word_q;
  end

  assign pose = pose_q;

  // phase sequencer
  // Each rotation entry is split into an unsigned low half and a signed high
  // half, so a point takes six phases on three 17x16 multipliers: row 0 low,
  // row 0 high, row 1 low and so on.
  assign point_ready = phases_left_q == 3'd0;
  assign next_phase  = point_ready ? 3'd0 : 3'(PHASES) - phases_left_q;
  assign next_row    = next_phase[2:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      phases_left_q   <= 3'd0;
      operand_valid_q <= 1'b0;
    end else if (point_ready) begin
      phases_left_q   <= point_valid ? 3'(PHASES - 1) : 3'd0;
      operand_valid_q <= point_valid;
    end else begin
      phases_left_q   <= phases_left_q - 1'b1;
      operand_valid_q <= 1'b1;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    operand_row_q  <= next_row;
    operand_high_q <= next_phase[0];
    for (int k = 0; k < 3; k++) begin
      if (next_phase[0]) begin
        operand_rotation_q[k] <= {pose_q[3 * next_row + k][31], pose_q[3 * next_row + k][31:16]};
      end else begin
        operand_rotation_q[k] <= {1'b0, pose_q[3 * next_row + k][15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_ready) begin
      operand_point_q <= point;
      operand_tag_q   <= point_tag;
    end
  end

  // Booth digits of the point, held for the six phases
  for (genvar k = 0; k < 3; k++) begin : g_digits
    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic low;
      logic one;
      logic two;

      assign low = (i == 0) ? 1'b0 : operand_point_q[k][2*i-1];
      assign one = operand_point_q[k][2*i] ^ low;
      assign two = (operand_point_q[k][2*i+1] & ~operand_point_q[k][2*i] & ~low)
                 | (~operand_point_q[k][2*i+1] & operand_point_q[k][2*i] & low);

      assign digit_one[k][i]   = one;
      assign digit_two[k][i]   = two;
      assign digit_minus[k][i] = operand_point_q[k][2*i+1] & (one | two);
    end
  end

  // partial products and their increments
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rows[3 * DIGITS + k] = (k == 0) ? SIGN_CORRECTION : '0;
      for (int i = 0; i < DIGITS; i++) begin
        logic [17:0] magnitude;
        logic [17:0] partial;

        magnitude = digit_two[k][i] ? {operand_rotation_q[k], 1'b0}
                  : digit_one[k][i] ? {operand_rotation_q[k][16], operand_rotation_q[k]}
                  : 18'b0;
        partial   = digit_minus[k][i] ? ~magnitude : magnitude;
        rows[DIGITS * k + i]         = SUM_BITS'({~partial[17], partial[16:0]}) << (2 * i);
        rows[3 * DIGITS + k][2 * i]  = digit_minus[k][i];
      end
    end
  end

  // carry-save reduction
  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign tree[0][r] = rows[r];
  end

  for (genvar l = 0; l < LEVELS - 1; l++) begin : g_level
    localparam int GROUPS = WIDTH[l] / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [SUM_BITS-1:0] x;
      logic [SUM_BITS-1:0] y;
      logic [SUM_BITS-1:0] z;

      assign x = tree[l][3*g];
      assign y = tree[l][3*g+1];
      assign z = tree[l][3*g+2];
      assign tree[l+1][2*g]   = x ^ y ^ z;
      assign tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < WIDTH[l]; r++) begin : g_pass
      assign tree[l+1][r-GROUPS] = tree[l][r];
    end
  end

  always_ff @(posedge clk) begin
    product_sum_q   <= tree[LEVELS-1][0];
    product_carry_q <= tree[LEVELS-1][1];
    product_row_q   <= operand_row_q;
    product_high_q  <= operand_high_q;
    product_tag_q   <= operand_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
    end
  end

  // final add of the carry-save pair
  always_ff @(posedge clk) begin
    sum_q      <= product_sum_q + product_carry_q;
    sum_row_q  <= product_row_q;
    sum_high_q <= product_high_q;
    sum_tag_q  <= product_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  // row sum: the low phase adds translation and rounding, the high phase
  // adds its sum 16 bits up and keeps the floor
  // The translation is read from the pose registers, which hold still for
  // the whole search.
  assign row_base = sum_high_q
                  ? 51'(partial_q)
                  : 51'($signed({pose_q[4'd9 + 4'(sum_row_q)], 14'b0})) + 51'(1 << 29);
  assign row_sum  = row_base + (sum_high_q ? 51'(sum_q) <<< 16 : 51'(sum_q));

  always_ff @(posedge clk) begin
    if (sum_valid_q && !sum_high_q) begin
      partial_q <= 47'(row_sum);
    end
  end

  always_ff @(posedge clk) begin
    floor_q     <= 21'(row_sum >>> 30);
    floor_row_q <= sum_row_q;
    floor_tag_q <= sum_tag_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      floor_valid_q <= 1'b0;
    end else begin
      floor_valid_q <= sum_valid_q & sum_high_q;
    end
  end

  // saturate
  assign row_clamped = floor_q[20:15] != {6{floor_q[15]}};
  assign row_result  = !row_clamped ? floor_q[15:0]
                     : floor_q[20] ? 16'h8000 : 16'h7FFF;

  always_ff @(posedge clk) begin
    if (floor_valid_q) begin
      result_q[floor_row_q] <= row_result;
      range_q               <= row_clamped | (range_q & (floor_row_q != 2'd0));
      tag_q                 <= floor_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= floor_valid_q & (floor_row_q == 2'd2);
    end
  end

  assign query_valid        = valid_q;
  assign query_point        = result_q;
  assign query_tag          = tag_q;
  assign query_out_of_range = range_q;

endmodule
