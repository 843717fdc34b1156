// FP32 fused multiply-add of the setup lane, round to nearest even
//
// The product is formed as radix-4 Booth rows in a carry-save tree while c is
// aligned against it in a 75-bit window, c sitting two bits above the product
// when the shift is zero. In stage 2 the tree and the aligned addend meet in
// five 15-bit segment adders that give each segment both ways. Stage 3 joins
// the segments by their carries, counts the leading zeros and shifts by 64
// when the count reaches it, and the last stage finishes the shift, rounds,
// flushes tiny results to a signed zero and packs. Subnormal inputs count as
// zeros.
module tsu_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result_next
);

  // minus the sum of 2^(25+2i), i = 0..12, modulo 2^75: the Booth row sign extension
  localparam logic [74:0] SIGN_FIX = 75'h7_FFFF_FD55_5556_000_000;

  function automatic logic [74:0] csa_sum(input logic [74:0] x, input logic [74:0] y, input logic [74:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [74:0] csa_carry(input logic [74:0] x, input logic [74:0] y, input logic [74:0] z);
    return {(x[73:0] & y[73:0]) | (x[73:0] & z[73:0]) | (y[73:0] & z[73:0]), 1'b0};
  endfunction

  // ---------------------------------------------------------------- stage 1

  // unpack, flushing subnormals
  logic       sign_a;
  logic       sign_b;
  logic       sign_c;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] exponent_c;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic [23:0] significand_c;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];
  assign significand_a = zero_product ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = {~zero_b, b[22:0]};
  assign significand_c = (exponent_c == 8'd0) ? 24'd0 : {1'b1, c[22:0]};

  // special operands
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic zero_product;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  logic inf_product;
  logic nan_in;
  logic sign_product;
  logic effective_sub;
  logic special_nan;
  logic special_inf;
  logic special_sign;
  logic negative_zero;

  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign zero_product = zero_a | zero_b;
  assign inf_a = (exponent_a == 8'hFF) & (a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) & (b[22:0] == 23'd0);
  assign inf_c = (exponent_c == 8'hFF) & (c[22:0] == 23'd0);
  assign inf_product = inf_a | inf_b;
  assign nan_in = ((exponent_a == 8'hFF) & ~inf_a) | ((exponent_b == 8'hFF) & ~inf_b) | ((exponent_c == 8'hFF) & ~inf_c);
  assign sign_product = sign_a ^ sign_b;
  assign effective_sub = sign_product ^ sign_c;
  assign special_nan = nan_in | (inf_a & zero_b) | (inf_b & zero_a) | (inf_product & inf_c & effective_sub);
  assign special_inf = inf_product | inf_c;
  assign special_sign = inf_product ? sign_product : sign_c;
  assign negative_zero = zero_product & zero_c & sign_product & sign_c;

  // exponents, biased, as 10-bit signed numbers
  logic signed [9:0] product_top;
  logic signed [9:0] distance;
  logic signed [9:0] base_exponent;

  assign product_top = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd100;
  assign distance = product_top - $signed({2'b00, exponent_c});

  // A zero c takes its exponent from the product, and a zero product from c.
  always_comb begin
    if (zero_product) begin
      base_exponent = $signed({2'b00, exponent_c});
    end else if (zero_c | (distance > 10'sd0)) begin
      base_exponent = product_top;
    end else begin
      base_exponent = $signed({2'b00, exponent_c});
    end
  end

  // Align c, bits shifted below the window become sticky. The shifter takes
  // the low distance bits as the subtraction gives them, and the clamps pick
  // after it: c stays put when the product is zero or not above it, and a
  // distance of 74 or more leaves only the sticky bit.
  logic        align_none;
  logic        align_far;
  logic [97:0] addend_shifted;
  logic [74:0] addend_window;
  logic [74:0] addend;
  logic        addend_sticky;

  assign align_none = zero_product | (distance <= 10'sd0);
  assign align_far = distance >= 10'sd74;
  assign addend_shifted = {significand_c, 74'd0} >> distance[6:0];

  always_comb begin
    if (align_none) begin
      addend_window = {1'b0, significand_c, 50'd0};
      addend_sticky = 1'b0;
    end else if (align_far) begin
      addend_window = '0;
      addend_sticky = ~zero_c;
    end else begin
      addend_window = {1'b0, addend_shifted[97:24]};
      addend_sticky = |addend_shifted[23:0];
    end
  end

  assign addend = addend_window ^ {75{effective_sub}};

  // Booth radix-4 rows of significand_a times significand_b
  // A zero product clears the multiplicand alone, which keeps the flush out of the recoding.
  logic [25:0] multiplier;
  logic [12:0] booth_negative;
  logic [74:0] booth_row [13];

  assign multiplier = {2'b00, significand_b};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      logic high;
      logic middle;
      logic low;
      logic one;
      logic two;
      logic [24:0] multiple;
      logic [74:0] row;
      high = multiplier[2 * i + 1];
      middle = multiplier[2 * i];
      low = (i == 0) ? 1'b0 : multiplier[2 * i - 1];
      one = middle ^ low;
      two = (high & ~middle & ~low) | (~high & middle & low);
      multiple = ({25{one}} & {1'b0, significand_a}) | ({25{two}} & {significand_a, 1'b0});
      booth_negative[i] = high;
      row = {49'd0, ~high, multiple ^ {25{high}}};
      row = row << (2 * i);
      if (i > 0) begin
        row[2 * i - 2] = booth_negative[i - 1];
      end
      booth_row[i] = row;
    end
  end

  // first three levels of the tree: 14 rows to 5
  logic [74:0] level1 [10];
  logic [74:0] level2 [7];
  logic [74:0] level3 [5];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2 * i] = csa_sum(booth_row[3 * i], booth_row[3 * i + 1], booth_row[3 * i + 2]);
      level1[2 * i + 1] = csa_carry(booth_row[3 * i], booth_row[3 * i + 1], booth_row[3 * i + 2]);
    end
    level1[8] = booth_row[12];
    level1[9] = SIGN_FIX;
    for (int i = 0; i < 3; i++) begin
      level2[2 * i] = csa_sum(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = csa_carry(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[6] = level1[9];
    for (int i = 0; i < 2; i++) begin
      level3[2 * i] = csa_sum(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = csa_carry(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
  end

  logic [74:0]       st1_row [5];
  logic [74:0]       st1_addend;
  logic              st1_carry_in;
  logic              st1_sticky;
  logic signed [9:0] st1_base_exponent;
  logic              st1_sign_product;
  logic              st1_special_nan;
  logic              st1_special_inf;
  logic              st1_special_sign;
  logic              st1_negative_zero;

  always_ff @(posedge clk) begin
    st1_row <= level3;
    st1_addend <= addend;
    st1_carry_in <= effective_sub & ~addend_sticky;
    st1_sticky <= addend_sticky;
    st1_base_exponent <= base_exponent;
    st1_sign_product <= sign_product;
    st1_special_nan <= special_nan;
    st1_special_inf <= special_inf;
    st1_special_sign <= special_sign;
    st1_negative_zero <= negative_zero;
  end

  // ---------------------------------------------------------------- stage 2

  // rest of the tree with the addend: 6 rows to 2
  logic [74:0] level4 [4];
  logic [74:0] level5 [3];
  logic [74:0] tree_sum;
  logic [74:0] tree_carry;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      level4[2 * i] = csa_sum(st1_row[3 * i], st1_row[3 * i + 1], (i == 0) ? st1_row[2] : st1_addend);
      level4[2 * i + 1] = csa_carry(st1_row[3 * i], st1_row[3 * i + 1], (i == 0) ? st1_row[2] : st1_addend);
    end
    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    tree_sum = csa_sum(level5[0], level5[1], level5[2]);
    tree_carry = csa_carry(level5[0], level5[1], level5[2]);
  end

  // Carry-propagate adds in five 15-bit segments. The low segment is added with
  // and without the carry-in, the upper four with and without a carry into
  // them. The carry-in goes into bit 0 of the carry row, which the tree leaves
  // at zero.
  logic [74:0] carry_row;
  logic [15:0] low_sum;
  logic [15:0] low_sum_less_one;
  logic [15:0] middle_sum [3];
  logic [15:0] middle_sum_plus_one [3];
  logic [14:0] high_sum;
  logic [14:0] high_sum_plus_one;

  assign carry_row = {tree_carry[74:1], st1_carry_in};
  assign low_sum = {1'b0, tree_sum[14:0]} + {1'b0, carry_row[14:0]};
  assign low_sum_less_one = {1'b0, tree_sum[14:0]} + {1'b0, tree_carry[14:0]};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      middle_sum[i] = {1'b0, tree_sum[15 * i + 15 +: 15]} + {1'b0, tree_carry[15 * i + 15 +: 15]};
      middle_sum_plus_one[i] = {1'b0, tree_sum[15 * i + 15 +: 15]} + {1'b0, tree_carry[15 * i + 15 +: 15]}
                               + 16'd1;
    end
  end

  assign high_sum = tree_sum[74:60] + tree_carry[74:60];
  assign high_sum_plus_one = tree_sum[74:60] + tree_carry[74:60] + 15'd1;

  logic [15:0]       st2_low_sum;
  logic [15:0]       st2_low_sum_less_one;
  logic [15:0]       st2_middle_sum [3];
  logic [15:0]       st2_middle_sum_plus_one [3];
  logic [14:0]       st2_high_sum;
  logic [14:0]       st2_high_sum_plus_one;
  logic              st2_sign_product;
  logic              st2_sticky;
  logic signed [9:0] st2_base_exponent;
  logic              st2_special_nan;
  logic              st2_special_inf;
  logic              st2_special_sign;
  logic              st2_negative_zero;

  always_ff @(posedge clk) begin
    st2_low_sum <= low_sum;
    st2_low_sum_less_one <= low_sum_less_one;
    st2_middle_sum <= middle_sum;
    st2_middle_sum_plus_one <= middle_sum_plus_one;
    st2_high_sum <= high_sum;
    st2_high_sum_plus_one <= high_sum_plus_one;
    st2_sign_product <= st1_sign_product;
    st2_sticky <= st1_sticky;
    st2_base_exponent <= st1_base_exponent;
    st2_special_nan <= st1_special_nan;
    st2_special_inf <= st1_special_inf;
    st2_special_sign <= st1_special_sign;
    st2_negative_zero <= st1_negative_zero;
  end

  // ---------------------------------------------------------------- stage 3

  // carries into the upper segments, with and without the carry-in
  logic [4:1] carry;
  logic [4:1] carry_less_one;

  always_comb begin
    carry[1] = st2_low_sum[15];
    carry_less_one[1] = st2_low_sum_less_one[15];
    for (int i = 0; i < 3; i++) begin
      carry[i + 2] = st2_middle_sum[i][15] | (carry[i + 1] & st2_middle_sum_plus_one[i][15]);
      carry_less_one[i + 2] = st2_middle_sum[i][15]
                              | (carry_less_one[i + 1] & st2_middle_sum_plus_one[i][15]);
    end
  end

  // carry select of the upper segments
  logic [59:15] total_middle;
  logic [59:15] total_less_one_middle;
  logic [74:60] total_high;
  logic [74:60] total_less_one_high;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total_middle[15 * i + 15 +: 15] = carry[i + 1] ? st2_middle_sum_plus_one[i][14:0]
                                                     : st2_middle_sum[i][14:0];
      total_less_one_middle[15 * i + 15 +: 15] = carry_less_one[i + 1] ? st2_middle_sum_plus_one[i][14:0]
                                                                       : st2_middle_sum[i][14:0];
    end
  end

  assign total_high = carry[4] ? st2_high_sum_plus_one : st2_high_sum;
  assign total_less_one_high = carry_less_one[4] ? st2_high_sum_plus_one : st2_high_sum;

  // When the sum is negative there is no sticky and the carry-in was set, so the
  // magnitude is the complement of the sum without the carry-in.
  logic        negative;
  logic [73:0] magnitude;

  assign negative = total_high[74];
  assign magnitude = negative ? ~{total_less_one_high[73:60], total_less_one_middle, st2_low_sum_less_one[14:0]}
                              : {total_high[73:60], total_middle, st2_low_sum[14:0]};

  // leading-zero count as a tree of halves
  logic [127:0] lz_input;
  logic         lz_found [8][128];
  logic [6:0]   lz_count [8][128];
  logic [6:0]   leading_zeros;

  assign lz_input = {magnitude, 54'd0};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      lz_found[0][i] = lz_input[i];
      lz_count[0][i] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> level)) begin
          lz_found[level][i] = lz_found[level - 1][2 * i + 1] | lz_found[level - 1][2 * i];
          lz_count[level][i] = lz_found[level - 1][2 * i + 1] ? lz_count[level - 1][2 * i + 1] : (lz_count[level - 1][2 * i] | 7'(1 << (level - 1)));
        end else begin
          lz_found[level][i] = 1'b0;
          lz_count[level][i] = 7'd0;
        end
      end
    end
  end

  assign leading_zeros = lz_count[7][0];

  // Coarse normalization by 64. A count of 64 or more leaves at most ten
  // significant bits, so the shift drops nothing and no sticky is formed here.
  logic [73:0] coarse;

  assign coarse = leading_zeros[6] ? {magnitude[9:0], 64'd0} : magnitude;

  logic [73:0]       st3_top;
  logic              st3_sticky;
  logic [6:0]        st3_leading_zeros;
  logic signed [9:0] st3_base_exponent;
  logic              st3_sign;
  logic              st3_zero;
  logic              st3_special_nan;
  logic              st3_special_inf;
  logic              st3_special_sign;
  logic              st3_negative_zero;

  always_ff @(posedge clk) begin
    st3_top <= coarse;
    st3_sticky <= st2_sticky;
    st3_leading_zeros <= leading_zeros;
    st3_base_exponent <= st2_base_exponent;
    st3_sign <= st2_sign_product ^ negative;
    st3_zero <= ~lz_found[7][0];
    st3_special_nan <= st2_special_nan;
    st3_special_inf <= st2_special_inf;
    st3_special_sign <= st2_special_sign;
    st3_negative_zero <= st2_negative_zero;
  end

  // ---------------------------------------------------------------- stage 4

  // fine normalization
  logic [73:0] normalized;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;

  assign normalized = st3_top << st3_leading_zeros[5:0];
  assign significand = normalized[73:50];
  assign round_bit = normalized[49];
  assign sticky = (|normalized[48:0]) | st3_sticky;

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] fraction;

  assign round_up = round_bit & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign fraction = rounded[22:0];

  // both exponents are formed while the rounding carry settles
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_up;
  logic signed [9:0] final_exponent;

  assign exponent = st3_base_exponent - $signed({3'b000, st3_leading_zeros});
  assign exponent_up = st3_base_exponent + 10'sd1 - $signed({3'b000, st3_leading_zeros});
  assign final_exponent = rounded[24] ? exponent_up : exponent;

  // flush, overflow and specials
  always_comb begin
    if (st3_special_nan) begin
      result_next = 32'h7FC0_0000;
    end else if (st3_special_inf) begin
      result_next = {st3_special_sign, 8'hFF, 23'd0};
    end else if (st3_zero) begin
      result_next = {st3_negative_zero, 31'd0};
    end else if (final_exponent <= 10'sd0) begin
      result_next = {st3_sign, 31'd0};
    end else if (final_exponent >= 10'sd255) begin
      result_next = {st3_sign, 8'hFF, 23'd0};
    end else begin
      result_next = {st3_sign, final_exponent[7:0], fraction};
    end
  end

endmodule
