// ===========================================================================
// solver.sv : microprogrammed rigid-update solver
// ===========================================================================

module solver (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [15:0][63:0] sums,
  input  logic [11:0]       host_write,
  input  logic [31:0]       host_data,
  input  logic [31:0]       eigen_gap,
  output logic              done,
  output logic              degenerate,
  output logic              pose_word_valid,
  output logic [3:0]        pose_word_index,
  output logic [31:0]       pose_word_data
);

  import solver_pkg::*;

  localparam logic [31:0] ONE  = 32'h4000_0000;
  localparam logic [31:0] C1P5 = 32'h6000_0000;
  localparam logic [31:0] C0P5 = 32'h2000_0000;

  logic [11:0][31:0] pose;

  // -------------------------------------------------------------------------
  // clock gate
  // -------------------------------------------------------------------------

  logic gated_clk;
  logic busy;
  logic sending;

  // done is held for one cycle after sending falls, so the gate stays open
  // to clear it and the last pose word
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy | sending | done),
    .force_on  (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // -------------------------------------------------------------------------
  // sequencer
  // -------------------------------------------------------------------------

  logic [7:0] pc;
  logic [5:0] wait_count;
  logic [4:0] iteration;
  logic [2:0] pair;
  word_t      word;
  logic       issue;
  logic [7:0] next_pc;
  logic [4:0] next_iteration;
  logic [3:0] send_index;

  solver_program u_program (
    .address (pc),
    .word    (word)
  );

  assign issue = busy && (wait_count == '0);

  always_comb begin
    next_pc        = pc + 8'd1;
    next_iteration = iteration;
    if (word.kind == KIND_JDEG && degenerate) begin
      next_pc = word.target;
    end
    if (word.loop) begin
      if (iteration != word.last) begin
        next_pc        = word.target;
        next_iteration = iteration + 5'd1;
      end else begin
        next_iteration = word.restart;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy       <= 1'b0;
      sending    <= 1'b0;
      send_index <= '0;
      done       <= 1'b0;
      pc         <= '0;
      wait_count <= '0;
      iteration  <= '0;
      pair       <= '0;
    end else if (start) begin
      busy       <= 1'b1;
      sending    <= 1'b0;
      send_index <= '0;
      done       <= 1'b0;
      pc         <= '0;
      wait_count <= '0;
      iteration  <= '0;
      pair       <= '0;
    end else begin
      // After the end word, the twelve pose words leave one a cycle, and
      // done rises with the last, so the transform holds the whole new pose
      // at the edge where the control sees done.
      done <= sending && send_index == 4'd11;
      if (issue && word.kind == KIND_END) begin
        sending    <= 1'b1;
        send_index <= '0;
      end else if (sending) begin
        send_index <= send_index + 4'd1;
        if (send_index == 4'd11) begin
          sending <= 1'b0;
        end
      end
      if (busy && !issue) begin
        wait_count <= wait_count - 6'd1;
      end
      if (issue) begin
        wait_count <= word.wait_cycles;
        pc         <= next_pc;
        iteration  <= next_iteration;
        if (word.step) begin
          pair <= (pair == 3'd5) ? 3'd0 : pair + 3'd1;
        end
        if (word.kind == KIND_END) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // operand codes to physical sources
  // -------------------------------------------------------------------------

  logic [1:0] column;

  // pairs in sweep order, and the two other indices
  function automatic logic [7:0] pair_indices(input logic [2:0] number);
    case (number)
      3'd0:    pair_indices = {2'd0, 2'd1, 2'd2, 2'd3};
      3'd1:    pair_indices = {2'd0, 2'd2, 2'd1, 2'd3};
      3'd2:    pair_indices = {2'd0, 2'd3, 2'd1, 2'd2};
      3'd3:    pair_indices = {2'd1, 2'd2, 2'd0, 2'd3};
      3'd4:    pair_indices = {2'd1, 2'd3, 2'd0, 2'd2};
      default: pair_indices = {2'd2, 2'd3, 2'd0, 2'd1};
    endcase
  endfunction

  // register of Horn's matrix entry (i, j)
  function automatic logic [6:0] n_slot(input logic [1:0] i, input logic [1:0] j);
    case ({i, j})
      4'b0000:                   n_slot = 7'd16;
      4'b0101:                   n_slot = 7'd17;
      4'b1010:                   n_slot = 7'd18;
      4'b1111:                   n_slot = 7'd19;
      4'b0001, 4'b0100:          n_slot = 7'd20;
      4'b0010, 4'b1000:          n_slot = 7'd21;
      4'b0011, 4'b1100:          n_slot = 7'd22;
      4'b0110, 4'b1001:          n_slot = 7'd23;
      4'b0111, 4'b1101:          n_slot = 7'd24;
      default:                   n_slot = 7'd25;
    endcase
  endfunction

  // Horn term of an entry: valid, negative, i, j
  function automatic logic [5:0] horn_term(input logic [4:0] entry, input logic [1:0] term);
    logic diagonal_sign;
    case (entry)
      5'd1:    diagonal_sign = term != 2'd0;
      5'd2:    diagonal_sign = term != 2'd1;
      5'd3:    diagonal_sign = term != 2'd2;
      default: diagonal_sign = 1'b0;
    endcase
    if (entry < 5'd4) begin
      horn_term = {1'b1, diagonal_sign, term, term};
    end else if (term == 2'd2) begin
      horn_term = '0;
    end else begin
      case (entry)
        5'd4:    horn_term = (term == 2'd0) ? {2'b10, 2'd1, 2'd2} : {2'b11, 2'd2, 2'd1};
        5'd5:    horn_term = (term == 2'd0) ? {2'b10, 2'd2, 2'd0} : {2'b11, 2'd0, 2'd2};
        5'd6:    horn_term = (term == 2'd0) ? {2'b10, 2'd0, 2'd1} : {2'b11, 2'd1, 2'd0};
        5'd7:    horn_term = (term == 2'd0) ? {2'b10, 2'd0, 2'd1} : {2'b10, 2'd1, 2'd0};
        5'd8:    horn_term = (term == 2'd0) ? {2'b10, 2'd2, 2'd0} : {2'b10, 2'd0, 2'd2};
        default: horn_term = (term == 2'd0) ? {2'b10, 2'd1, 2'd2} : {2'b10, 2'd2, 2'd1};
      endcase
    end
  endfunction

  // quotient and remainder of a loop count up to 8 by three
  function automatic logic [3:0] by_three(input logic [4:0] count);
    case (count)
      5'd0:    by_three = {2'd0, 2'd0};
      5'd1:    by_three = {2'd0, 2'd1};
      5'd2:    by_three = {2'd0, 2'd2};
      5'd3:    by_three = {2'd1, 2'd0};
      5'd4:    by_three = {2'd1, 2'd1};
      5'd5:    by_three = {2'd1, 2'd2};
      5'd6:    by_three = {2'd2, 2'd0};
      5'd7:    by_three = {2'd2, 2'd1};
      default: by_three = {2'd2, 2'd2};
    endcase
  endfunction

  // physical source and a sign from the Horn term
  function automatic logic [7:0] resolve(input logic [6:0] code, input logic [4:0] count,
                                         input logic [2:0] number, input logic [1:0] chosen);
    logic [7:0] current;
    logic [7:0] previous;
    logic [1:0] p;
    logic [1:0] q;
    logic [1:0] r1;
    logic [1:0] r2;
    logic [3:0] split;
    logic [5:0] term;
    logic [3:0] offset;
    logic [1:0] row;
    logic [1:0] k;

    current  = pair_indices(number);
    previous = pair_indices((number == 3'd0) ? 3'd5 : number - 3'd1);
    {p, q, r1, r2} = current;
    split  = by_three(count);
    offset = 4'(7'(code - CODE_HR) % 7'd9);
    term   = horn_term(count, 2'(offset / 4'd3));
    row    = 2'(code[2:0] >> 1);
    k      = '0;
    resolve = {1'b0, code};

    if (code >= 7'd64) begin
      case (code)
        CODE_APP:     resolve = {1'b0, n_slot(p, p)};
        CODE_AQQ:     resolve = {1'b0, n_slot(q, q)};
        CODE_APQ:     resolve = {1'b0, n_slot(p, q)};
        CODE_AR1P:    resolve = {1'b0, n_slot(r1, p)};
        CODE_AR1Q:    resolve = {1'b0, n_slot(r1, q)};
        CODE_AR2P:    resolve = {1'b0, n_slot(r2, p)};
        CODE_AR2Q:    resolve = {1'b0, n_slot(r2, q)};
        CODE_IDENT:   resolve = (count == 5'd0 || count == 5'd5 || count == 5'd10 || count == 5'd15)
                                ? {1'b0, SOURCE_ONE} : {1'b0, SOURCE_ZERO};
        CODE_SPQLO_I: resolve = {1'b0, SOURCE_SPQLO + 7'(count)};
        CODE_SPQHI_I: resolve = {1'b0, SOURCE_SPQHI + 7'(count)};
        CODE_SP_I3:   resolve = {1'b0, SOURCE_SP + 7'(split[3:2])};
        CODE_SQ_I3:   resolve = {1'b0, SOURCE_SQ + 7'(split[1:0])};
        CODE_SQ_I:    resolve = {1'b0, SOURCE_SQ + 7'(count)};
        CODE_POSE_I:  resolve = {1'b0, SOURCE_POSE + 7'(count)};
        CODE_D_ITER:  resolve = {3'b000, count};
        CODE_D_N:     resolve = {1'b0, 7'd16 + 7'(count)};
        CODE_D_T:     resolve = {1'b0, 7'd9 + 7'(count)};
        default: begin
          if (code >= CODE_VP && code < CODE_VP + 7'd8) begin
            resolve = {1'b0, 3'b000, row, code[0] ? previous[5:4] : previous[7:6]};
          end else if (code >= CODE_HR && code < CODE_HM) begin
            k = 2'(offset % 4'd3);
            if (term[5]) begin
              resolve = {term[4], SOURCE_POSE + 7'(term[3:2]) * 7'd3 + 7'(k)};
            end else begin
              resolve = {1'b0, SOURCE_POSE + 7'(k)};
            end
          end else if (code >= CODE_HM && code < CODE_QW) begin
            k = 2'(offset % 4'd3);
            resolve = term[5] ? {1'b0, 7'(k) * 7'd3 + 7'(term[1:0])} : {1'b0, SOURCE_ZERO};
          end else if (code >= CODE_QW && code < CODE_DRK) begin
            resolve = {1'b0, 3'b000, 2'(code - CODE_QW), chosen};
          end else if (code >= CODE_DRK && code < CODE_PRK) begin
            resolve = {1'b0, 7'd16 + 7'(split[3:2]) * 7'd3 + 7'(code - CODE_DRK)};
          end else if (code >= CODE_PRK && code < CODE_SQ_I) begin
            resolve = {1'b0, SOURCE_POSE + 7'(code - CODE_PRK) * 7'd3 + 7'(split[1:0])};
          end else if (code >= CODE_RNK && code < CODE_POSE_I) begin
            resolve = {1'b0, 7'(count) * 7'd3 + 7'(code - CODE_RNK)};
          end
        end
      endcase
    end
  endfunction

  // -------------------------------------------------------------------------
  // decode stage
  // -------------------------------------------------------------------------

  // The codes are resolved at issue and registered, so the datapath runs
  // one cycle behind the sequencer.
  logic [7:0] resolved_a;
  logic [7:0] resolved_b;
  logic [7:0] resolved_destination;

  assign resolved_a           = resolve(word.a, iteration, pair, column);
  assign resolved_b           = resolve(word.b, iteration, pair, column);
  assign resolved_destination = resolve(word.destination, iteration, pair, column);

  logic [3:0] decode_kind;
  logic       decode_step;
  logic [6:0] decode_a;
  logic [6:0] decode_b;
  logic       decode_negate;
  logic       decode_absolute;
  logic [1:0] decode_base;
  logic [1:0] decode_accumulator;
  logic       decode_write;
  logic [6:0] decode_destination;
  logic [2:0] decode_shift;
  logic       decode_track;
  logic [1:0] decode_force;
  logic       decode_skip_capture;
  logic       decode_sign_capture;
  logic [1:0] decode_mode;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      decode_kind <= KIND_NOP;
      decode_step <= 1'b0;
    end else begin
      decode_kind <= issue ? word.kind : KIND_NOP;
      decode_step <= issue && word.step;
    end
  end

  always_ff @(posedge gated_clk) begin
    decode_a            <= resolved_a[6:0];
    decode_b            <= resolved_b[6:0];
    decode_negate       <= word.negate ^ resolved_a[7];
    decode_absolute     <= word.absolute;
    decode_base         <= word.base;
    decode_accumulator  <= word.accumulator;
    decode_write        <= word.write;
    decode_destination  <= resolved_destination[6:0];
    decode_shift        <= word.shift;
    decode_track        <= word.track;
    decode_force        <= word.force_value;
    decode_skip_capture <= word.skip_capture;
    decode_sign_capture <= word.sign_capture;
    decode_mode         <= word.mode;
  end

  // -------------------------------------------------------------------------
  // operands
  // -------------------------------------------------------------------------

  logic [31:0] register_file [32];
  logic [31:0] c;
  logic [31:0] s;
  logic [31:0] c_previous;
  logic [31:0] s_previous;
  logic [31:0] seed;
  logic [5:0]  scale;
  logic [31:0] quotient;
  logic        quotient_negative;
  logic        quotient_overflow;
  logic [31:0] quotient_size;

  logic [31:0] value_a;
  logic [31:0] value_b;
  logic        negate;
  logic [5:0]  amount;

  assign quotient_size = quotient_overflow ? 32'h7FFF_FFFF : quotient;

  // port A: everything the microprogram multiplies from
  always_comb begin
    value_a = '0;
    if (decode_a < 7'd32) begin
      value_a = register_file[decode_a[4:0]];
    end else if (decode_a < SOURCE_N) begin
      value_a = pose[4'(decode_a - SOURCE_POSE)];
    end else if (decode_a >= SOURCE_SP && decode_a < SOURCE_SQ) begin
      value_a = sums[4'(decode_a - SOURCE_SP) + 4'd1][31:0];
    end else if (decode_a >= SOURCE_SQ && decode_a < SOURCE_ZERO) begin
      value_a = sums[4'(decode_a - SOURCE_SQ) + 4'd4][31:0];
    end else if (decode_a >= SOURCE_SPQLO && decode_a < SOURCE_SPQHI) begin
      value_a = {8'd0, sums[4'(decode_a - SOURCE_SPQLO) + 4'd7][23:0]};
    end else if (decode_a >= SOURCE_SPQHI && decode_a < SOURCE_SPQHI + 7'd9) begin
      value_a = sums[4'(decode_a - SOURCE_SPQHI) + 4'd7][55:24];
    end else begin
      case (decode_a)
        SOURCE_ONE:        value_a = ONE;
        SOURCE_C1P5:       value_a = C1P5;
        SOURCE_C0P5:       value_a = C0P5;
        SOURCE_C:          value_a = c;
        SOURCE_S:          value_a = s;
        SOURCE_Q:          value_a = quotient_size;
        SOURCE_SEED:       value_a = seed;
        SOURCE_C_PREVIOUS: value_a = c_previous;
        SOURCE_S_PREVIOUS: value_a = s_previous;
        default:           value_a = '0;
      endcase
    end
  end

  // port B: register file, counts, constants and the rotation registers
  always_comb begin
    value_b = '0;
    if (decode_b < 7'd32) begin
      value_b = register_file[decode_b[4:0]];
    end else begin
      case (decode_b)
        SOURCE_N:          value_b = sums[0][31:0];
        SOURCE_NDIV:       value_b = {sums[0][17:0], 14'd0};
        SOURCE_SQ:         value_b = sums[4][31:0];
        SOURCE_SQ + 7'd1:  value_b = sums[5][31:0];
        SOURCE_SQ + 7'd2:  value_b = sums[6][31:0];
        SOURCE_ONE:        value_b = ONE;
        SOURCE_POW2:       value_b = 32'd1 << scale[4:0];
        SOURCE_C:          value_b = c;
        SOURCE_SEED:       value_b = seed;
        default:           value_b = '0;
      endcase
    end
  end

  // The quotient is kept as a magnitude; its sign turns the product.
  assign negate = decode_negate ^ (decode_absolute & value_a[31])
                ^ (quotient_negative & (decode_a == SOURCE_Q))
                ^ (quotient_negative & (decode_b == SOURCE_Q));

  always_comb begin
    case (decode_shift)
      SHIFT_0:  amount = 6'd0;
      SHIFT_29: amount = 6'd29;
      SHIFT_30: amount = 6'd30;
      SHIFT_31: amount = 6'd31;
      default:  amount = scale;
    endcase
  end

  // -------------------------------------------------------------------------
  // operand stage
  // -------------------------------------------------------------------------

  logic [3:0]  stage1_kind;
  logic [31:0] stage1_a;
  logic [31:0] stage1_b;
  logic        stage1_negate;
  logic [5:0]  stage1_amount;
  logic [1:0]  stage1_base;
  logic [1:0]  stage1_accumulator;
  logic        stage1_write;
  logic [6:0]  stage1_destination;
  logic        stage1_track;
  logic [1:0]  stage1_force;
  logic        stage1_skip_capture;
  logic        stage1_sign_capture;
  logic [1:0]  stage1_mode;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1_kind <= KIND_NOP;
    end else begin
      stage1_kind <= decode_kind;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_a            <= value_a;
    stage1_b            <= value_b;
    stage1_negate       <= negate;
    stage1_amount       <= amount;
    stage1_base         <= decode_base;
    stage1_accumulator  <= decode_accumulator;
    stage1_write        <= decode_write;
    stage1_destination  <= decode_destination;
    stage1_track        <= decode_track;
    stage1_force        <= decode_force;
    stage1_skip_capture <= decode_skip_capture;
    stage1_sign_capture <= decode_sign_capture;
    stage1_mode         <= decode_mode;
  end

  // -------------------------------------------------------------------------
  // multiply stage
  // -------------------------------------------------------------------------

  logic [63:0] rounding;
  logic [63:0] product_sum;
  logic [63:0] product_carry;
  logic        stage2_valid;
  logic [5:0]  stage2_amount;
  logic [2:0]  stage2_plain;
  logic [2:0]  stage2_shifted;
  logic [1:0]  stage2_accumulator;
  logic        stage2_write;
  logic [6:0]  stage2_destination;
  logic        stage2_track;
  logic [1:0]  stage2_force;
  logic        stage2_skip_capture;
  logic        stage2_sign_capture;

  // half of the last place kept, added in the carry-save tree
  assign rounding = (stage1_base == BASE_HALF && stage1_amount != '0)
                  ? (64'd1 << (stage1_amount - 6'd1)) : '0;

  solver_multiplier u_multiplier (
    .clk    (gated_clk),
    .a      (stage1_a),
    .b      (stage1_b),
    .negate (stage1_negate),
    .addend (rounding),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_kind == KIND_MAC;
    end
  end

  // The accumulator read by the add stage is chosen here, one-hot, to keep
  // the decode off the add path.
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      stage2_plain[k]   <= stage1_base == BASE_ACC && stage1_accumulator == 2'(k);
      stage2_shifted[k] <= stage1_base == BASE_ACC24 && stage1_accumulator == 2'(k);
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_amount       <= stage1_amount;
    stage2_accumulator  <= stage1_accumulator;
    stage2_write        <= stage1_write;
    stage2_destination  <= stage1_destination;
    stage2_track        <= stage1_track;
    stage2_force        <= stage1_force;
    stage2_skip_capture <= stage1_skip_capture;
    stage2_sign_capture <= stage1_sign_capture;
  end

  // -------------------------------------------------------------------------
  // add stage, low half
  // -------------------------------------------------------------------------

  // The 64-bit add is split over two stages. The low half closes its loop
  // here and passes its carries on, and the high half closes its own loop
  // one cycle later, so a chained sum still issues every cycle.
  logic [31:0] accumulator_low  [3];
  logic [31:0] accumulator_high [3];
  logic [31:0] base_low;
  logic [23:0] base_middle;
  logic [31:0] low_sum;
  logic [31:0] low_majority;
  logic [32:0] total_low;

  logic        stage3_valid;
  logic [2:0]  stage3_plain;
  logic [2:0]  stage3_shifted;
  logic [31:0] stage3_low;
  logic [1:0]  stage3_carry;
  logic [23:0] stage3_middle;
  logic [31:0] stage3_product_sum;
  logic [31:0] stage3_product_carry;
  logic [5:0]  stage3_amount;
  logic [1:0]  stage3_accumulator;
  logic        stage3_write;
  logic [6:0]  stage3_destination;
  logic        stage3_track;
  logic [1:0]  stage3_force;
  logic        stage3_skip_capture;
  logic        stage3_sign_capture;

  // bits 31:8 of a shifted base go to the high half
  always_comb begin
    base_low    = '0;
    base_middle = '0;
    for (int k = 0; k < 3; k++) begin
      base_low    = base_low | ({32{stage2_plain[k]}} & accumulator_low[k])
                             | ({32{stage2_shifted[k]}} & {accumulator_low[k][7:0], 24'd0});
      base_middle = base_middle | ({24{stage2_shifted[k]}} & accumulator_low[k][31:8]);
    end
  end

  assign low_sum      = base_low ^ product_sum[31:0] ^ product_carry[31:0];
  assign low_majority = (base_low & product_sum[31:0]) | (base_low & product_carry[31:0])
                      | (product_sum[31:0] & product_carry[31:0]);
  assign total_low    = {1'b0, low_sum} + {low_majority[30:0], 1'b0};

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (stage2_valid && stage2_accumulator == 2'(k)) begin
        accumulator_low[k] <= total_low[31:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage3_plain         <= stage2_plain;
    stage3_shifted       <= stage2_shifted;
    stage3_low           <= total_low[31:0];
    stage3_carry         <= {low_majority[31], total_low[32]};
    stage3_middle        <= base_middle;
    stage3_product_sum   <= product_sum[63:32];
    stage3_product_carry <= product_carry[63:32];
    stage3_amount        <= stage2_amount;
    stage3_accumulator   <= stage2_accumulator;
    stage3_write         <= stage2_write;
    stage3_destination   <= stage2_destination;
    stage3_track         <= stage2_track;
    stage3_force         <= stage2_force;
    stage3_skip_capture  <= stage2_skip_capture;
    stage3_sign_capture  <= stage2_sign_capture;
  end

  // -------------------------------------------------------------------------
  // add stage, high half
  // -------------------------------------------------------------------------

  logic [31:0] base_high;
  logic [31:0] high_sum;
  logic [31:0] high_majority;
  logic [32:0] total_high;

  logic        stage4_valid;
  logic [63:0] stage4_total;
  logic [5:0]  stage4_amount;
  logic        stage4_write;
  logic [6:0]  stage4_destination;
  logic        stage4_track;
  logic [1:0]  stage4_force;
  logic        stage4_skip_capture;
  logic        stage4_sign_capture;

  always_comb begin
    base_high = '0;
    for (int k = 0; k < 3; k++) begin
      base_high = base_high | ({32{stage3_plain[k]}} & accumulator_high[k])
                            | ({32{stage3_shifted[k]}} & {accumulator_high[k][7:0], stage3_middle});
    end
  end

  // both low carries have weight 2^32; one enters as bit 0 of the carry
  // row and the other as the carry in, below a dummy bit
  assign high_sum      = base_high ^ stage3_product_sum ^ stage3_product_carry;
  assign high_majority = (base_high & stage3_product_sum) | (base_high & stage3_product_carry)
                       | (stage3_product_sum & stage3_product_carry);
  assign total_high    = {high_sum, stage3_carry[0]}
                       + {high_majority[30:0], stage3_carry[1], stage3_carry[0]};

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (stage3_valid && stage3_accumulator == 2'(k)) begin
        accumulator_high[k] <= total_high[32:1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage4_total        <= {total_high[32:1], stage3_low};
    stage4_amount       <= stage3_amount;
    stage4_write        <= stage3_write;
    stage4_destination  <= stage3_destination;
    stage4_track        <= stage3_track;
    stage4_force        <= stage3_force;
    stage4_skip_capture <= stage3_skip_capture;
    stage4_sign_capture <= stage3_sign_capture;
  end

  // -------------------------------------------------------------------------
  // round and write stage
  // -------------------------------------------------------------------------

  logic [63:0] shifted;
  logic [31:0] result;
  logic        skip;
  logic        sign;

  assign shifted = 64'($signed(stage4_total) >>> stage4_amount);

  always_comb begin
    if (shifted[63:31] == '0 || shifted[63:31] == '1) begin
      result = shifted[31:0];
    end else begin
      result = shifted[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (skip && stage4_force == FORCE_ZERO) begin
      result = '0;
    end
    if (skip && stage4_force == FORCE_ONE) begin
      result = ONE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage4_valid) begin
      if (stage4_skip_capture) begin
        skip <= result == '0;
      end
      if (stage4_sign_capture) begin
        sign <= result[31];
      end
      if (stage4_write) begin
        case (stage4_destination)
          SOURCE_C:          c          <= result;
          SOURCE_S:          s          <= result;
          SOURCE_C_PREVIOUS: c_previous <= result;
          SOURCE_S_PREVIOUS: s_previous <= result;
          default:           register_file[stage4_destination[4:0]] <= result;
        endcase
      end
    end
    if (decode_step) begin
      c_previous <= c;
      s_previous <= s;
    end
  end

  // -------------------------------------------------------------------------
  // block scale
  // -------------------------------------------------------------------------

  logic [63:0] magnitude;
  logic [6:0]  leading;

  // leading is 64 when no bit is set, standing for position -1
  always_comb begin
    leading = 7'd64;
    for (int i = 0; i < 64; i++) begin
      if (magnitude[i]) begin
        leading = 7'(i);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [63:0] tracked;
    tracked = (stage4_valid && stage4_track) ? (shifted ^ {64{shifted[63]}}) : '0;
    if (decode_kind == KIND_SHIFT) begin
      magnitude <= tracked;
      if (leading == 7'd64) begin
        scale <= (decode_mode == MODE_NORMALISE) ? 6'd30 : 6'd0;
      end else begin
        case (decode_mode)
          MODE_SCALE_M:   scale <= (leading > 7'd29) ? 6'(leading - 7'd29) : 6'd0;
          MODE_SCALE_N:   scale <= (leading > 7'd26) ? 6'(leading - 7'd26) : 6'd0;
          default:        scale <= (leading < 7'd29) ? 6'(7'd29 - leading) : 6'd0;
        endcase
      end
    end else if (reset || start) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude | tracked;
    end
  end

  // -------------------------------------------------------------------------
  // seed, divider, eigenvalue order and guard
  // -------------------------------------------------------------------------

  logic [31:0] seed_value;
  logic [63:0] dividend;
  logic [31:0] largest;
  logic [31:0] second;
  logic [33:0] gap_margin;

  solver_rsqrt u_rsqrt (
    .x    (stage1_a),
    .seed (seed_value)
  );

  assign dividend = (stage1_mode == MODE_ACC) ? {accumulator_high[0], accumulator_low[0]}
                                              : {{3{stage1_a[31]}}, stage1_a, 29'd0};

  solver_divider u_divider (
    .clk      (gated_clk),
    .reset    (reset),
    .start    (stage1_kind == KIND_DIV),
    .dividend (dividend),
    .divisor  (stage1_b),
    .invert   ((stage1_mode == MODE_OPERAND) & sign),
    .quotient (quotient),
    .negative (quotient_negative),
    .overflow (quotient_overflow)
  );

  // the gap test as one three-input sum, negative when below the gap
  assign gap_margin = {{2{largest[31]}}, largest} - {{2{second[31]}}, second} - {2'b00, eigen_gap};

  always_ff @(posedge gated_clk) begin
    if (stage1_kind == KIND_SEED) begin
      seed <= seed_value;
    end
    if (stage1_kind == KIND_EIG) begin
      if (stage1_mode == 2'd0) begin
        largest <= stage1_a;
        second  <= 32'h8000_0000;
        column  <= 2'd0;
      end else if ($signed(stage1_a) > $signed(largest)) begin
        largest <= stage1_a;
        second  <= largest;
        column  <= stage1_mode;
      end else if ($signed(stage1_a) > $signed(second)) begin
        second <= stage1_a;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      degenerate <= 1'b0;
    end else if (issue && word.kind == KIND_GUARD) begin
      degenerate <= $signed(sums[0]) < 64'sd3;
    end else if (stage1_kind == KIND_GAP) begin
      degenerate <= gap_margin[33];
    end
  end

  // -------------------------------------------------------------------------
  // result
  // -------------------------------------------------------------------------

  // The new pose leaves one word a cycle from a registered port, so that
  // 37 wires, not 384, run to the transform at the other end of the spine.
  logic        pose_valid_q;
  logic [3:0]  pose_index_q;
  logic [31:0] pose_data_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pose_valid_q <= 1'b0;
      pose_index_q <= '0;
      pose_data_q  <= '0;
    end else begin
      pose_valid_q <= sending;
      pose_index_q <= send_index;
      pose_data_q  <= register_file[send_index];
    end
  end

  assign pose_word_valid = pose_valid_q;
  assign pose_word_index = pose_index_q;
  assign pose_word_data  = pose_data_q;

  // -------------------------------------------------------------------------
  // pose copy
  // -------------------------------------------------------------------------

  // A copy of the transform's pose registers, which the microprogram reads
  // as operands. It takes the same host writes and the same returned words
  // at the same edges, with the same reset values, so the two copies are
  // equal at every edge.
  for (genvar w = 0; w < 12; w++) begin : g_pose
    logic solver_write;
    logic pose_clock;

    assign solver_write = pose_valid_q && pose_index_q == 4'(w);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (host_write[w] | solver_write),
      .force_on  (reset),
      .scan_en   (scan_en),
      .gated_clk (pose_clock)
    );

    always_ff @(posedge pose_clock) begin
      if (reset) begin
        pose[w] <= (w == 0 || w == 4 || w == 8) ? ONE : 32'h0;
      end else if (solver_write) begin
        pose[w] <= pose_data_q;
      end else begin
        pose[w] <= host_data;
      end
    end
  end

endmodule
