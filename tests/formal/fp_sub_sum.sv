// The subtractor's stage 2 sum as plain addition and subtraction, for run_adders.sh
module fp_sub_sum_reference (
  input  logic [23:0] st1_larger,
  input  logic [26:0] st1_smaller,
  input  logic        st1_subtract,
  output logic [27:0] sum
);

  logic [27:0] larger;

  assign larger = {1'b0, st1_larger, 3'd0};
  assign sum = st1_subtract ? larger - 28'(st1_smaller) : larger + 28'(st1_smaller);

endmodule
