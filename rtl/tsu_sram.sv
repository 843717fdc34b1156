// SRAM wrapper around one fakeram7_64x256, with the chip enable held off in scan shift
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

  assign macro_enable = chip_enable & ~scan_en;

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
