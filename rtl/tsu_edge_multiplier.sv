// Signed 17 x 16 multiplier, first half of a two-cycle product
//
// The multiplier operand is split into its low byte (unsigned) and high byte
// (signed), and both partial products are registered. The user adds
// (partial_high << 8) + partial_low in the next cycle, folded into its own
// multi-operand sum, so the carry-propagate add of the product costs no stage.
module tsu_edge_multiplier (
  input  logic               clk,
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [24:0] partial_low,
  output logic signed [24:0] partial_high
);

  logic signed [8:0]  low_byte;
  logic signed [7:0]  high_byte;
  logic signed [25:0] low_product;
  logic signed [24:0] high_product;

  assign low_byte = $signed({1'b0, multiplier[7:0]});
  assign high_byte = multiplier[15:8];
  assign low_product = multiplicand * low_byte;
  assign high_product = multiplicand * high_byte;

  always_ff @(posedge clk) begin
    partial_low <= low_product[24:0];
    partial_high <= high_product;
  end

endmodule
