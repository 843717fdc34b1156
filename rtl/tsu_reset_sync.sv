// Reset synchronizer, held off in scan mode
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

  // Scan mode holds the internal reset off, so that capture follows the chains
  // and the raw pin reaches nothing but the synchronizer.
  assign reset = ~reset_n_synced & ~scan_mode;

endmodule
