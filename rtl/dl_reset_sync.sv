// Reset synchronizer giving an active-high reset for synchronous use.
module dl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic rst_n_synced;

  dl_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (rst_n_synced)
  );

  // In test mode the reset port acts directly, so the tester controls it.
  assign rst_out = scan_mode ? ~rst_n_in : ~rst_n_synced;

endmodule
