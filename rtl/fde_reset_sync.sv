// Reset synchronizer

module fde_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic reset_n_synced;

  fde_sync_bit u_sync (
    .clk     (clk),
    .rst_n   (reset_n_in),
    .data_in (1'b1),
    .data_out(reset_n_synced)
  );

  // Use the raw port in scan mode so the reset is controllable from the tester
  assign reset_n_out = scan_mode ? reset_n_in : reset_n_synced;

endmodule
