module csf_elastic_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        write_marker,
  input  logic        test_enable,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic        read_marker,
  output logic [4:0]  read_level,
  output logic        overflow,
  output logic        underflow
);

  // empty
  assign read_data = 64'd0;
  assign read_marker = 1'b0;
  assign read_level = 5'd0;
  assign overflow = 1'b0;
  assign underflow = 1'b0;

endmodule
