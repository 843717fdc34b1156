// Start of the rank gate proof: power-up load in cycle 0, then RESET_CYCLES
// cycles of rst, then the outputs are checked in every cycle.
module start_window #(
  parameter int RESET_CYCLES = 2
) (
  input  logic clk,
  input  logic rst_pin,
  output logic power_up,
  output logic rst,
  output logic check
);

  // starts from zero like every flop of the miter
  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (!check) begin
      count <= count + 6'd1;
    end
  end

  assign power_up = count == 6'd0;
  assign rst = rst_pin | (count <= 6'(RESET_CYCLES));
  assign check = count == 6'(RESET_CYCLES + 1);

endmodule
