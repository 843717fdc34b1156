// Determinant reciprocal: rdet = RN(256 / det) in FP32, round to nearest even.
//
// Stage 1 takes the magnitude of the exact 35-bit determinant and shifts its
// leading one to the top, so the divisor m lies in [1, 2) with nothing lost.
// Stages 2 to 12 run a restoring division of 1 by m, two or three quotient bits
// a stage. Stage 12 takes the last fraction bit and the guard bit, and rounds
// once with the sticky bit taken from the last remainder. Each stage loads only
// when the stage before holds a determinant that the plane path will take: a
// valid bit runs beside the data and opens the clock gate of the next stage.
module tsu_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        det_load,
  input  logic        det_valid,
  input  logic [34:0] det,
  output logic [31:0] rdet,
  output logic        result_valid
);

  localparam int DET_BITS = 35;
  localparam int MANTISSA_BITS = DET_BITS - 1;
  localparam int FRACTION_BITS = MANTISSA_BITS - 1;
  localparam int STAGES = 12;
  localparam logic [7:0] EXPONENT_BASE = 8'd100;
  localparam logic [31:0] POS_INF = 32'h7f80_0000;

  if (STAGES != tsu_pkg::RECIP_LATENCY) begin : g_latency_check
    $error("tsu_recip has %0d stages, tsu_pkg::RECIP_LATENCY is %0d", STAGES, tsu_pkg::RECIP_LATENCY);
  end

  // The remainder r and the divisor m are both scaled by 2^33. Restoring
  // division keeps r <= m, with r == m only for m == 1, where every quotient
  // bit is one and the sticky bit rounds the result up to the exact power of two.
  typedef logic [MANTISSA_BITS-1:0] word_t;

  function automatic logic [MANTISSA_BITS:0] radix2(input word_t remainder, input word_t divisor);
    logic [MANTISSA_BITS+1:0] trial;
    trial = {remainder, 1'b0} - {2'b00, divisor};
    if (trial[MANTISSA_BITS+1]) begin
      return {1'b0, remainder[MANTISSA_BITS-2:0], 1'b0};
    end
    return {1'b1, trial[MANTISSA_BITS-1:0]};
  endfunction

  function automatic logic [MANTISSA_BITS+1:0] radix4(input word_t remainder, input word_t divisor);
    logic [MANTISSA_BITS+2:0] times4;
    logic [MANTISSA_BITS+2:0] trial1;
    logic [MANTISSA_BITS+2:0] trial2;
    logic [MANTISSA_BITS+2:0] trial3;
    times4 = {1'b0, remainder, 2'b00};
    trial1 = times4 - {3'b000, divisor};
    trial2 = times4 - {2'b00, divisor, 1'b0};
    trial3 = times4 - {2'b00, divisor, 1'b0} - {3'b000, divisor};
    if (!trial3[MANTISSA_BITS+2]) begin
      return {2'd3, trial3[MANTISSA_BITS-1:0]};
    end
    if (!trial2[MANTISSA_BITS+2]) begin
      return {2'd2, trial2[MANTISSA_BITS-1:0]};
    end
    if (!trial1[MANTISSA_BITS+2]) begin
      return {2'd1, trial1[MANTISSA_BITS-1:0]};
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

  word_t divisor01;

  assign divisor01 = {1'b1, st01_fraction};

  // stage 2: first bit from r = 1, which is always one, then bits 2 and 3
  logic [MANTISSA_BITS:0] step02a;
  logic [MANTISSA_BITS+1:0] step02b;

  assign step02a = radix2(word_t'(1) << FRACTION_BITS, divisor01);
  assign step02b = radix4(step02a[MANTISSA_BITS-1:0], divisor01);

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
    st02_remainder <= step02b[MANTISSA_BITS-1:0];
    st02_quotient <= step02b[MANTISSA_BITS+1:MANTISSA_BITS];
  end

  word_t divisor02;

  assign divisor02 = {1'b1, st02_fraction};

  // stage 3: bits 4 and 5
  logic [MANTISSA_BITS:0] step03a;
  logic [MANTISSA_BITS:0] step03b;

  assign step03a = radix2(st02_remainder, divisor02);
  assign step03b = radix2(step03a[MANTISSA_BITS-1:0], divisor02);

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
    st03_remainder <= step03b[MANTISSA_BITS-1:0];
    st03_quotient <= {st02_quotient, step03a[MANTISSA_BITS], step03b[MANTISSA_BITS]};
  end

  word_t divisor03;

  assign divisor03 = {1'b1, st03_fraction};

  // stage 4: bits 6 to 8
  logic [MANTISSA_BITS+1:0] step04a;
  logic [MANTISSA_BITS:0] step04b;

  assign step04a = radix4(st03_remainder, divisor03);
  assign step04b = radix2(step04a[MANTISSA_BITS-1:0], divisor03);

  logic st04_sign;
  logic st04_zero;
  logic [5:0] st04_shift;
  logic [FRACTION_BITS-1:0] st04_fraction;
  word_t st04_remainder;
  logic [6:0] st04_quotient;

  always_ff @(posedge stage_clk[4]) begin
    st04_sign <= st03_sign;
    st04_zero <= st03_zero;
    st04_shift <= st03_shift;
    st04_fraction <= st03_fraction;
    st04_remainder <= step04b[MANTISSA_BITS-1:0];
    st04_quotient <= {st03_quotient, step04a[MANTISSA_BITS+1:MANTISSA_BITS], step04b[MANTISSA_BITS]};
  end

  word_t divisor04;

  assign divisor04 = {1'b1, st04_fraction};

  // stage 5: bits 9 and 10
  logic [MANTISSA_BITS:0] step05a;
  logic [MANTISSA_BITS:0] step05b;

  assign step05a = radix2(st04_remainder, divisor04);
  assign step05b = radix2(step05a[MANTISSA_BITS-1:0], divisor04);

  logic st05_sign;
  logic st05_zero;
  logic [5:0] st05_shift;
  logic [FRACTION_BITS-1:0] st05_fraction;
  word_t st05_remainder;
  logic [8:0] st05_quotient;

  always_ff @(posedge stage_clk[5]) begin
    st05_sign <= st04_sign;
    st05_zero <= st04_zero;
    st05_shift <= st04_shift;
    st05_fraction <= st04_fraction;
    st05_remainder <= step05b[MANTISSA_BITS-1:0];
    st05_quotient <= {st04_quotient, step05a[MANTISSA_BITS], step05b[MANTISSA_BITS]};
  end

  word_t divisor05;

  assign divisor05 = {1'b1, st05_fraction};

  // stage 6: bits 11 and 12
  logic [MANTISSA_BITS:0] step06a;
  logic [MANTISSA_BITS:0] step06b;

  assign step06a = radix2(st05_remainder, divisor05);
  assign step06b = radix2(step06a[MANTISSA_BITS-1:0], divisor05);

  logic st06_sign;
  logic st06_zero;
  logic [5:0] st06_shift;
  logic [FRACTION_BITS-1:0] st06_fraction;
  word_t st06_remainder;
  logic [10:0] st06_quotient;

  always_ff @(posedge stage_clk[6]) begin
    st06_sign <= st05_sign;
    st06_zero <= st05_zero;
    st06_shift <= st05_shift;
    st06_fraction <= st05_fraction;
    st06_remainder <= step06b[MANTISSA_BITS-1:0];
    st06_quotient <= {st05_quotient, step06a[MANTISSA_BITS], step06b[MANTISSA_BITS]};
  end

  word_t divisor06;

  assign divisor06 = {1'b1, st06_fraction};

  // stage 7: bits 13 and 14
  logic [MANTISSA_BITS:0] step07a;
  logic [MANTISSA_BITS:0] step07b;

  assign step07a = radix2(st06_remainder, divisor06);
  assign step07b = radix2(step07a[MANTISSA_BITS-1:0], divisor06);

  logic st07_sign;
  logic st07_zero;
  logic [5:0] st07_shift;
  logic [FRACTION_BITS-1:0] st07_fraction;
  word_t st07_remainder;
  logic [12:0] st07_quotient;

  always_ff @(posedge stage_clk[7]) begin
    st07_sign <= st06_sign;
    st07_zero <= st06_zero;
    st07_shift <= st06_shift;
    st07_fraction <= st06_fraction;
    st07_remainder <= step07b[MANTISSA_BITS-1:0];
    st07_quotient <= {st06_quotient, step07a[MANTISSA_BITS], step07b[MANTISSA_BITS]};
  end

  word_t divisor07;

  assign divisor07 = {1'b1, st07_fraction};

  // stage 8: bits 15 to 17
  logic [MANTISSA_BITS+1:0] step08a;
  logic [MANTISSA_BITS:0] step08b;

  assign step08a = radix4(st07_remainder, divisor07);
  assign step08b = radix2(step08a[MANTISSA_BITS-1:0], divisor07);

  logic st08_sign;
  logic st08_zero;
  logic [5:0] st08_shift;
  logic [FRACTION_BITS-1:0] st08_fraction;
  word_t st08_remainder;
  logic [15:0] st08_quotient;

  always_ff @(posedge stage_clk[8]) begin
    st08_sign <= st07_sign;
    st08_zero <= st07_zero;
    st08_shift <= st07_shift;
    st08_fraction <= st07_fraction;
    st08_remainder <= step08b[MANTISSA_BITS-1:0];
    st08_quotient <= {st07_quotient, step08a[MANTISSA_BITS+1:MANTISSA_BITS], step08b[MANTISSA_BITS]};
  end

  word_t divisor08;

  assign divisor08 = {1'b1, st08_fraction};

  // stage 9: bits 18 and 19
  logic [MANTISSA_BITS:0] step09a;
  logic [MANTISSA_BITS:0] step09b;

  assign step09a = radix2(st08_remainder, divisor08);
  assign step09b = radix2(step09a[MANTISSA_BITS-1:0], divisor08);

  logic st09_sign;
  logic st09_zero;
  logic [5:0] st09_shift;
  logic [FRACTION_BITS-1:0] st09_fraction;
  word_t st09_remainder;
  logic [17:0] st09_quotient;

  always_ff @(posedge stage_clk[9]) begin
    st09_sign <= st08_sign;
    st09_zero <= st08_zero;
    st09_shift <= st08_shift;
    st09_fraction <= st08_fraction;
    st09_remainder <= step09b[MANTISSA_BITS-1:0];
    st09_quotient <= {st08_quotient, step09a[MANTISSA_BITS], step09b[MANTISSA_BITS]};
  end

  word_t divisor09;

  assign divisor09 = {1'b1, st09_fraction};

  // stage 10: bits 20 and 21
  logic [MANTISSA_BITS:0] step10a;
  logic [MANTISSA_BITS:0] step10b;

  assign step10a = radix2(st09_remainder, divisor09);
  assign step10b = radix2(step10a[MANTISSA_BITS-1:0], divisor09);

  logic st10_sign;
  logic st10_zero;
  logic [5:0] st10_shift;
  logic [FRACTION_BITS-1:0] st10_fraction;
  word_t st10_remainder;
  logic [19:0] st10_quotient;

  always_ff @(posedge stage_clk[10]) begin
    st10_sign <= st09_sign;
    st10_zero <= st09_zero;
    st10_shift <= st09_shift;
    st10_fraction <= st09_fraction;
    st10_remainder <= step10b[MANTISSA_BITS-1:0];
    st10_quotient <= {st09_quotient, step10a[MANTISSA_BITS], step10b[MANTISSA_BITS]};
  end

  word_t divisor10;

  assign divisor10 = {1'b1, st10_fraction};

  // stage 11: bits 22 and 23
  logic [MANTISSA_BITS:0] step11a;
  logic [MANTISSA_BITS:0] step11b;

  assign step11a = radix2(st10_remainder, divisor10);
  assign step11b = radix2(step11a[MANTISSA_BITS-1:0], divisor10);

  logic st11_sign;
  logic st11_zero;
  logic [7:0] st11_exponent;
  logic [FRACTION_BITS-1:0] st11_fraction;
  word_t st11_remainder;
  logic [21:0] st11_quotient;

  always_ff @(posedge stage_clk[11]) begin
    st11_sign <= st10_sign;
    st11_zero <= st10_zero;
    st11_exponent <= EXPONENT_BASE + 8'(st10_shift);
    st11_fraction <= st10_fraction;
    st11_remainder <= step11b[MANTISSA_BITS-1:0];
    st11_quotient <= {st10_quotient, step11a[MANTISSA_BITS], step11b[MANTISSA_BITS]};
  end

  word_t divisor11;

  assign divisor11 = {1'b1, st11_fraction};

  // stage 12: bit 24, the guard bit and one rounding
  logic [MANTISSA_BITS:0] step12;
  logic [MANTISSA_BITS+1:0] guard_trial;
  logic guard;
  logic sticky;
  logic round_up;
  logic [30:0] packed_magnitude;

  assign step12 = radix2(st11_remainder, divisor11);

  // The guard bit is the sign of the next trial. Its remainder is nonzero unless
  // the trial is exactly zero, so the sticky bit comes from an equality that
  // runs beside the subtraction instead of after it.
  assign guard_trial = {1'b0, step12[MANTISSA_BITS-1:0], 1'b0} - {2'b00, divisor11};
  assign guard = ~guard_trial[MANTISSA_BITS+1];
  assign sticky = {step12[MANTISSA_BITS-1:0], 1'b0} != {1'b0, divisor11};
  assign round_up = guard & (sticky | step12[MANTISSA_BITS]);

  // a carry out of the fraction moves into the exponent field
  assign packed_magnitude = {st11_exponent, st11_quotient, step12[MANTISSA_BITS]} + 31'(round_up);

  always_ff @(posedge stage_clk[12]) begin
    if (st11_zero) begin
      rdet <= POS_INF;
    end else begin
      rdet <= {st11_sign, packed_magnitude};
    end
  end

endmodule
