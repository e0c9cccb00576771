module csf_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in each mode, so a plain mux serves
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
