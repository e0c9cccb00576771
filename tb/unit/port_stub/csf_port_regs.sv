module csf_port_regs #(
  parameter int TRIBUTARIES = 80
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [639:0] slot_map,
  input  logic [12:0]  alarm_events,
  input  logic [9:0]   state_live,
  output logic [6:0]   trib_index,
  input  logic [20:0]  trib_data
);

  // slot map and read index from the bench
  assign ring_out_data = ring_in_data;
  assign ring_out_frame = ring_in_frame;
  assign slot_map = csf_port_tb.slot_map;
  assign trib_index = csf_port_tb.reg_index;

endmodule
