// SRAM wrapper around one fakeram7_64x256, with its clock gated by the chip enable
module tsu_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_enable;
  logic macro_clk;

  // The macro's clock pin draws its full power on every edge, enabled or not,
  // so only the edge that ends an enabled cycle is passed. The chip enable is
  // still held off in scan shift, where the gate's test enable runs the clock.
  assign macro_enable = chip_enable & ~scan_en;

  tsu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(macro_enable)
  );

endmodule
