// Eye context, reciprocal captures and slot registers of the plane path
//
// Each eye slot (first and second kept eye) holds the a and b values of the four
// planes and mza from its E job. The six slot registers hold the lane-0 result of
// each lane-0 offset for the six cycles after it sits in the result register,
// until the next job's result of the same offset replaces it.
module tsu_eye_context (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [31:0]  lane0_result,
  input  logic [31:0]  lane1_result,
  input  logic [31:0]  lane2_result,
  input  logic [31:0]  recip_rdet,

  input  logic         rdet_first_load,
  input  logic         rdet_second_load,
  input  logic [5:0]   slot_load,
  input  logic [1:0]   mza_load,
  input  logic [1:0]   weight1_load,
  input  logic [1:0]   weight2_load,
  input  logic [1:0]   z_load,
  input  logic [1:0]   q_load,

  output logic [31:0]  rdet_first,
  output logic [31:0]  rdet_second,
  output logic [191:0] slots,

  // per eye slot, first in bits 31:0
  output logic [63:0]  mza,
  output logic [63:0]  aw1,
  output logic [63:0]  bw1,
  output logic [63:0]  aw2,
  output logic [63:0]  bw2,
  output logic [63:0]  az,
  output logic [63:0]  bz,
  output logic [63:0]  aq,
  output logic [63:0]  bq
);

  // Reciprocal captures. rdet_first is read at offsets 12, 18 and 19 of the first
  // E job (to c0+20), rdet_second at offsets 11 to 19 of the second (to c0+26).
  // The next triangle captures again at c0+30 at the earliest.
  logic rdet_first_clk;
  logic rdet_second_clk;

  tsu_clock_gate u_rdet_first_gate (
    .clk(clk),
    .enable(rdet_first_load),
    .scan_en(scan_en),
    .gated_clk(rdet_first_clk)
  );

  tsu_clock_gate u_rdet_second_gate (
    .clk(clk),
    .enable(rdet_second_load),
    .scan_en(scan_en),
    .gated_clk(rdet_second_clk)
  );

  always_ff @(posedge rdet_first_clk) begin
    rdet_first <= recip_rdet;
  end

  always_ff @(posedge rdet_second_clk) begin
    rdet_second <= recip_rdet;
  end

  // Slot registers for lane-0 offsets 2, 7, 9, 10, 11 and 12. offx (offset 2) is
  // read up to offset 12 and offy (offset 7) up to offset 17, both in the last
  // cycle before the next job's result of the same offset is loaded.
  for (genvar i = 0; i < 6; i++) begin : g_slot
    logic slot_clk;
    logic [31:0] slot_value;

    tsu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= lane0_result;
    end

    assign slots[i*32 +: 32] = slot_value;
  end

  // Eye context per slot. mza is loaded at offset 6 and read at offset 14, the
  // a and b pairs at offsets 20 to 23, the first pair read by the slot's first R
  // job at its offset 9, one cycle after the load.
  for (genvar k = 0; k < 2; k++) begin : g_eye
    logic mza_clk;
    logic weight1_clk;
    logic weight2_clk;
    logic z_clk;
    logic q_clk;
    logic [31:0] ctx_mza;
    logic [31:0] ctx_aw1;
    logic [31:0] ctx_bw1;
    logic [31:0] ctx_aw2;
    logic [31:0] ctx_bw2;
    logic [31:0] ctx_az;
    logic [31:0] ctx_bz;
    logic [31:0] ctx_aq;
    logic [31:0] ctx_bq;

    tsu_clock_gate u_mza_gate (
      .clk(clk),
      .enable(mza_load[k]),
      .scan_en(scan_en),
      .gated_clk(mza_clk)
    );

    tsu_clock_gate u_weight1_gate (
      .clk(clk),
      .enable(weight1_load[k]),
      .scan_en(scan_en),
      .gated_clk(weight1_clk)
    );

    tsu_clock_gate u_weight2_gate (
      .clk(clk),
      .enable(weight2_load[k]),
      .scan_en(scan_en),
      .gated_clk(weight2_clk)
    );

    tsu_clock_gate u_z_gate (
      .clk(clk),
      .enable(z_load[k]),
      .scan_en(scan_en),
      .gated_clk(z_clk)
    );

    tsu_clock_gate u_q_gate (
      .clk(clk),
      .enable(q_load[k]),
      .scan_en(scan_en),
      .gated_clk(q_clk)
    );

    always_ff @(posedge mza_clk) begin
      ctx_mza <= lane0_result;
    end

    always_ff @(posedge weight1_clk) begin
      ctx_aw1 <= lane1_result;
      ctx_bw1 <= lane2_result;
    end

    always_ff @(posedge weight2_clk) begin
      ctx_aw2 <= lane1_result;
      ctx_bw2 <= lane2_result;
    end

    always_ff @(posedge z_clk) begin
      ctx_az <= lane1_result;
      ctx_bz <= lane2_result;
    end

    always_ff @(posedge q_clk) begin
      ctx_aq <= lane1_result;
      ctx_bq <= lane2_result;
    end

    assign mza[k*32 +: 32] = ctx_mza;
    assign aw1[k*32 +: 32] = ctx_aw1;
    assign bw1[k*32 +: 32] = ctx_bw1;
    assign aw2[k*32 +: 32] = ctx_aw2;
    assign bw2[k*32 +: 32] = ctx_bw2;
    assign az[k*32 +: 32] = ctx_az;
    assign bz[k*32 +: 32] = ctx_bz;
    assign aq[k*32 +: 32] = ctx_aq;
    assign bq[k*32 +: 32] = ctx_bq;
  end

endmodule
