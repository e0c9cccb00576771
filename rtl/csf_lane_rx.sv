module csf_lane_rx #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] data,
  output logic        block_valid,
  output logic [63:0] block_data,
  output logic        block_marker,
  output logic        locked,
  output logic        errored
);

  localparam logic [1:0] DATA_HEADER = 2'b01;
  localparam logic [1:0] CONTROL_HEADER = 2'b10;
  localparam logic [7:0] IDLE_CODE = 8'h1E;
  localparam logic [7:0] MARKER_CODE = 8'h4B;
  localparam logic [7:0] LANE_NUMBER = 8'(LANE);

  // input register
  logic [1:0]  header;
  logic [63:0] payload;

  always_ff @(posedge clk) begin
    header <= data[65:64];
    payload <= data[63:0];
  end

  // descrambler, x^58 + x^39 + 1
  logic [57:0]  history;
  logic [121:0] line_bits;
  logic [63:0]  descrambled;

  assign line_bits = {payload, history};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      descrambled[index] = line_bits[index + 58] ^ line_bits[index + 19] ^ line_bits[index];
    end
  end

  always_ff @(posedge clk) begin
    history <= payload[63:6];
  end

  // block kind
  logic header_valid;
  logic is_data;
  logic is_control;
  logic is_idle;
  logic is_marker;
  logic is_errored;

  assign header_valid = header[1] ^ header[0];
  assign is_data = header == DATA_HEADER;
  assign is_control = header == CONTROL_HEADER;
  assign is_idle = is_control && descrambled[7:0] == IDLE_CODE;
  assign is_marker = is_control && descrambled[7:0] == MARKER_CODE && descrambled[15:8] == LANE_NUMBER && descrambled[63:16] == '0;
  assign is_errored = is_control && !is_idle && !is_marker;

  // block lock
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [4:0] bad_count;
  logic [4:0] bad_count_next;

  assign bad_count_next = bad_count + {4'd0, !header_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count <= '0;
      window_count <= '0;
      bad_count <= '0;
    end else if (!locked) begin
      window_count <= '0;
      bad_count <= '0;
      if (!header_valid) begin
        good_count <= '0;
      end else if (good_count == 6'd63) begin
        locked <= 1'b1;
        good_count <= '0;
      end else begin
        good_count <= good_count + 6'd1;
      end
    end else if (bad_count_next == 5'd16) begin
      locked <= 1'b0;
    end else begin
      window_count <= window_count + 6'd1;
      if (window_count == 6'd63) begin
        bad_count <= '0;
      end else begin
        bad_count <= bad_count_next;
      end
    end
  end

  // The block outputs are not registered again, because the buffer entries
  // capture them on the same clock.
  assign block_valid = locked && (is_data || is_marker);
  assign block_data = descrambled;
  assign block_marker = is_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errored <= 1'b0;
    end else begin
      errored <= locked && is_errored;
    end
  end

endmodule
