// FMA lane of the plane path: one-hot operand selection, the FMA and its result register
module tsu_plane_lane #(
  parameter int A_INPUTS = 2,
  parameter int B_INPUTS = 2,
  parameter int C_INPUTS = 2
) (
  input  logic                    clk,

  input  logic [A_INPUTS*32-1:0]  a_sources,
  input  logic [B_INPUTS*32-1:0]  b_sources,
  input  logic [C_INPUTS*32-1:0]  c_sources,
  input  logic [A_INPUTS-1:0]     a_select_next,
  input  logic [B_INPUTS-1:0]     b_select_next,
  input  logic [C_INPUTS-1:0]     c_select_next,

  output logic [31:0]             result_next,
  output logic [31:0]             result
);

  // Each select is registered once per 16-bit half, so that one select flop
  // drives 16 AND gates of the mux. The c selects are registered per byte
  // instead, because synthesis merges the c mux into the alignment logic of the
  // FMA and then takes two gate pins per bit from one select.
  logic [A_INPUTS-1:0] sel_a_high;
  logic [A_INPUTS-1:0] sel_a_low;
  logic [B_INPUTS-1:0] sel_b_high;
  logic [B_INPUTS-1:0] sel_b_low;
  logic [C_INPUTS-1:0] sel_c_byte [4];

  always_ff @(posedge clk) begin
    sel_a_high <= a_select_next;
    sel_a_low <= a_select_next;
    sel_b_high <= b_select_next;
    sel_b_low <= b_select_next;
    for (int i = 0; i < 4; i++) begin
      sel_c_byte[i] <= c_select_next;
    end
  end

  // AND-OR operand muxes
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_comb begin
    operand_a = '0;
    for (int i = 0; i < A_INPUTS; i++) begin
      operand_a[31:16] = operand_a[31:16] | (a_sources[i*32+16 +: 16] & {16{sel_a_high[i]}});
      operand_a[15:0] = operand_a[15:0] | (a_sources[i*32 +: 16] & {16{sel_a_low[i]}});
    end
  end

  always_comb begin
    operand_b = '0;
    for (int i = 0; i < B_INPUTS; i++) begin
      operand_b[31:16] = operand_b[31:16] | (b_sources[i*32+16 +: 16] & {16{sel_b_high[i]}});
      operand_b[15:0] = operand_b[15:0] | (b_sources[i*32 +: 16] & {16{sel_b_low[i]}});
    end
  end

  always_comb begin
    operand_c = '0;
    for (int i = 0; i < C_INPUTS; i++) begin
      for (int j = 0; j < 4; j++) begin
        operand_c[j*8 +: 8] = operand_c[j*8 +: 8] | (c_sources[i*32+j*8 +: 8] & {8{sel_c_byte[j][i]}});
      end
    end
  end

  // FMA and result register
  tsu_fma u_fma (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .c(operand_c),
    .result_next(result_next)
  );

  logic [31:0] st4_result;

  always_ff @(posedge clk) begin
    st4_result <= result_next;
  end

  assign result = st4_result;

endmodule
