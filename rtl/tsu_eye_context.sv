// Eye context, reciprocal captures and slot registers of the plane path
//
// Each eye slot (first and second kept eye) holds the a and b values of the four
// planes from its E job, and with three lanes also mza. The slot registers hold
// a lane result for up to one job interval after it sits in the lane result
// register, until the next job's result of the same lane and offset replaces it.
module tsu_eye_context
  import tsu_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic               clk,
  input  logic               scan_en,

  // lane results: the slot sources, the lanes of the a and b values, lane 0
  input  logic [SLOTS*32-1:0] slot_results,
  input  logic [31:0]        plane_a_result,
  input  logic [31:0]        plane_b_result,
  input  logic [31:0]        mza_result,
  input  logic [31:0]        recip_rdet,

  input  logic               rdet_first_load,
  input  logic               rdet_second_load,
  input  logic [SLOTS-1:0]   slot_load,
  input  logic [1:0]         mza_load,
  input  logic [1:0]         weight1_load,
  input  logic [1:0]         weight2_load,
  input  logic [1:0]         z_load,
  input  logic [1:0]         q_load,

  output logic [31:0]        rdet_first,
  output logic [31:0]        rdet_second,
  output logic [SLOTS*32-1:0] slots,

  // per eye slot, first in bits 31:0
  output logic [63:0]        mza,
  output logic [63:0]        aw1,
  output logic [63:0]        bw1,
  output logic [63:0]        aw2,
  output logic [63:0]        bw2,
  output logic [63:0]        az,
  output logic [63:0]        bz,
  output logic [63:0]        aq,
  output logic [63:0]        bq
);

  // Reciprocal captures. With three lanes rdet_first is read at offsets 12, 18
  // and 19 of the first E job (to c0+20) and rdet_second at offsets 11 to 19 of
  // the second (to c0+26). With two lanes both are read to offset 14 of their
  // E job (c0+15 and c0+24). The next triangle captures again at c0+30 at the
  // earliest with three lanes and at c0+39 with two.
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

  // Slot registers. A value is read at the latest in the last cycle before the
  // next job's result of the same lane and offset is loaded.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;
    logic [31:0] slot_value;

    tsu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[i]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= slot_results[i*32 +: 32];
    end

    assign slots[i*32 +: 32] = slot_value;
  end

  // Eye context per slot. Each a and b pair is loaded at the end of the cycle in
  // which it sits in the lane result registers, and the slot's first R job
  // reads it one cycle after the load at the earliest. The next triangle's E job
  // of the same slot loads it again only after the last R job that reads it.
  for (genvar k = 0; k < 2; k++) begin : g_eye
    logic weight1_clk;
    logic weight2_clk;
    logic z_clk;
    logic q_clk;
    logic [31:0] ctx_aw1;
    logic [31:0] ctx_bw1;
    logic [31:0] ctx_aw2;
    logic [31:0] ctx_bw2;
    logic [31:0] ctx_az;
    logic [31:0] ctx_bz;
    logic [31:0] ctx_aq;
    logic [31:0] ctx_bq;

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

    always_ff @(posedge weight1_clk) begin
      ctx_aw1 <= plane_a_result;
      ctx_bw1 <= plane_b_result;
    end

    always_ff @(posedge weight2_clk) begin
      ctx_aw2 <= plane_a_result;
      ctx_bw2 <= plane_b_result;
    end

    always_ff @(posedge z_clk) begin
      ctx_az <= plane_a_result;
      ctx_bz <= plane_b_result;
    end

    always_ff @(posedge q_clk) begin
      ctx_aq <= plane_a_result;
      ctx_bq <= plane_b_result;
    end

    assign aw1[k*32 +: 32] = ctx_aw1;
    assign bw1[k*32 +: 32] = ctx_bw1;
    assign aw2[k*32 +: 32] = ctx_aw2;
    assign bw2[k*32 +: 32] = ctx_bw2;
    assign az[k*32 +: 32] = ctx_az;
    assign bz[k*32 +: 32] = ctx_bz;
    assign aq[k*32 +: 32] = ctx_aq;
    assign bq[k*32 +: 32] = ctx_bq;

    // With three lanes mza waits 12 cycles (offset 6 to 14). Two lanes read it
    // from a slot register instead.
    if (LANES == 3) begin : g_mza
      logic mza_clk;
      logic [31:0] ctx_mza;

      tsu_clock_gate u_mza_gate (
        .clk(clk),
        .enable(mza_load[k]),
        .scan_en(scan_en),
        .gated_clk(mza_clk)
      );

      always_ff @(posedge mza_clk) begin
        ctx_mza <= mza_result;
      end

      assign mza[k*32 +: 32] = ctx_mza;
    end else begin : g_no_mza
      assign mza[k*32 +: 32] = '0;
    end
  end

endmodule
