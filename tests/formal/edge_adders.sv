// Edge eye adder functions against plain sums, for run_adders.sh
module edge_adders (
  input logic [34:0] a,
  input logic [34:0] b,
  input logic [34:0] c,
  input logic        carry_in,
  input logic [32:0] sum_a,
  input logic [32:1] carry_a,
  input logic [32:0] sum_b,
  input logic [32:1] carry_b
);

  import edge_eye_functions::*;

  logic [69:0] pair;
  logic [32:0] product_a;
  logic [32:0] product_b;

  assign pair = compress(a, b, c);
  assign product_a = sum_a + {carry_a, 1'b0};
  assign product_b = sum_b + {carry_b, 1'b0};

  // every sum modulo 2^35, and the difference modulo 2^33 as the function returns it
  always_comb begin
    assert (pair[34:0] + pair[69:35] == a + b + c);
    assert (prefix_add(a, b, carry_in) == a + b + 35'(carry_in));
    assert (product_difference(sum_a, carry_a, sum_b, carry_b) == product_a - product_b);
  end

endmodule
