module csf_sram_128x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // shift mode toggles the address and data pins, so both ports are held off
  logic read_enable_functional;
  logic write_enable_functional;

  assign read_enable_functional = read_enable & ~scan_mode;
  assign write_enable_functional = write_enable & ~scan_mode;

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable_functional),
    .wen_in    (write_enable_functional),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
