// Exact FP32 value of a signed 12.4 integer, that is value / 16
module tsu_edge_to_float (
  input  logic signed [16:0] value,
  output logic [31:0]        result
);

  logic [16:0] magnitude;
  logic [4:0]  leading;
  logic [16:0] normalized;
  logic [7:0]  exponent;

  assign magnitude = value[16] ? 17'(-value) : 17'(value);

  // leading one
  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (magnitude[i]) begin
        leading = 5'(i);
      end
    end
  end

  assign normalized = magnitude << (5'd16 - leading);
  assign exponent = 8'd123 + {3'd0, leading};

  assign result = (magnitude == 17'd0) ? 32'd0 : {value[16], exponent, normalized[15:0], 7'd0};

endmodule
