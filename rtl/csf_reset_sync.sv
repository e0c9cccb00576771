module csf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic rst_n_sync;

  csf_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // shift mode holds the reset inactive
  assign rst_n = rst_n_sync | scan_mode;

endmodule
