// Attribute unit: eye deltas of z and 1/w, shared deltas and the shared write
//
// Eight subtractors take their first operand straight from the port register,
// because attribute k and the z and 1/w fields of a position beat sit in the
// same 32-bit slot. The second operand is the held beat 0 for position beats
// and the held beat 1 for attribute beats. The subtractors end in their
// rounding logic, which loads the delta registers here two cycles after the
// beat: eye deltas after beats 2 and 4, shared deltas after beats 3 and 5.
module tsu_attribute_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] port_data,
  input  logic [5:0]   beat,
  input  logic         position_next,
  input  logic         reserve,
  input  logic [5:0]   reserve_tag,

  output logic [191:0] eye_constants0,
  output logic [191:0] eye_constants1,
  output logic [63:0]  base0,
  output logic [63:0]  base1,

  output logic         shared_write,
  output logic [5:0]   shared_write_tag,
  output logic [767:0] shared_write_data
);

  // held beats 0 and 1
  logic [127:0] vertex0;
  logic [255:0] attributes0;
  logic         clk_vertex0;
  logic         clk_attributes0;

  tsu_clock_gate u_gate_vertex0 (.clk(clk), .enable(beat[0]), .scan_en(scan_en), .gated_clk(clk_vertex0));
  tsu_clock_gate u_gate_attributes0 (.clk(clk), .enable(beat[1]), .scan_en(scan_en), .gated_clk(clk_attributes0));

  always_ff @(posedge clk_vertex0) begin
    vertex0 <= {port_data[191:128], port_data[95:32]};
  end

  always_ff @(posedge clk_attributes0) begin
    attributes0 <= port_data;
  end

  // 1/w of vertices 1 and 2
  logic [63:0] q1;
  logic [63:0] q2;
  logic        clk_vertex1;
  logic        clk_vertex2;

  tsu_clock_gate u_gate_vertex1 (.clk(clk), .enable(beat[2]), .scan_en(scan_en), .gated_clk(clk_vertex1));
  tsu_clock_gate u_gate_vertex2 (.clk(clk), .enable(beat[4]), .scan_en(scan_en), .gated_clk(clk_vertex2));

  always_ff @(posedge clk_vertex1) begin
    q1 <= {port_data[191:160], port_data[95:64]};
  end

  always_ff @(posedge clk_vertex2) begin
    q2 <= {port_data[191:160], port_data[95:64]};
  end

  // subtractors
  //
  // A position beat takes z and 1/w of beat 0 as its second operand. The
  // select is registered from the decoded next beat, one copy per half word,
  // so that it reaches the operand muxes straight from a flop.
  logic [7:0]  position_pick;
  logic [31:0] subtrahend [8];
  logic [31:0] difference [8];

  always_ff @(posedge clk) begin
    position_pick <= {8{position_next}};
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      subtrahend[k] = attributes0[32 * k +: 32];
    end
    for (int h = 0; h < 2; h++) begin
      subtrahend[1][16 * h +: 16] = position_pick[h] ? vertex0[16 * h +: 16] : attributes0[32 + 16 * h +: 16];
      subtrahend[2][16 * h +: 16] = position_pick[h + 2] ? vertex0[32 + 16 * h +: 16] : attributes0[64 + 16 * h +: 16];
      subtrahend[4][16 * h +: 16] = position_pick[h + 4] ? vertex0[64 + 16 * h +: 16] : attributes0[128 + 16 * h +: 16];
      subtrahend[5][16 * h +: 16] = position_pick[h + 6] ? vertex0[96 + 16 * h +: 16] : attributes0[160 + 16 * h +: 16];
    end
  end

  // result strobes, two cycles after the beat
  logic [1:0] beat2_delay;
  logic [1:0] beat3_delay;
  logic [1:0] beat4_delay;
  logic [3:0] reserve_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat2_delay <= 2'd0;
      beat3_delay <= 2'd0;
      beat4_delay <= 2'd0;
      reserve_delay <= 4'd0;
    end else begin
      beat2_delay <= {beat2_delay[0], beat[2]};
      beat3_delay <= {beat3_delay[0], beat[3]};
      beat4_delay <= {beat4_delay[0], beat[4]};
      reserve_delay <= {reserve_delay[2:0], reserve};
    end
  end

  // Subtractor stages load only for results that a delta register takes. The
  // z and 1/w words (1, 2, 4, 5) are taken after beats 2 to 4 and at
  // acceptance, the other words after beat 3 and at acceptance only.
  localparam logic [7:0] POSITION_WORDS = 8'b0011_0110;

  logic [1:0] load_operands;
  logic [1:0] load_sum;

  assign load_operands[0] = beat[3] | reserve;
  assign load_operands[1] = beat[2] | beat[3] | beat[4] | reserve;
  assign load_sum[0] = beat3_delay[0] | reserve_delay[0];
  assign load_sum[1] = beat2_delay[0] | beat3_delay[0] | beat4_delay[0] | reserve_delay[0];

  for (genvar k = 0; k < 8; k++) begin : g_subtractor
    tsu_fp_sub u_subtractor (
      .clk(clk),
      .scan_en(scan_en),
      .load_operands(load_operands[POSITION_WORDS[k]]),
      .load_sum(load_sum[POSITION_WORDS[k]]),
      .a(port_data[32 * k +: 32]),
      .b(subtrahend[k]),
      .result(difference[k])
    );
  end

  // eye deltas
  logic [63:0] d1z_d1q [2];
  logic [63:0] d2z_d2q [2];
  logic        clk_delta1;
  logic        clk_delta2;

  tsu_clock_gate u_gate_delta1 (.clk(clk), .enable(beat2_delay[1]), .scan_en(scan_en), .gated_clk(clk_delta1));
  tsu_clock_gate u_gate_delta2 (.clk(clk), .enable(beat4_delay[1]), .scan_en(scan_en), .gated_clk(clk_delta2));

  always_ff @(posedge clk_delta1) begin
    d1z_d1q[0] <= {difference[2], difference[1]};
    d1z_d1q[1] <= {difference[5], difference[4]};
  end

  always_ff @(posedge clk_delta2) begin
    d2z_d2q[0] <= {difference[2], difference[1]};
    d2z_d2q[1] <= {difference[5], difference[4]};
  end

  // d1z, d2z, d1q, d2q, q1, q2 of each eye
  assign eye_constants0 = {q2[31:0], q1[31:0], d2z_d2q[0][63:32], d1z_d1q[0][63:32], d2z_d2q[0][31:0], d1z_d1q[0][31:0]};
  assign eye_constants1 = {q2[63:32], q1[63:32], d2z_d2q[1][63:32], d1z_d1q[1][63:32], d2z_d2q[1][31:0], d1z_d1q[1][31:0]};

  // z0 and q0 of each eye
  assign base0 = vertex0[63:0];
  assign base1 = vertex0[127:64];

  // shared write registers
  //
  // The d1 deltas go straight into their write register when they appear,
  // two cycles after beat 3, which is at least one cycle after the previous
  // triangle's shared write has sampled it. Bases are copied at acceptance and
  // d2 arrives at the end of c0+3, a cycle before the write needs it.
  logic [255:0] shared_base;
  logic [255:0] shared_d1;
  logic [255:0] shared_d2;
  logic [255:0] difference_word;
  logic         clk_shared_base;
  logic         clk_shared_d1;
  logic         clk_shared_d2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      difference_word[32 * k +: 32] = difference[k];
    end
  end

  tsu_clock_gate u_gate_shared_base (.clk(clk), .enable(reserve), .scan_en(scan_en), .gated_clk(clk_shared_base));
  tsu_clock_gate u_gate_shared_d1 (.clk(clk), .enable(beat3_delay[1]), .scan_en(scan_en), .gated_clk(clk_shared_d1));
  tsu_clock_gate u_gate_shared_d2 (.clk(clk), .enable(reserve_delay[1]), .scan_en(scan_en), .gated_clk(clk_shared_d2));

  always_ff @(posedge clk_shared_base) begin
    shared_base <= attributes0;
    shared_write_tag <= reserve_tag;
  end

  always_ff @(posedge clk_shared_d1) begin
    shared_d1 <= difference_word;
  end

  always_ff @(posedge clk_shared_d2) begin
    shared_d2 <= difference_word;
  end

  assign shared_write = reserve_delay[3];
  assign shared_write_data = {shared_d2, shared_d1, shared_base};

endmodule
