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

  localparam int SLOTS = 80;

  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [63:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [63:0] reg_rdata;

  csf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

  // address decode, registered
  logic       access_valid;
  logic       access_write;
  logic       access_slot;
  logic       access_alarm;
  logic       access_state;
  logic       access_trib;
  logic [6:0] access_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= reg_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_request) begin
      access_write <= reg_write;
      access_slot <= (reg_address[15:7] == 9'h000) && (reg_address[6:0] < 7'(SLOTS));
      access_alarm <= (reg_address == 16'h0100);
      access_state <= (reg_address == 16'h0101);
      access_trib <= (reg_address[15:7] == 9'h004) && ({1'b0, reg_address[6:0]} < 8'(TRIBUTARIES));
      access_index <= reg_address[6:0];
    end
  end

  logic access_error;
  logic slot_write;
  logic alarm_write;
  logic trib_start;

  assign access_error = access_write ? !(access_slot || access_alarm) : !(access_slot || access_alarm || access_state || access_trib);
  assign slot_write = access_valid && access_write && access_slot;
  assign alarm_write = access_valid && access_write && access_alarm;
  assign trib_start = access_valid && !access_write && access_trib;

  // slot map
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_map <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write && access_index == 7'(s)) begin
          slot_map[8*s +: 8] <= reg_wdata[7:0];
        end
      end
    end
  end

  // sticky alarms, an event wins over a clear in the same cycle
  logic [12:0] alarms;
  logic [12:0] alarm_clear;

  assign alarm_clear = alarm_write ? reg_wdata[12:0] : 13'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alarms <= 13'd0;
    end else begin
      alarms <= (alarms & ~alarm_clear) | alarm_events;
    end
  end

  // tributary read port, data sampled four cycles after the index
  logic [2:0] trib_wait;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trib_index <= 7'd0;
      trib_wait <= 3'd0;
    end else begin
      if (trib_start) begin
        trib_index <= access_index;
        trib_wait <= 3'd4;
      end else if (trib_wait != 3'd0) begin
        trib_wait <= trib_wait - 3'd1;
      end
    end
  end

  // answer
  logic [7:0] slot_entry;

  always_comb begin
    slot_entry = 8'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (access_index == 7'(s)) begin
        slot_entry = slot_map[8*s +: 8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (access_valid && !trib_start) || (trib_wait == 3'd1);
    end
  end

  logic [20:0] answer_data;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      reg_error <= access_error;
      answer_data <= 21'd0;
      if (!access_write && access_slot) begin
        answer_data[7:0] <= slot_entry;
      end
      if (!access_write && access_alarm) begin
        answer_data[12:0] <= alarms;
      end
      if (!access_write && access_state) begin
        answer_data[9:0] <= state_live;
      end
    end
    if (trib_wait == 3'd1) begin
      answer_data <= trib_data;
    end
  end

  assign reg_rdata = {43'd0, answer_data};

endmodule
