module csf_lo_hunter #(
  parameter int TRIBUTARIES = 80,
  parameter int FIRST       = 0,
  parameter int STRIDE      = 1,
  parameter int WAIT_BITS   = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TRIBUTARIES-1:0] hunting,

  input  logic                   d_enable,
  input  logic [15:0]            d_live,
  input  logic [15:0]            d_used,
  input  logic [111:0]           d_trib,
  input  logic [15:0]            d_data_in,
  input  logic [223:0]           d_position_in,
  input  logic [127:0]           d_bytes,
  input  logic [3:0]             d_group,

  output logic                   found,
  output logic [6:0]             found_trib,
  output logic [13:0]            found_position,
  output logic [6:0]             found_slot,
  input  logic                   taken
);

  localparam logic [14:0] LO_BYTES = 15'd15296;
  localparam logic [1:0] CLASS_F6 = 2'd1;
  localparam logic [1:0] CLASS_28 = 2'd2;

  // One tributary of every STRIDE, starting at FIRST, is hunted at a time,
  // for at most 2^WAIT_BITS cycles. A found FAS is held until it is taken.
  localparam int LAST = FIRST + STRIDE * ((TRIBUTARIES - 1 - FIRST) / STRIDE);

  logic                 active;
  logic [6:0]           target;
  logic [6:0]           pointer;
  logic [WAIT_BITS-1:0] waited;
  logic [1:0]           settle;
  logic                 hit;
  logic                 pointer_hunting;
  logic                 target_hunting;

  assign pointer_hunting = pointer < 7'(TRIBUTARIES) && hunting[pointer];
  assign target_hunting = target < 7'(TRIBUTARIES) && hunting[target];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pointer <= 7'(FIRST);
      target <= 7'(FIRST);
      waited <= '0;
      settle <= 2'd0;
    end else if (!active) begin
      if (!found) begin
        pointer <= (pointer == 7'(LAST)) ? 7'(FIRST) : pointer + 7'(STRIDE);
      end
      if (!found && pointer_hunting) begin
        active <= 1'b1;
        target <= pointer;
        waited <= '0;
        settle <= 2'd3;
      end
    end else begin
      waited <= waited + 1'b1;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (hit || &waited || !target_hunting) begin
        active <= 1'b0;
      end
    end
  end

  // stage D: data bytes of the target and their classes
  logic [15:0] mask;
  logic [31:0] classes;
  logic [13:0] first;

  always_comb begin
    first = '0;
    for (int lane = 15; lane >= 0; lane--) begin
      mask[lane] = d_enable && active && d_live[lane] && d_used[lane] && d_data_in[lane]
                   && d_trib[7*lane +: 7] == target;
      if (d_bytes[8*lane +: 8] == 8'hF6) begin
        classes[2*lane +: 2] = CLASS_F6;
      end else if (d_bytes[8*lane +: 8] == 8'h28) begin
        classes[2*lane +: 2] = CLASS_28;
      end else begin
        classes[2*lane +: 2] = 2'd0;
      end
      if (mask[lane]) begin
        first = d_position_in[14*lane +: 14];
      end
    end
  end

  logic        e_valid;
  logic [15:0] e_mask;
  logic [31:0] e_classes;
  logic [13:0] e_first;
  logic [3:0]  e_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_enable && active && settle == 2'd0;
    end
  end

  // data of the stage, meaningful only while it is valid
  always_ff @(posedge clk) begin
    e_mask <= mask;
    e_classes <= classes;
    e_first <= first;
    e_group <= d_group;
  end

  // stage E: packed in order of arrival
  logic [3:0]  index [16];
  logic [31:0] packed_classes;
  logic [4:0]  packed_count;

  always_comb begin
    packed_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      index[lane] = packed_count[3:0];
      packed_count = packed_count + 5'(e_mask[lane]);
    end
    packed_classes = '0;
    for (int place = 0; place < 16; place++) begin
      for (int lane = 0; lane < 16; lane++) begin
        packed_classes[2*place +: 2] |= {2{e_mask[lane] && index[lane] == 4'(place)}} & e_classes[2*lane +: 2];
      end
    end
  end

  logic        h_valid;
  logic [31:0] h_classes;
  logic [4:0]  h_count;
  logic [15:0] h_mask;
  logic [63:0] h_index;
  logic [13:0] h_first;
  logic [3:0]  h_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= e_valid && active;
    end
  end

  always_ff @(posedge clk) begin
    h_classes <= packed_classes;
    h_count <= packed_count;
    h_mask <= e_mask;
    for (int lane = 0; lane < 16; lane++) begin
      h_index[4*lane +: 4] <= index[lane];
    end
    h_first <= e_first;
    h_group <= e_group;
  end

  // stage H: FAS search over the last five bytes and the new ones
  logic [9:0]  history;
  logic [41:0] window;
  logic [15:0] match;
  logic        match_any;
  logic [3:0]  match_place;

  assign window = {h_classes, history};

  always_comb begin
    for (int place = 0; place < 16; place++) begin
      match[place] = 5'(place) < h_count && window[2*place +: 12] == {CLASS_28, CLASS_28, CLASS_28, CLASS_F6, CLASS_F6, CLASS_F6};
    end
    match_any = 1'b0;
    match_place = 4'd0;
    for (int place = 15; place >= 0; place--) begin
      if (match[place]) begin
        match_any = 1'b1;
        match_place = 4'(place);
      end
    end
  end

  assign hit = h_valid && match_any;

  logic [9:0] history_next;

  always_comb begin
    history_next = '0;
    for (int count = 0; count <= 16; count++) begin
      history_next |= {10{h_count == 5'(count)}} & window[2*count +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (!active || settle != 2'd0) begin
      history <= '0;
    end else if (h_valid) begin
      history <= history_next;
    end
  end

  // position of the sixth FAS byte, and its slot
  logic [3:0]  end_lane;
  logic [14:0] end_sum;
  logic [14:0] end_less;
  logic [3:0]  end_group;

  always_comb begin
    end_lane = 4'd0;
    for (int lane = 0; lane < 16; lane++) begin
      end_lane |= {4{h_mask[lane] && h_index[4*lane +: 4] == match_place}} & 4'(lane);
    end
    end_sum = {1'b0, h_first} + 15'(match_place);
    end_less = end_sum - LO_BYTES;
    end_group = h_group;
    if (end_lane[3]) begin
      end_group = (h_group == 4'd9) ? 4'd0 : h_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      found_trib <= 7'd0;
      found_position <= 14'd0;
      found_slot <= 7'd0;
    end else if (hit && active) begin
      found <= 1'b1;
      found_trib <= target;
      found_position <= (end_sum >= LO_BYTES) ? end_less[13:0] : end_sum[13:0];
      found_slot <= {end_group, end_lane[2:0]};
    end else if (taken) begin
      found <= 1'b0;
    end
  end

endmodule
