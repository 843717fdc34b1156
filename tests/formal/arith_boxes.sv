// Port-only boxes of the FMA and the reciprocal, which the early gate proof cuts out
(* blackbox *)
module tsu_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result_next
);
endmodule

(* blackbox *)
module tsu_recip #(
  parameter int LANE_COPIES = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        det_load,
  input  logic        det_valid,
  input  logic [34:0] det,
  output logic [31:0] rdet,
  output logic [LANE_COPIES-1:0][31:0] lane_rdet,
  output logic        result_valid
);
endmodule
