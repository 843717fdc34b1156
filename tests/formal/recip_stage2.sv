// Quotient bits 1 to 3 of 1 / (1 + F) by plain restoring steps, scaled by 2^33 as in tsu_recip
module recip_stage2_reference (
  input  logic [32:0] st01_fraction,
  output logic        bit2,
  output logic        bit3,
  output logic [33:0] remainder02
);

  logic [35:0] divisor;
  logic [35:0] remainder [4];
  logic [3:1]  quotient;

  always_comb begin
    divisor = {3'b001, st01_fraction};
    remainder[0] = 36'd1 << 33;
    for (int step = 1; step <= 3; step++) begin
      remainder[step] = remainder[step - 1] << 1;
      quotient[step] = remainder[step] >= divisor;
      if (quotient[step]) begin
        remainder[step] = remainder[step] - divisor;
      end
    end
    // stage 2 takes bit 1 as one without a step
    assert (quotient[1]);
  end

  assign bit2 = quotient[2];
  assign bit3 = quotient[3];
  assign remainder02 = remainder[3][33:0];

endmodule
