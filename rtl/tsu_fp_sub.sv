// FP32 subtractor of the attribute unit, result = a - b rounded to nearest even
//
// The larger operand by magnitude stays in place and the smaller one is shifted
// right with guard, round and a jammed sticky bit. The second stage adds or
// subtracts and counts leading zeros within each byte, and the last stage
// finishes the count, forms the exponent, normalizes, rounds and flushes
// without a register of its own: the user's
// register takes the result two edges after the operands. Subnormal inputs
// count as zeros. Stage 1 loads in cycles with load_operands high and stage 2
// in cycles with load_sum high, which the user raises a cycle later.
module tsu_fp_sub (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_operands,
  input  logic        load_sum,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ---------------------------------------------------------------- stage 1

  // unpack with b negated, flushing subnormals
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        sign_a;
  logic        sign_b;

  assign magnitude_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign magnitude_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign sign_a = a[31];
  assign sign_b = ~b[31];

  // specials
  logic nan_a;
  logic nan_b;
  logic inf_a;
  logic inf_b;
  logic special_nan;
  logic special_inf;
  logic special_sign;
  logic negative_zero;

  assign nan_a = (magnitude_a[30:23] == 8'hFF) & (magnitude_a[22:0] != 23'd0);
  assign nan_b = (magnitude_b[30:23] == 8'hFF) & (magnitude_b[22:0] != 23'd0);
  assign inf_a = magnitude_a == 31'h7F80_0000;
  assign inf_b = magnitude_b == 31'h7F80_0000;
  assign special_nan = nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
  assign special_inf = inf_a | inf_b;
  assign special_sign = inf_a ? sign_a : sign_b;
  assign negative_zero = (magnitude_a == 31'd0) & (magnitude_b == 31'd0) & sign_a & sign_b;

  // order by magnitude
  logic        swap;
  logic [30:0] larger;
  logic        sign_larger;

  assign swap = magnitude_b > magnitude_a;
  assign larger = swap ? magnitude_b : magnitude_a;
  assign sign_larger = swap ? sign_b : sign_a;

  // align the smaller significand with guard, round and sticky
  //
  // Each operand is aligned as if it were the smaller one, by its own
  // exponent difference, beside the magnitude compare, which then only picks
  // one. Only the picked difference is ever non-negative and used. A
  // difference of 27 or more leaves the significand in the sticky bit alone,
  // so the shift takes the low five bits and a difference of 32 or more
  // clears what is left.
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [7:0]  difference_a;
  logic [7:0]  difference_b;
  logic [50:0] shifted_a;
  logic [50:0] shifted_b;
  logic [25:0] aligned_a;
  logic [25:0] aligned_b;
  logic [23:0] significand_larger;
  logic [26:0] aligned;

  assign significand_a = (magnitude_a[30:23] == 8'd0) ? 24'd0 : {1'b1, magnitude_a[22:0]};
  assign significand_b = (magnitude_b[30:23] == 8'd0) ? 24'd0 : {1'b1, magnitude_b[22:0]};
  assign difference_a = magnitude_b[30:23] - magnitude_a[30:23];
  assign difference_b = magnitude_a[30:23] - magnitude_b[30:23];
  assign shifted_a = {significand_a, 27'd0} >> difference_a[4:0];
  assign shifted_b = {significand_b, 27'd0} >> difference_b[4:0];
  assign aligned_a = (difference_a[7:5] != 3'd0) ? 26'd0 : shifted_a[50:25];
  assign aligned_b = (difference_b[7:5] != 3'd0) ? 26'd0 : shifted_b[50:25];

  // Significand bit i lands in the sticky bits when i + 3 <= difference, so
  // the sticky bit is taken from the significand under a mask of the
  // difference, off the shifter's path.
  logic [23:0] sticky_mask_a;
  logic [23:0] sticky_mask_b;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask_a[i] = difference_a >= 8'(i + 3);
      sticky_mask_b[i] = difference_b >= 8'(i + 3);
    end
  end

  assign significand_larger = swap ? significand_b : significand_a;
  assign aligned = swap ? {aligned_a, |(significand_a & sticky_mask_a)} : {aligned_b, |(significand_b & sticky_mask_b)};

  logic [23:0] st1_larger;
  logic [26:0] st1_smaller;
  logic [7:0]  st1_exponent;
  logic        st1_subtract;
  logic        st1_sign;
  logic        st1_special_nan;
  logic        st1_special_inf;
  logic        st1_special_sign;
  logic        st1_negative_zero;
  logic        clk_stage1;

  tsu_clock_gate u_gate_stage1 (.clk(clk), .enable(load_operands), .scan_en(scan_en), .gated_clk(clk_stage1));

  always_ff @(posedge clk_stage1) begin
    st1_larger <= significand_larger;
    st1_smaller <= aligned;
    st1_exponent <= larger[30:23];
    st1_subtract <= sign_a ^ sign_b;
    st1_sign <= sign_larger;
    st1_special_nan <= special_nan;
    st1_special_inf <= special_inf;
    st1_special_sign <= special_sign;
    st1_negative_zero <= negative_zero;
  end

  // ---------------------------------------------------------------- stage 2

  // add or subtract, the larger operand keeps the result positive
  //
  // The sum is written as a Kogge-Stone carry tree, because synthesis built
  // a slow adder here that left too little of the cycle for the
  // leading-zero levels behind it.
  logic [27:0] addend;
  logic [27:0] propagate;
  logic [27:0] group_generate;
  logic [27:0] group_propagate;
  logic [27:0] sum;

  assign addend = {1'b0, st1_smaller} ^ {28{st1_subtract}};
  assign propagate = {1'b0, st1_larger, 3'd0} ^ addend;

  always_comb begin
    group_generate = {1'b0, st1_larger, 3'd0} & addend;
    group_generate[0] = group_generate[0] | (propagate[0] & st1_subtract);
    group_propagate = propagate;
    for (int span = 1; span < 28; span = span * 2) begin
      for (int i = 27; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
    end
  end

  assign sum = propagate ^ {group_generate[26:0], st1_subtract};

  // leading zeros of the 28-bit sum as a tree of halves, up to bytes here; the
  // last two levels run in the rounding stage to even out the two stages
  logic [31:0] lz_input;
  logic        lz_found [4][32];
  logic [4:0]  lz_count [4][32];

  assign lz_input = {sum, 4'd0};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lz_found[0][i] = lz_input[i];
      lz_count[0][i] = 5'd0;
    end
    for (int level = 1; level < 4; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i < (32 >> level)) begin
          lz_found[level][i] = lz_found[level - 1][2 * i + 1] | lz_found[level - 1][2 * i];
          lz_count[level][i] = lz_found[level - 1][2 * i + 1] ? lz_count[level - 1][2 * i + 1] : (lz_count[level - 1][2 * i] | 5'(1 << (level - 1)));
        end else begin
          lz_found[level][i] = 1'b0;
          lz_count[level][i] = 5'd0;
        end
      end
    end
  end

  logic [27:0]       st2_sum;
  logic [3:0]        st2_byte_found;
  logic [2:0]        st2_byte_zeros [4];
  logic [7:0]        st2_exponent;
  logic              st2_sign;
  logic              st2_special_nan;
  logic              st2_special_inf;
  logic              st2_special_sign;
  logic              st2_negative_zero;
  logic              clk_stage2;

  tsu_clock_gate u_gate_stage2 (.clk(clk), .enable(load_sum), .scan_en(scan_en), .gated_clk(clk_stage2));

  always_ff @(posedge clk_stage2) begin
    st2_sum <= sum;
    for (int i = 0; i < 4; i++) begin
      st2_byte_found[i] <= lz_found[3][i];
      st2_byte_zeros[i] <= lz_count[3][i][2:0];
    end
    st2_exponent <= st1_exponent;
    st2_sign <= st1_sign;
    st2_special_nan <= st1_special_nan;
    st2_special_inf <= st1_special_inf;
    st2_special_sign <= st1_special_sign;
    st2_negative_zero <= st1_negative_zero;
  end

  // ---------------------------------------------------------------- stage 3

  // leading zeros from the four bytes
  logic [1:0] half_found;
  logic [3:0] half_zeros [2];
  logic       zero;
  logic [4:0] leading_zeros;

  assign half_found[0] = st2_byte_found[1] | st2_byte_found[0];
  assign half_found[1] = st2_byte_found[3] | st2_byte_found[2];
  assign half_zeros[0] = st2_byte_found[1] ? {1'b0, st2_byte_zeros[1]} : {1'b1, st2_byte_zeros[0]};
  assign half_zeros[1] = st2_byte_found[3] ? {1'b0, st2_byte_zeros[3]} : {1'b1, st2_byte_zeros[2]};
  assign zero = ~(half_found[1] | half_found[0]);
  assign leading_zeros = half_found[1] ? {1'b0, half_zeros[1]} : {1'b1, half_zeros[0]};

  // normalize and round to nearest even
  logic [27:0]       normalized;
  logic              round_up;
  logic [24:0]       rounded;

  assign normalized = st2_sum << leading_zeros;
  assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};

  // Both exponents are formed beside the shift and the rounding, and the
  // rounding carry only selects one, so the exponent adds no delay here. The
  // flush and overflow tests compare the leading-zero count with bounds taken
  // from the stage's exponent, so that they do not wait for the exponent sums.
  logic signed [9:0] exponent_normal;
  logic signed [9:0] exponent_carry;
  logic signed [9:0] final_exponent;
  logic signed [9:0] overflow_bound;
  logic              underflow_normal;
  logic              underflow_carry;
  logic              overflow_normal;
  logic              overflow_carry;
  logic              underflow;
  logic              overflow;

  assign exponent_normal = $signed({2'b00, st2_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros});
  assign exponent_carry = $signed({2'b00, st2_exponent}) + 10'sd2 - $signed({5'd0, leading_zeros});
  assign final_exponent = rounded[24] ? exponent_carry : exponent_normal;

  assign overflow_bound = $signed({2'b00, st2_exponent}) - 10'sd254;
  assign underflow_normal = {5'd0, leading_zeros} >= {2'b00, st2_exponent} + 10'd1;
  assign underflow_carry = {5'd0, leading_zeros} >= {2'b00, st2_exponent} + 10'd2;
  assign overflow_normal = overflow_bound >= $signed({5'd0, leading_zeros});
  assign overflow_carry = overflow_bound + 10'sd1 >= $signed({5'd0, leading_zeros});
  assign underflow = rounded[24] ? underflow_carry : underflow_normal;
  assign overflow = rounded[24] ? overflow_carry : overflow_normal;

  // flush, overflow and specials
  always_comb begin
    if (st2_special_nan) begin
      result = 32'h7FC0_0000;
    end else if (st2_special_inf) begin
      result = {st2_special_sign, 8'hFF, 23'd0};
    end else if (zero) begin
      result = {st2_negative_zero, 31'd0};
    end else if (underflow) begin
      result = {st2_sign, 31'd0};
    end else if (overflow) begin
      result = {st2_sign, 8'hFF, 23'd0};
    end else begin
      result = {st2_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
