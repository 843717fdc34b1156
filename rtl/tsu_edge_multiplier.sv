// Signed 17 x 16 multiplier, first half of a two-cycle product
//
// Radix-4 Booth rows are reduced to a carry-save pair in this cycle and both
// vectors are registered. Each row carries a bias of 2^17 in place of its sign
// extension, so the pair adds up to the product plus 0xAAAA0000 (2^17 * 0x5555)
// and never overflows its 33 bits. The user folds the pair into its own
// multi-operand sum in the next cycle, where the biases of a difference cancel.
// The pair loads only when enable is high, in the cycle before the user sums it.
module tsu_edge_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic [32:0]        sum,
  output logic [32:1]        carry
);

  // Booth rows and their negation bits
  logic [32:0] row [9];
  logic [16:0] negate;

  always_comb begin
    negate = 17'd0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0]  triplet;
      logic [17:0] magnitude;
      logic [17:0] selected;
      triplet = {multiplier[2 * i + 1], multiplier[2 * i], (i == 0) ? 1'b0 : multiplier[2 * i - 1]};
      case (triplet)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[16], multiplicand};
        3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
        default: magnitude = 18'd0;
      endcase
      selected = magnitude ^ {18{triplet[2]}};
      row[i] = 33'({~selected[17], selected[16:0]}) << (2 * i);
      negate[2 * i] = triplet[2];
    end
    row[8] = 33'(negate);
  end

  // carry-save tree, 9 rows to 2 in four levels
  function automatic logic [65:0] compress(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[31:0], 1'b0, a ^ b ^ c};
  endfunction

  logic [32:0] level1 [6];
  logic [32:0] level2 [4];
  logic [32:0] level3 [3];
  logic [32:0] level4 [2];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress(row[3 * i], row[3 * i + 1], row[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  end

  logic clk_product;

  tsu_clock_gate u_gate_product (.clk(clk), .enable(enable), .scan_en(scan_en), .gated_clk(clk_product));

  always_ff @(posedge clk_product) begin
    sum <= level4[0];
    carry <= level4[1][32:1];
  end

endmodule
