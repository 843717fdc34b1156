// Tops of the reciprocal rank gate proof

// The reciprocal with every stage register on clk and the gated one, on the same determinants.
// Stage 1 of the gated side loads whenever the plane path may drive det_load, that is in every
// cycle with det_valid and in any other, so the proof holds for every drive that the
// reciprocal's own assertion allows.
module recip_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic        det_valid,
  input  logic [34:0] det
);

  localparam int LANE_COPIES = 2;

  logic [31:0] rdet_reference;
  logic [31:0] rdet_gated;
  logic [LANE_COPIES-1:0][31:0] lane_rdet_gated;
  logic        result_valid;

  tsu_recip_reference u_reference (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .det_load(1'b1),
    .det_valid(det_valid),
    .det(det),
    .rdet(rdet_reference),
    .lane_rdet(),
    .result_valid()
  );

  tsu_recip #(
    .LANE_COPIES(LANE_COPIES)
  ) u_gated (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .det_load(load | det_valid),
    .det_valid(det_valid),
    .det(det),
    .rdet(rdet_gated),
    .lane_rdet(lane_rdet_gated),
    .result_valid(result_valid)
  );

  // The result check alone is not inductive, so every stage that holds a valid determinant
  // must also equal the reference. Together the checks prove in one induction step.
  always_ff @(posedge clk) begin
    if (result_valid) begin
      assert (rdet_gated == rdet_reference);
    end
  end

  // each lane's copy of rdet
  for (genvar lane = 0; lane < LANE_COPIES; lane++) begin : g_lane_copy
    always_ff @(posedge clk) begin
      if (result_valid) begin
        assert (lane_rdet_gated[lane] == rdet_reference);
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!u_gated.valid_stage[1] ||
        (u_gated.st01_sign == u_reference.st01_sign &&
         u_gated.st01_zero == u_reference.st01_zero &&
         u_gated.st01_shift == u_reference.st01_shift &&
         u_gated.st01_fraction == u_reference.st01_fraction));
    assert (!u_gated.valid_stage[2] ||
        (u_gated.st02_sign == u_reference.st02_sign &&
         u_gated.st02_zero == u_reference.st02_zero &&
         u_gated.st02_shift == u_reference.st02_shift &&
         u_gated.st02_fraction == u_reference.st02_fraction &&
         u_gated.st02_remainder == u_reference.st02_remainder &&
         u_gated.st02_quotient == u_reference.st02_quotient));
    assert (!u_gated.valid_stage[3] ||
        (u_gated.st03_sign == u_reference.st03_sign &&
         u_gated.st03_zero == u_reference.st03_zero &&
         u_gated.st03_shift == u_reference.st03_shift &&
         u_gated.st03_fraction == u_reference.st03_fraction &&
         u_gated.st03_remainder == u_reference.st03_remainder &&
         u_gated.st03_quotient == u_reference.st03_quotient));
    assert (!u_gated.valid_stage[4] ||
        (u_gated.st04_sign == u_reference.st04_sign &&
         u_gated.st04_zero == u_reference.st04_zero &&
         u_gated.st04_shift == u_reference.st04_shift &&
         u_gated.st04_fraction == u_reference.st04_fraction &&
         u_gated.st04_remainder == u_reference.st04_remainder &&
         u_gated.st04_quotient == u_reference.st04_quotient));
    assert (!u_gated.valid_stage[5] ||
        (u_gated.st05_sign == u_reference.st05_sign &&
         u_gated.st05_zero == u_reference.st05_zero &&
         u_gated.st05_shift == u_reference.st05_shift &&
         u_gated.st05_fraction == u_reference.st05_fraction &&
         u_gated.st05_remainder == u_reference.st05_remainder &&
         u_gated.st05_quotient == u_reference.st05_quotient));
    assert (!u_gated.valid_stage[6] ||
        (u_gated.st06_sign == u_reference.st06_sign &&
         u_gated.st06_zero == u_reference.st06_zero &&
         u_gated.st06_shift == u_reference.st06_shift &&
         u_gated.st06_fraction == u_reference.st06_fraction &&
         u_gated.st06_remainder == u_reference.st06_remainder &&
         u_gated.st06_quotient == u_reference.st06_quotient));
    assert (!u_gated.valid_stage[7] ||
        (u_gated.st07_sign == u_reference.st07_sign &&
         u_gated.st07_zero == u_reference.st07_zero &&
         u_gated.st07_shift == u_reference.st07_shift &&
         u_gated.st07_fraction == u_reference.st07_fraction &&
         u_gated.st07_remainder == u_reference.st07_remainder &&
         u_gated.st07_quotient == u_reference.st07_quotient));
    assert (!u_gated.valid_stage[8] ||
        (u_gated.st08_sign == u_reference.st08_sign &&
         u_gated.st08_zero == u_reference.st08_zero &&
         u_gated.st08_shift == u_reference.st08_shift &&
         u_gated.st08_fraction == u_reference.st08_fraction &&
         u_gated.st08_remainder == u_reference.st08_remainder &&
         u_gated.st08_quotient == u_reference.st08_quotient));
    assert (!u_gated.valid_stage[9] ||
        (u_gated.st09_sign == u_reference.st09_sign &&
         u_gated.st09_zero == u_reference.st09_zero &&
         u_gated.st09_shift == u_reference.st09_shift &&
         u_gated.st09_fraction == u_reference.st09_fraction &&
         u_gated.st09_remainder == u_reference.st09_remainder &&
         u_gated.st09_quotient == u_reference.st09_quotient));
    assert (!u_gated.valid_stage[10] ||
        (u_gated.st10_sign == u_reference.st10_sign &&
         u_gated.st10_zero == u_reference.st10_zero &&
         u_gated.st10_shift == u_reference.st10_shift &&
         u_gated.st10_fraction == u_reference.st10_fraction &&
         u_gated.st10_remainder == u_reference.st10_remainder &&
         u_gated.st10_quotient == u_reference.st10_quotient));
    assert (!u_gated.valid_stage[11] ||
        (u_gated.st11_sign == u_reference.st11_sign &&
         u_gated.st11_zero == u_reference.st11_zero &&
         u_gated.st11_shift == u_reference.st11_shift &&
         u_gated.st11_fraction == u_reference.st11_fraction &&
         u_gated.st11_remainder == u_reference.st11_remainder &&
         u_gated.st11_quotient == u_reference.st11_quotient));
    assert (!u_gated.valid_stage[12] ||
        (u_gated.st12_sign == u_reference.st12_sign &&
         u_gated.st12_zero == u_reference.st12_zero &&
         u_gated.st12_exponent == u_reference.st12_exponent &&
         u_gated.st12_fraction == u_reference.st12_fraction &&
         u_gated.st12_remainder == u_reference.st12_remainder &&
         u_gated.st12_quotient == u_reference.st12_quotient));
  end

endmodule
