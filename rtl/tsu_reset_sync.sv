// Reset synchronizer with the scan-mode bypass
module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  tsu_sync u_sync (
    .clk(clk),
    .async_in(reset_n_pin),
    .sync_out(reset_n_synced)
  );

  // Test reset comes straight from the pin, so capture can reset every flop
  assign reset = scan_mode ? ~reset_n_pin : ~reset_n_synced;

endmodule
