// Exact FP32 value of a signed 12.4 integer, that is value / 16
//
// The leading one is found in the value, or in its complement when negative,
// beside the negation. The complement of -m is m - 1, whose leading one is
// that of m unless m is a power of two. Such a magnitude lands one place high
// after the shift, and the last step moves it back and adds one to the
// exponent.
module tsu_edge_to_float (
  input  logic signed [16:0] value,
  output logic [31:0]        result
);

  logic [16:0] magnitude;
  logic [16:0] pattern;
  logic [4:0]  leading;
  logic [17:0] shifted;
  logic [15:0] fraction;
  logic [7:0]  exponent;

  assign magnitude = value[16] ? 17'(-value) : 17'(value);
  assign pattern = value[16] ? ~value : value;

  // leading one
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (pattern[i]) begin
        leading = 5'(i);
      end
    end
  end

  assign shifted = {1'b0, magnitude} << (5'd16 - leading);
  assign fraction = shifted[17] ? shifted[16:1] : shifted[15:0];
  assign exponent = shifted[17] ? 8'd124 + {3'd0, leading} : 8'd123 + {3'd0, leading};

  assign result = (value == 17'sd0) ? 32'd0 : {value[16], exponent, fraction, 7'd0};

endmodule
