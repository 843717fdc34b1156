// Determinant reciprocal: rdet = RN(256 / det) in FP32, round to nearest even.
//
// Stage 1 takes the magnitude of the exact 35-bit determinant and shifts its
// leading one to the top, so the divisor m lies in [1, 2) with nothing lost.
// Stages 2 to 12 run a restoring division of 1 by m, two quotient bits a stage,
// and stage 13 takes the last fraction bit and the guard bit and rounds once.
// Each stage loads only when the stage before holds a determinant that the
// plane path will take: a valid bit runs beside the data and opens the clock
// gate of the next stage.
module tsu_recip #(
  parameter int LANE_COPIES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        det_load,
  input  logic        det_valid,
  input  logic [34:0] det,
  output logic [31:0] rdet,
  output logic [LANE_COPIES-1:0][31:0] lane_rdet,
  output logic        result_valid
);

  localparam int DET_BITS = 35;
  localparam int MANTISSA_BITS = DET_BITS - 1;
  localparam int FRACTION_BITS = MANTISSA_BITS - 1;
  localparam int STAGES = 13;
  localparam logic [7:0] EXPONENT_BASE = 8'd100;
  localparam logic [31:0] POS_INF = 32'h7f80_0000;

  if (STAGES != tsu_pkg::RECIP_LATENCY) begin : g_latency_check
    $error("tsu_recip has %0d stages, tsu_pkg::RECIP_LATENCY is %0d", STAGES, tsu_pkg::RECIP_LATENCY);
  end

  // The remainder r and the divisor m are both scaled by 2^33. Restoring
  // division keeps r <= m, with r == m only for m == 1, where every quotient
  // bit is one.
  typedef logic [MANTISSA_BITS-1:0] word_t;

  // Two restoring steps. The second step's trial on a set first bit is taken
  // from the first trial's difference before the first bit is known, and the
  // trial on a clear first bit from 4r, so no select sits between the two
  // subtractions.
  function automatic logic [MANTISSA_BITS+1:0] radix2_pair(input word_t remainder, input word_t divisor);
    logic [MANTISSA_BITS+1:0] first;
    logic [MANTISSA_BITS+1:0] second_set;
    logic [MANTISSA_BITS+2:0] second_clear;
    first = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    second_set = {1'b0, first[MANTISSA_BITS-1:0], 1'b0} - {2'b00, divisor};
    second_clear = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    if (!first[MANTISSA_BITS+1]) begin
      if (!second_set[MANTISSA_BITS+1]) begin
        return {2'd3, second_set[MANTISSA_BITS-1:0]};
      end
      return {2'd2, first[MANTISSA_BITS-2:0], 1'b0};
    end
    if (!second_clear[MANTISSA_BITS+2]) begin
      return {2'd1, second_clear[MANTISSA_BITS-1:0]};
    end
    return {2'd0, remainder[MANTISSA_BITS-3:0], 2'b00};
  endfunction

  // Stage clocks. Stage 1 loads on det_load, which comes from a register and
  // covers every det_valid, and each later stage on the valid bit of the stage
  // before, so no enable passes through logic on the way to its gate.
  logic [STAGES:1] valid_stage;
  logic [STAGES:1] stage_load;
  logic [STAGES:1] stage_clk;

  assign stage_load = {valid_stage[STAGES-1:1], det_load};

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-1:1], det_valid};
    end
  end

  assign result_valid = valid_stage[STAGES];

  // a valid determinant that stage 1 does not load would be lost
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!det_valid || det_load)
        else $error("reciprocal input valid without its stage 1 load");
    end
  end

  // stage 1: magnitude and normalisation
  logic [DET_BITS-1:0] magnitude;
  logic [5:0] lead_zeros;
  logic [DET_BITS-1:0] normalised;

  always_comb begin
    magnitude = det[DET_BITS-1] ? -det : det;
    lead_zeros = 6'd0;
    for (int bit_index = 0; bit_index < DET_BITS; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead_zeros = 6'(DET_BITS - 1 - bit_index);
      end
    end
    normalised = magnitude << lead_zeros;
  end

  // The lowest bit of the shifted magnitude is dropped because it is always zero. A magnitude
  // with bit 34 set can only be 2^34, and every shorter one has a zero shifted in below it.
  logic st01_sign;
  logic st01_zero;
  logic [5:0] st01_shift;
  logic [FRACTION_BITS-1:0] st01_fraction;

  always_ff @(posedge stage_clk[1]) begin
    st01_sign <= det[DET_BITS-1];
    st01_zero <= det == '0;
    st01_shift <= lead_zeros;
    st01_fraction <= normalised[DET_BITS-2:1];
  end

  // Stage 2 starts from r = 1, whose first bit is always one and leaves
  // r = 2 - m. With m = 1 + F (F scaled by 2^33), bits 2 and 3 are then
  // comparisons of F with constants, and the remainder after bit 3 is
  // 8 - k m for k = 4 + bits 2 and 3. The four remainders are formed beside
  // the comparisons.
  localparam logic [FRACTION_BITS-1:0] BIT2_LIMIT = 33'h0_aaaa_aaaa;
  localparam logic [FRACTION_BITS-1:0] BIT3_LIMIT_SET = 33'h0_4924_9249;
  localparam logic [FRACTION_BITS-1:0] BIT3_LIMIT_CLEAR = 33'h1_3333_3333;
  localparam logic [MANTISSA_BITS+2:0] UNIT = 37'd1 << FRACTION_BITS;

  logic [MANTISSA_BITS+2:0] fraction01;
  logic [MANTISSA_BITS+2:0] remainder_k4;
  logic [MANTISSA_BITS+2:0] remainder_k5;
  logic [MANTISSA_BITS+2:0] remainder_k6;
  logic [MANTISSA_BITS+2:0] remainder_k7;
  logic bit2;
  logic bit3;
  word_t remainder02;

  assign fraction01 = (MANTISSA_BITS + 3)'(st01_fraction);
  assign remainder_k4 = (UNIT - fraction01) << 2;
  assign remainder_k5 = 3 * UNIT - (fraction01 << 2) - fraction01;
  assign remainder_k6 = (UNIT - (fraction01 << 1) - fraction01) << 1;
  assign remainder_k7 = UNIT - (fraction01 << 3) + fraction01;
  assign bit2 = st01_fraction <= BIT2_LIMIT;
  assign bit3 = bit2 ? st01_fraction <= BIT3_LIMIT_SET : st01_fraction <= BIT3_LIMIT_CLEAR;

  always_comb begin
    case ({bit2, bit3})
      2'b11: remainder02 = remainder_k7[MANTISSA_BITS-1:0];
      2'b10: remainder02 = remainder_k6[MANTISSA_BITS-1:0];
      2'b01: remainder02 = remainder_k5[MANTISSA_BITS-1:0];
      default: remainder02 = remainder_k4[MANTISSA_BITS-1:0];
    endcase
  end

  logic st02_sign;
  logic st02_zero;
  logic [5:0] st02_shift;
  logic [FRACTION_BITS-1:0] st02_fraction;
  word_t st02_remainder;
  logic [1:0] st02_quotient;

  always_ff @(posedge stage_clk[2]) begin
    st02_sign <= st01_sign;
    st02_zero <= st01_zero;
    st02_shift <= st01_shift;
    st02_fraction <= st01_fraction;
    st02_remainder <= remainder02;
    st02_quotient <= {bit2, bit3};
  end

  word_t divisor02;

  assign divisor02 = {1'b1, st02_fraction};

  // stage 3: bits 4 and 5
  logic [MANTISSA_BITS+1:0] step03;

  assign step03 = radix2_pair(st02_remainder, divisor02);

  logic st03_sign;
  logic st03_zero;
  logic [5:0] st03_shift;
  logic [FRACTION_BITS-1:0] st03_fraction;
  word_t st03_remainder;
  logic [3:0] st03_quotient;

  always_ff @(posedge stage_clk[3]) begin
    st03_sign <= st02_sign;
    st03_zero <= st02_zero;
    st03_shift <= st02_shift;
    st03_fraction <= st02_fraction;
    st03_remainder <= step03[MANTISSA_BITS-1:0];
    st03_quotient <= {st02_quotient, step03[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor03;

  assign divisor03 = {1'b1, st03_fraction};

  // stage 4: bits 6 and 7
  logic [MANTISSA_BITS+1:0] step04;

  assign step04 = radix2_pair(st03_remainder, divisor03);

  logic st04_sign;
  logic st04_zero;
  logic [5:0] st04_shift;
  logic [FRACTION_BITS-1:0] st04_fraction;
  word_t st04_remainder;
  logic [5:0] st04_quotient;

  always_ff @(posedge stage_clk[4]) begin
    st04_sign <= st03_sign;
    st04_zero <= st03_zero;
    st04_shift <= st03_shift;
    st04_fraction <= st03_fraction;
    st04_remainder <= step04[MANTISSA_BITS-1:0];
    st04_quotient <= {st03_quotient, step04[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor04;

  assign divisor04 = {1'b1, st04_fraction};

  // stage 5: bits 8 and 9
  logic [MANTISSA_BITS+1:0] step05;

  assign step05 = radix2_pair(st04_remainder, divisor04);

  logic st05_sign;
  logic st05_zero;
  logic [5:0] st05_shift;
  logic [FRACTION_BITS-1:0] st05_fraction;
  word_t st05_remainder;
  logic [7:0] st05_quotient;

  always_ff @(posedge stage_clk[5]) begin
    st05_sign <= st04_sign;
    st05_zero <= st04_zero;
    st05_shift <= st04_shift;
    st05_fraction <= st04_fraction;
    st05_remainder <= step05[MANTISSA_BITS-1:0];
    st05_quotient <= {st04_quotient, step05[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor05;

  assign divisor05 = {1'b1, st05_fraction};

  // stage 6: bits 10 and 11
  logic [MANTISSA_BITS+1:0] step06;

  assign step06 = radix2_pair(st05_remainder, divisor05);

  logic st06_sign;
  logic st06_zero;
  logic [5:0] st06_shift;
  logic [FRACTION_BITS-1:0] st06_fraction;
  word_t st06_remainder;
  logic [9:0] st06_quotient;

  always_ff @(posedge stage_clk[6]) begin
    st06_sign <= st05_sign;
    st06_zero <= st05_zero;
    st06_shift <= st05_shift;
    st06_fraction <= st05_fraction;
    st06_remainder <= step06[MANTISSA_BITS-1:0];
    st06_quotient <= {st05_quotient, step06[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor06;

  assign divisor06 = {1'b1, st06_fraction};

  // stage 7: bits 12 and 13
  logic [MANTISSA_BITS+1:0] step07;

  assign step07 = radix2_pair(st06_remainder, divisor06);

  logic st07_sign;
  logic st07_zero;
  logic [5:0] st07_shift;
  logic [FRACTION_BITS-1:0] st07_fraction;
  word_t st07_remainder;
  logic [11:0] st07_quotient;

  always_ff @(posedge stage_clk[7]) begin
    st07_sign <= st06_sign;
    st07_zero <= st06_zero;
    st07_shift <= st06_shift;
    st07_fraction <= st06_fraction;
    st07_remainder <= step07[MANTISSA_BITS-1:0];
    st07_quotient <= {st06_quotient, step07[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor07;

  assign divisor07 = {1'b1, st07_fraction};

  // stage 8: bits 14 and 15
  logic [MANTISSA_BITS+1:0] step08;

  assign step08 = radix2_pair(st07_remainder, divisor07);

  logic st08_sign;
  logic st08_zero;
  logic [5:0] st08_shift;
  logic [FRACTION_BITS-1:0] st08_fraction;
  word_t st08_remainder;
  logic [13:0] st08_quotient;

  always_ff @(posedge stage_clk[8]) begin
    st08_sign <= st07_sign;
    st08_zero <= st07_zero;
    st08_shift <= st07_shift;
    st08_fraction <= st07_fraction;
    st08_remainder <= step08[MANTISSA_BITS-1:0];
    st08_quotient <= {st07_quotient, step08[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor08;

  assign divisor08 = {1'b1, st08_fraction};

  // stage 9: bits 16 and 17
  logic [MANTISSA_BITS+1:0] step09;

  assign step09 = radix2_pair(st08_remainder, divisor08);

  logic st09_sign;
  logic st09_zero;
  logic [5:0] st09_shift;
  logic [FRACTION_BITS-1:0] st09_fraction;
  word_t st09_remainder;
  logic [15:0] st09_quotient;

  always_ff @(posedge stage_clk[9]) begin
    st09_sign <= st08_sign;
    st09_zero <= st08_zero;
    st09_shift <= st08_shift;
    st09_fraction <= st08_fraction;
    st09_remainder <= step09[MANTISSA_BITS-1:0];
    st09_quotient <= {st08_quotient, step09[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor09;

  assign divisor09 = {1'b1, st09_fraction};

  // stage 10: bits 18 and 19
  logic [MANTISSA_BITS+1:0] step10;

  assign step10 = radix2_pair(st09_remainder, divisor09);

  logic st10_sign;
  logic st10_zero;
  logic [5:0] st10_shift;
  logic [FRACTION_BITS-1:0] st10_fraction;
  word_t st10_remainder;
  logic [17:0] st10_quotient;

  always_ff @(posedge stage_clk[10]) begin
    st10_sign <= st09_sign;
    st10_zero <= st09_zero;
    st10_shift <= st09_shift;
    st10_fraction <= st09_fraction;
    st10_remainder <= step10[MANTISSA_BITS-1:0];
    st10_quotient <= {st09_quotient, step10[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor10;

  assign divisor10 = {1'b1, st10_fraction};

  // stage 11: bits 20 and 21
  logic [MANTISSA_BITS+1:0] step11;

  assign step11 = radix2_pair(st10_remainder, divisor10);

  logic st11_sign;
  logic st11_zero;
  logic [5:0] st11_shift;
  logic [FRACTION_BITS-1:0] st11_fraction;
  word_t st11_remainder;
  logic [19:0] st11_quotient;

  always_ff @(posedge stage_clk[11]) begin
    st11_sign <= st10_sign;
    st11_zero <= st10_zero;
    st11_shift <= st10_shift;
    st11_fraction <= st10_fraction;
    st11_remainder <= step11[MANTISSA_BITS-1:0];
    st11_quotient <= {st10_quotient, step11[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor11;

  assign divisor11 = {1'b1, st11_fraction};

  // stage 12: bits 22 and 23
  logic [MANTISSA_BITS+1:0] step12;

  assign step12 = radix2_pair(st11_remainder, divisor11);

  logic st12_sign;
  logic st12_zero;
  logic [7:0] st12_exponent;
  logic [FRACTION_BITS-1:0] st12_fraction;
  word_t st12_remainder;
  logic [21:0] st12_quotient;

  always_ff @(posedge stage_clk[12]) begin
    st12_sign <= st11_sign;
    st12_zero <= st11_zero;
    st12_exponent <= EXPONENT_BASE + 8'(st11_shift);
    st12_fraction <= st11_fraction;
    st12_remainder <= step12[MANTISSA_BITS-1:0];
    st12_quotient <= {st11_quotient, step12[MANTISSA_BITS+1:MANTISSA_BITS]};
  end

  word_t divisor12;

  assign divisor12 = {1'b1, st12_fraction};

  // stage 13: bit 24, the guard bit and one rounding
  logic [MANTISSA_BITS+1:0] last_first;
  logic [MANTISSA_BITS+1:0] guard_set;
  logic [MANTISSA_BITS+2:0] guard_clear;
  logic last_bit;
  logic guard;
  logic [29:0] upper;
  logic [29:0] upper_next;
  logic [30:0] packed_magnitude;

  assign last_first = {1'b0, st12_remainder, 1'b0} - {2'b00, divisor12};
  assign guard_set = {1'b0, last_first[MANTISSA_BITS-1:0], 1'b0} - {2'b00, divisor12};
  assign guard_clear = {1'b0, st12_remainder, 2'b00} - {3'b000, divisor12};
  assign last_bit = ~last_first[MANTISSA_BITS+1];
  assign guard = last_bit ? ~guard_set[MANTISSA_BITS+1] : ~guard_clear[MANTISSA_BITS+2];

  // No sticky bit is formed, because it is always set. For m > 1 the quotient
  // 1/m has no finite binary form, so no remainder is ever zero, and for m == 1
  // the remainder stays at m. A set guard bit therefore always rounds up, and
  // the upper bits take their increment, which is formed from the registers
  // beside the division. A carry out of the fraction moves into the exponent.
  assign upper = {st12_exponent, st12_quotient};
  assign upper_next = upper + 30'd1;
  assign packed_magnitude = {last_bit & guard ? upper_next : upper, last_bit ^ guard};

  logic [31:0] result;

  assign result = st12_zero ? POS_INF : {st12_sign, packed_magnitude};

  // Each lane that reads the result takes its own copy of rdet, so that no
  // register drives both lanes' b muxes. rdet itself feeds the eye context's
  // captures.
  logic [31:0] rdet_lane [LANE_COPIES];

  always_ff @(posedge stage_clk[13]) begin
    rdet <= result;
    for (int lane = 0; lane < LANE_COPIES; lane++) begin
      rdet_lane[lane] <= result;
    end
  end

  for (genvar lane = 0; lane < LANE_COPIES; lane++) begin : g_lane_copy
    assign lane_rdet[lane] = rdet_lane[lane];
  end

endmodule
