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

  localparam int DEPTH = 16;

  logic [4:0] write_count;
  logic [4:0] write_gray;
  logic       overflow_toggle;
  logic [4:0] read_count;
  logic [4:0] read_gray;
  logic       read_clearing;
  logic       clear_echo;

  // crossings
  logic [4:0] read_gray_synced;
  logic       clear_synced;
  logic [4:0] write_gray_synced;
  logic       overflow_toggle_synced;
  logic       clear_echo_synced;

  csf_sync #(.WIDTH(5)) u_read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  csf_sync #(.WIDTH(1)) u_clear_sync (
    .clk (write_clk),
    .d   (read_clearing),
    .q   (clear_synced)
  );

  csf_sync #(.WIDTH(5)) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  csf_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (read_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_synced)
  );

  csf_sync #(.WIDTH(1)) u_echo_sync (
    .clk (read_clk),
    .d   (clear_echo),
    .q   (clear_echo_synced)
  );

  // write pointer
  logic [4:0] read_count_synced;
  logic [4:0] write_used;
  logic [4:0] write_count_step;
  logic       full;
  logic       write_accept;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_count_synced[index] = ^(read_gray_synced >> index);
    end
  end

  assign write_used = write_count - read_count_synced;
  assign full = write_used >= 5'd16;
  assign write_accept = write_rst_n && write_enable && !full;
  assign write_count_step = write_count + 5'd1;

  // clear, lowest set bit first
  logic [4:0] write_gray_cleared;
  logic [4:0] write_count_cleared;

  always_comb begin
    write_gray_cleared[0] = 1'b0;
    for (int index = 1; index < 5; index++) begin
      write_gray_cleared[index] = write_gray[index] && (write_gray & ((5'd1 << index) - 5'd1)) != '0;
    end
    for (int index = 0; index < 5; index++) begin
      write_count_cleared[index] = ^(write_gray_cleared >> index);
    end
  end

  // A lane reset alone holds the write pointer, so the read side drains the
  // entries it holds and then sees the buffer empty. The pointer is cleared only
  // while the read side asks for it and goes on following it, which it does
  // until this echo of its request has come back and gone again.
  always_ff @(posedge write_clk) begin
    clear_echo <= clear_synced;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      if (clear_synced) begin
        write_count <= write_count_cleared;
        write_gray <= write_gray_cleared;
        overflow_toggle <= 1'b0;
      end
    end else begin
      if (write_accept) begin
        write_count <= write_count_step;
        write_gray <= write_count_step ^ {1'b0, write_count_step[4:1]};
      end
      if (write_enable && full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // entries, one clock gate each
  logic [DEPTH-1:0][64:0] entry_word;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [64:0] entry;

    assign entry_write = write_accept && write_count[3:0] == 4'(index);

    csf_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {write_marker, write_data};
    end

    assign entry_word[index] = entry;
  end

  // read pointer
  logic [4:0]       write_count_synced;
  logic [4:0]       write_gray_seen;
  logic             write_step;
  logic [4:0]       read_count_step;
  logic [4:0]       level_up;
  logic [4:0]       level_down;
  logic [4:0]       level_stay;
  logic [4:0]       level_step;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] select_step;
  logic [DEPTH-1:0] marker_flags;
  logic             marker_stay;
  logic             marker_step;
  logic             advance;
  logic [4:0]       level;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      write_count_synced[index] = ^(write_gray_synced >> index);
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      marker_flags[index] = entry_word[index][64];
    end
  end

  // The level steps up on each write seen and down on each read, rather than
  // being the difference of the pointers, which keeps the Gray decode out of
  // its path. This is exact only while lane_clk is over twice as slow as
  // core_clk, so that the synchronized write pointer moves one step a cycle
  // at most.
  always_ff @(posedge read_clk) begin
    write_gray_seen <= write_gray_synced;
  end

  assign write_step = write_gray_synced != write_gray_seen;
  assign level_up = level + 5'd1;
  assign level_down = level - 5'd1;
  assign level_stay = write_step ? level_up : level;
  assign level_step = write_step ? level : level_down;

  assign advance = read_enable && level != '0;
  assign read_count_step = read_count + 5'd1;
  assign select_step = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign marker_stay = |(marker_flags & read_select);
  assign marker_step = |(marker_flags & select_step);

  // following the write pointer
  logic [4:0]       read_count_held;
  logic [4:0]       read_distance;
  logic [4:0]       follow_count_step;
  logic [4:0]       follow_gray_step;
  logic [4:0]       follow_gray_match;
  logic [4:0]       follow_gray;
  logic [4:0]       follow_count;
  logic [DEPTH-1:0] follow_select;
  logic             caught_up;
  logic             near;
  logic [3:0]       quiet;
  logic             following;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_count_held[index] = ^(read_gray >> index);
    end
  end

  assign read_distance = write_count_synced - read_count_held;
  assign caught_up = read_gray == write_gray_synced;
  assign near = read_distance < 5'd4;
  assign follow_count_step = read_count_held + 5'd1;
  assign follow_gray_step = follow_count_step ^ {1'b0, follow_count_step[4:1]};

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      follow_gray_match[index] = ((read_gray ^ write_gray_synced) & ((5'd1 << index) - 5'd1)) == '0
                                 ? write_gray_synced[index] : read_gray[index];
    end
  end

  // The pointer steps one count a cycle toward a level that the buffer can
  // hold, which drains it without reading. One found ahead of the write
  // pointer, after a clear or from an unknown start, takes the write pointer's
  // bits one an edge, lowest first.
  always_comb begin
    if (caught_up) begin
      follow_gray = read_gray;
    end else if (read_distance <= 5'd16) begin
      follow_gray = follow_gray_step;
    end else begin
      follow_gray = follow_gray_match;
    end
    for (int index = 0; index < 5; index++) begin
      follow_count[index] = ^(follow_gray >> index);
    end
    for (int index = 0; index < DEPTH; index++) begin
      follow_select[index] = follow_count[3:0] == 4'(index);
    end
  end

  // The read side asks for a clear from its reset on, and reads only once the
  // echo has come and gone and it has kept near the write pointer for 15
  // cycles, so no clear can land while it reads.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_clearing <= 1'b1;
      quiet <= '0;
      following <= 1'b1;
    end else begin
      read_clearing <= read_clearing && !clear_echo_synced;
      if (read_clearing || clear_echo_synced || !near) begin
        quiet <= '0;
      end else if (quiet != 4'd15) begin
        quiet <= quiet + 4'd1;
      end
      if (quiet == 4'd15 && caught_up) begin
        following <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || following) begin
      read_count <= follow_count;
      read_gray <= follow_gray;
      read_select <= follow_select;
      level <= '0;
      underflow <= 1'b0;
    end else begin
      if (advance) begin
        read_count <= read_count_step;
        read_gray <= read_count_step ^ {1'b0, read_count_step[4:1]};
        read_select <= select_step;
        level <= level_step;
      end else begin
        level <= level_stay;
      end
      underflow <= read_enable && level == '0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (advance) begin
      read_marker <= marker_step;
    end else begin
      read_marker <= marker_stay;
    end
  end

  // head word
  always_comb begin
    read_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_data = read_data | (entry_word[index][63:0] & {64{read_select[index]}});
    end
  end

  // overflow events
  logic overflow_toggle_seen;

  // An overflow shows as a level of 16 or more for one cycle, so the deskew
  // starts over at once instead of at the next marker.
  assign read_level = {level[4] | overflow, level[3:0]};

  always_ff @(posedge read_clk) begin
    overflow_toggle_seen <= overflow_toggle_synced;
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || following) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_synced ^ overflow_toggle_seen;
    end
  end

endmodule
