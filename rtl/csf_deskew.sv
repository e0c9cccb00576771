module csf_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_locked,
  input  logic [255:0] read_data,
  input  logic [3:0]   read_marker,
  input  logic [19:0]  read_level,
  output logic [3:0]   read_enable,
  input  logic         take,
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic         aligned,
  output logic         deskew_error
);

  // Alignment starts at 6 entries, not more: the write side sees reads about
  // three entries late, and the lane ahead by four blocks must stay below 16.
  localparam logic [4:0] START_LEVEL = 5'd6;

  // buffer heads
  logic [3:0] held;
  logic [3:0] deep;
  logic [3:0] crowded;
  logic [3:0] brimming;
  logic [3:0] full;
  logic [3:0] marker_head;
  logic [3:0] data_head;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held[lane] = read_level[5*lane +: 5] != 5'd0;
      deep[lane] = read_level[5*lane +: 5] >= START_LEVEL;
      crowded[lane] = read_level[5*lane +: 5] >= 5'd10;
      brimming[lane] = read_level[5*lane +: 5] >= 5'd14;
      full[lane] = read_level[5*lane + 4];
    end
  end

  assign marker_head = held & read_marker;
  assign data_head = held & ~read_marker;

  logic all_locked;
  logic all_marker;
  logic all_data;
  logic mixed;
  logic give_up;

  assign all_locked = &lane_locked;
  assign all_marker = &marker_head;
  assign all_data = &data_head;
  assign mixed = |marker_head && |data_head;

  // A lane that waits at its marker gives it up when it fills past the skew
  // range, so that a late lane cannot make the others overflow.
  assign give_up = |(marker_head & (all_marker ? brimming : crowded));

  // A full buffer may have lost a block behind a marker it still holds, so
  // every buffer is emptied once before the deskew looks for markers again.
  logic [3:0] flushing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= '0;
    end else if (|full) begin
      flushing <= '1;
    end else begin
      flushing <= flushing & held;
    end
  end

  // read decision
  logic half;
  logic start;
  logic drop;
  logic error_found;
  logic read_group;
  logic give_high;

  assign give_high = aligned && take && half;

  always_comb begin
    read_enable = '0;
    start = 1'b0;
    drop = 1'b0;
    error_found = 1'b0;
    read_group = 1'b0;
    if (!aligned) begin
      if (!all_locked || |flushing) begin
        read_enable = held;
      end else if (all_marker && &deep) begin
        read_enable = '1;
        start = 1'b1;
      end else if (give_up) begin
        read_enable = held;
      end else begin
        read_enable = data_head;
      end
    end else begin
      if (!all_locked || |full) begin
        drop = 1'b1;
      end else if (all_marker) begin
        read_enable = '1;
      end else if (mixed) begin
        drop = 1'b1;
        error_found = 1'b1;
      end else if (take && !half) begin
        if (all_data) begin
          read_enable = '1;
          read_group = 1'b1;
        end else begin
          // short of data: the empty buffers report underflow
          read_enable = ~marker_head;
          drop = 1'b1;
        end
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      half <= 1'b0;
      word_valid <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      if (start) begin
        aligned <= 1'b1;
      end else if (drop) begin
        aligned <= 1'b0;
      end
      if (read_group) begin
        half <= 1'b1;
      end else if (give_high || drop) begin
        half <= 1'b0;
      end
      word_valid <= read_group || give_high;
      deskew_error <= error_found;
    end
  end

  // gearbox
  logic [127:0] high_word;
  logic         low_select;
  logic         high_select;

  assign low_select = rst_n && read_group;
  assign high_select = rst_n && give_high;

  always_ff @(posedge clk) begin
    if (read_group) begin
      high_word <= read_data[255:128];
    end
  end

  always_ff @(posedge clk) begin
    word_data <= ({128{low_select}} & read_data[127:0]) | ({128{high_select}} & high_word);
  end

endmodule
