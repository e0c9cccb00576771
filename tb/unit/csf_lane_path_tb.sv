`timescale 1fs / 1fs

module csf_lane_path_tb;

  localparam int AM_PERIOD = 64;
  localparam longint MARKER_STRIPES = longint'(AM_PERIOD) - 1;
  localparam longint CORE_PERIOD = 977_100;
  localparam int LOCK_HEADERS = 64;
  localparam int QUIET_CYCLES = 20_000;
  localparam int ALIGN_TIMEOUT = 4_000;

  // lanes 0 and 2 at +100 ppm, lanes 1 and 3 at -100 ppm, in fs
  function automatic longint lane_period(input int lane);
    if (lane % 2 == 0) begin
      return 2_346_411;
    end
    return 2_346_881;
  endfunction

  // the lane four blocks behind starts 20 ps later still, for 9.4 ns of skew
  function automatic longint lane_phase(input int lane);
    return 100_000 + 5_000 * longint'(lane_skew(lane));
  endfunction

  // skew in blocks, two patterns
  int skew_pattern;
  int idle_run;

  function automatic int lane_skew(input int lane);
    if (skew_pattern == 0) begin
      case (lane)
        0: return 0;
        1: return 4;
        2: return 2;
        default: return 1;
      endcase
    end
    case (lane)
      0: return 4;
      1: return 1;
      2: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] stream_block(input int index);
    return {~index[31:0], index[31:0]};
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps: FAIL %s", $time / 1000, message);
  endtask

  // Gray pointer steps of each lane (write, read), and steps of more than one bit
  int gray_steps [4][2];
  int gray_faults = 0;
  string reset_step = "power-up";

  task automatic gray_fault(input int lane, input string pointer, input logic [4:0] from_value,
                            input logic [4:0] to_value);
    gray_faults++;
    if (gray_faults <= 10) begin
      fail($sformatf("%s: lane %0d %s moves from %05b to %05b in one edge", reset_step, lane, pointer, from_value, to_value));
    end
  endtask

  // core clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n;
  bit   core_reset_request = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    core_rst_n <= !core_reset_request;
  end

  // lanes
  logic [3:0]    lane_clk;
  logic [3:0]    lane_rst_n;
  logic [3:0]    lane_locked;
  logic [3:0]    lane_errored;
  logic [3:0]    lane_locked_synced;
  logic [255:0]  read_data;
  logic [3:0]    read_marker;
  logic [19:0]   read_level;
  logic [3:0]    read_enable;
  logic [3:0]    overflow;
  logic [3:0]    underflow;

  bit [3:0] lane_reset_request = 4'hF;
  int       bad_request [4] = '{0, 0, 0, 0};
  int       errored_request [4] = '{0, 0, 0, 0};
  int       wrong_marker_request [4] = '{0, 0, 0, 0};
  int       errored_count [4] = '{0, 0, 0, 0};
  int       lock_drop_count [4] = '{0, 0, 0, 0};
  int       relock_headers [4] = '{0, 0, 0, 0};
  int       relock_cycles [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        clock;
    logic        rst_n;
    logic [65:0] data;
    logic        block_valid;
    logic [63:0] block_data;
    logic        block_marker;

    initial begin
      clock = 1'b0;
      // the skew pattern is read from the plusargs at time zero
      #1;
      #(lane_phase(lane));
      forever begin
        #(lane_period(lane) / 2) clock = 1'b1;
        #(lane_period(lane) - lane_period(lane) / 2) clock = 1'b0;
      end
    end

    assign lane_clk[lane] = clock;
    assign lane_rst_n[lane] = rst_n;

    always @(posedge clock) begin
      rst_n <= !lane_reset_request[lane];
    end

    // sender: data at exactly the rate the take schedule reads, markers after the
    // same stripe on every lane, idles in between
    longint      credit = 0;
    int          data_index = 0;
    int          since_marker = 0;
    int          skew_left = -1;
    int          bad_sent = 0;
    int          errored_sent = 0;
    int          wrong_marker_sent = 0;
    int          valid_run = 0;
    int          idles_owed = 0;
    logic [57:0] scrambler = '0;

    logic locked_before = 1'b0;
    int   since_reset = 0;

    always @(posedge clock) begin
      logic [1:0]  header;
      logic [63:0] payload;
      logic [63:0] scrambled;

      // monitors, on the values before this edge
      if (lane_errored[lane] === 1'b1) begin
        errored_count[lane]++;
      end
      if (locked_before && lane_locked[lane] !== 1'b1) begin
        lock_drop_count[lane]++;
      end
      if (!locked_before && lane_locked[lane] === 1'b1) begin
        relock_headers[lane] = valid_run;
        relock_cycles[lane] = since_reset;
      end
      locked_before = lane_locked[lane] === 1'b1;
      if (rst_n === 1'b1) begin
        since_reset++;
      end else begin
        since_reset = 0;
      end

      if (skew_left < 0) begin
        skew_left = lane_skew(lane);
      end
      if (skew_left > 0) begin
        header = 2'b10;
        payload = 64'h1E;
        skew_left--;
      end else begin
        if (since_marker == AM_PERIOD - 1) begin
          header = 2'b10;
          payload = {48'd0, 8'(lane), 8'h4B};
          if (wrong_marker_sent < wrong_marker_request[lane]) begin
            payload[15:8] = 8'((lane + 1) % 4);
            wrong_marker_sent++;
          end
          since_marker = 0;
        end else if (credit >= 5 * CORE_PERIOD && idles_owed == 0) begin
          header = 2'b01;
          payload = stream_block(4 * data_index + lane);
          data_index++;
          since_marker++;
          credit -= 5 * CORE_PERIOD;
        end else begin
          header = 2'b10;
          payload = 64'h1E;
          if (idles_owed > 0) begin
            idles_owed--;
          end else begin
            idles_owed = idle_run - 1;
          end
          if (errored_sent < errored_request[lane]) begin
            payload = 64'h55;
            errored_sent++;
          end
        end
        credit += 2 * lane_period(lane);
      end
      if (bad_sent < bad_request[lane]) begin
        header = {2{bad_sent[0]}};
        bad_sent++;
        valid_run = 0;
      end else begin
        valid_run++;
      end
      for (int index = 0; index < 64; index++) begin
        scrambled[index] = payload[index] ^ scrambler[38] ^ scrambler[57];
        scrambler = {scrambler[56:0], scrambled[index]};
      end
      data <= {header, scrambled};
    end

    csf_lane_rx #(.LANE(lane)) u_lane_rx (
      .clk          (clock),
      .rst_n        (rst_n),
      .data         (data),
      .block_valid  (block_valid),
      .block_data   (block_data),
      .block_marker (block_marker),
      .locked       (lane_locked[lane]),
      .errored      (lane_errored[lane])
    );

    csf_elastic_buffer u_buffer (
      .write_clk    (clock),
      .write_rst_n  (rst_n),
      .write_enable (block_valid),
      .write_data   (block_data),
      .write_marker (block_marker),
      .test_enable  (1'b0),
      .read_clk     (core_clk),
      .read_rst_n   (core_rst_n),
      .read_enable  (read_enable[lane]),
      .read_data    (read_data[64*lane +: 64]),
      .read_marker  (read_marker[lane]),
      .read_level   (read_level[5*lane +: 5]),
      .overflow     (overflow[lane]),
      .underflow    (underflow[lane])
    );

    csf_sync #(.WIDTH(1)) u_locked_sync (
      .clk (core_clk),
      .d   (lane_locked[lane]),
      .q   (lane_locked_synced[lane])
    );

    // The pointers that cross are sampled ahead of each edge of their own
    // clock, so two samples in a row differ by what one edge changed.
    logic [4:0] write_gray_before;
    logic [4:0] read_gray_before;
    bit         write_gray_known = 1'b0;
    bit         read_gray_known = 1'b0;

    always @(posedge clock) begin
      if (write_gray_known && u_buffer.write_gray != write_gray_before) begin
        gray_steps[lane][0]++;
        if ($countones(u_buffer.write_gray ^ write_gray_before) > 1) begin
          gray_fault(lane, "write_gray", write_gray_before, u_buffer.write_gray);
        end
      end
      write_gray_before = u_buffer.write_gray;
      write_gray_known = !$isunknown(u_buffer.write_gray);
    end

    always @(posedge core_clk) begin
      if (read_gray_known && u_buffer.read_gray != read_gray_before) begin
        gray_steps[lane][1]++;
        if ($countones(u_buffer.read_gray ^ read_gray_before) > 1) begin
          gray_fault(lane, "read_gray", read_gray_before, u_buffer.read_gray);
        end
      end
      read_gray_before = u_buffer.read_gray;
      read_gray_known = !$isunknown(u_buffer.read_gray);
    end
  end

  // core side
  logic         take;
  logic [127:0] word_data;
  logic         word_valid;
  logic         aligned;
  logic         deskew_error;

  csf_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lane_locked  (lane_locked_synced),
    .read_data    (read_data),
    .read_marker  (read_marker),
    .read_level   (read_level),
    .read_enable  (read_enable),
    .take         (take),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .aligned      (aligned),
    .deskew_error (deskew_error)
  );

  // take schedule: 4 of 5 cycles, stopped, or every cycle
  typedef enum int {SCHEDULE, STOPPED, EVERY_CYCLE} take_mode_t;

  take_mode_t take_mode = SCHEDULE;
  int         cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    case (take_mode)
      SCHEDULE: take <= cycle % 5 != 4;
      STOPPED: take <= 1'b0;
      default: take <= 1'b1;
    endcase
  end

  // output checker
  bit      tolerate = 1'b0;
  bit      fresh = 1'b1;
  longint  next_index = 0;
  longint  word_count = 0;
  int      gap_count = 0;
  int      drop_count = 0;
  int      deskew_error_count = 0;
  int      overflow_count [4] = '{0, 0, 0, 0};
  int      underflow_count [4] = '{0, 0, 0, 0};
  bit      take_seen = 1'b0;
  bit      aligned_seen = 1'b0;

  always @(posedge core_clk) begin
    longint low_index;
    longint high_index;
    if (core_rst_n !== 1'b1) begin
      fresh = 1'b1;
    end else if (word_valid === 1'b1) begin
      if (!take_seen) begin
        fail("word without a take");
      end
      low_index = longint'(word_data[31:0]);
      high_index = longint'(word_data[95:64]);
      // blocks lost to invalid headers are only caught at the next marker
      if (!tolerate) begin
        if (word_data[63:0] !== stream_block(int'(low_index)) || word_data[127:64] !== stream_block(int'(high_index))) begin
          fail($sformatf("word %h is not two stream blocks", word_data));
        end else if (high_index != low_index + 1) begin
          fail($sformatf("blocks %0d and %0d out of lane order", low_index, high_index));
        end else if (fresh) begin
          if (low_index % 4 != 0 || (low_index / 4) % MARKER_STRIPES != 0) begin
            fail($sformatf("first word after alignment holds block %0d, not the stripe after a marker", low_index));
          end
        end else if (low_index != next_index) begin
          fail($sformatf("block %0d follows block %0d", low_index, next_index - 1));
        end
      end
      fresh = 1'b0;
      next_index = low_index + 2;
      word_count++;
    end else if (word_valid !== 1'b0 || word_data !== '0) begin
      fail($sformatf("word_data %h while word_valid is %b", word_data, word_valid));
    end
    if (take_seen && aligned_seen && word_valid !== 1'b1) begin
      gap_count++;
    end
    if (aligned_seen && aligned !== 1'b1) begin
      drop_count++;
    end
    if (aligned !== 1'b1) begin
      fresh = 1'b1;
    end
    if (deskew_error === 1'b1) begin
      deskew_error_count++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (overflow[lane] === 1'b1) begin
        overflow_count[lane]++;
      end
      if (underflow[lane] === 1'b1) begin
        underflow_count[lane]++;
      end
    end
    take_seen = take === 1'b1;
    aligned_seen = aligned === 1'b1;
  end

  // phase bookkeeping
  int mark_errored [4];
  int mark_lock_drop [4];
  int mark_overflow [4];
  int mark_underflow [4];
  int mark_deskew_error;
  int mark_gap;
  int mark_drop;
  longint mark_words;

  task automatic mark();
    for (int lane = 0; lane < 4; lane++) begin
      mark_errored[lane] = errored_count[lane];
      mark_lock_drop[lane] = lock_drop_count[lane];
      mark_overflow[lane] = overflow_count[lane];
      mark_underflow[lane] = underflow_count[lane];
    end
    mark_deskew_error = deskew_error_count;
    mark_gap = gap_count;
    mark_drop = drop_count;
    mark_words = word_count;
  endtask

  function automatic int overflows_since_mark();
    int total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += overflow_count[lane] - mark_overflow[lane];
    end
    return total;
  endfunction

  function automatic int underflows_since_mark();
    int total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      total += underflow_count[lane] - mark_underflow[lane];
    end
    return total;
  endfunction

  function automatic int errored_since_mark(input int lane);
    return errored_count[lane] - mark_errored[lane];
  endfunction

  task automatic wait_aligned(input string step);
    int waited = 0;
    while (aligned !== 1'b1 && waited < ALIGN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (aligned !== 1'b1) begin
      fail($sformatf("%s: no alignment within %0d cycles", step, ALIGN_TIMEOUT));
    end
  endtask

  // steady traffic: no event of any kind and no missing word
  task automatic quiet(input string step, input int cycles = QUIET_CYCLES);
    longint words;
    mark();
    repeat (cycles) @(posedge core_clk);
    words = word_count - mark_words;
    if (drop_count != mark_drop) fail($sformatf("%s: alignment dropped", step));
    if (gap_count != mark_gap) fail($sformatf("%s: %0d takes without a word", step, gap_count - mark_gap));
    if (deskew_error_count != mark_deskew_error) fail($sformatf("%s: deskew error", step));
    if (overflows_since_mark() != 0) fail($sformatf("%s: overflow", step));
    if (underflows_since_mark() != 0) fail($sformatf("%s: underflow", step));
    for (int lane = 0; lane < 4; lane++) begin
      if (errored_since_mark(lane) != 0) fail($sformatf("%s: lane %0d errored", step, lane));
      if (lock_drop_count[lane] != mark_lock_drop[lane]) fail($sformatf("%s: lane %0d lost lock", step, lane));
    end
    if (words < longint'(cycles) * 4 / 5 - 2) fail($sformatf("%s: %0d words in %0d cycles", step, words, cycles));
    $display("%s: %0d words in %0d cycles, levels %0d %0d %0d %0d", step, words, cycles,
             read_level[4:0], read_level[9:5], read_level[14:10], read_level[19:15]);
  endtask

  task automatic wait_lane_cycles(input int lane, input int count);
    repeat (count) @(posedge lane_clk[lane]);
  endtask

  function automatic string levels_text();
    return $sformatf("%0d %0d %0d %0d", read_level[4:0], read_level[9:5], read_level[14:10], read_level[19:15]);
  endfunction

  // A lane reset, a core reset of four or five cycles 50 cycles later, and the
  // lane released one or two cycles after the core reset or 200 cycles after
  // it. The lane locks again, the deskew aligns at a marker and the words go
  // on from the stripe after it, without a buffer alarm.
  localparam int OVERLAP_QUIET = 4_000;

  task automatic overlapped_resets(input int lane, input int core_cycles, input bit late, input int trial);
    string step;
    step = $sformatf("lane %0d reset over a %0d-cycle core reset, released as it ends", lane, core_cycles);
    if (late) step = $sformatf("lane %0d reset over a %0d-cycle core reset, released 200 cycles later", lane, core_cycles);
    reset_step = step;
    mark();
    repeat (1 + 3 * trial) @(posedge core_clk);
    lane_reset_request[lane] = 1'b1;
    repeat (50) @(posedge core_clk);
    core_reset_request = 1'b1;
    repeat (core_cycles) @(posedge core_clk);
    core_reset_request = 1'b0;
    repeat (late ? 200 : 1 + trial % 2) @(posedge core_clk);
    lane_reset_request[lane] = 1'b0;
    wait_aligned(step);
    if (relock_cycles[lane] != LOCK_HEADERS) fail($sformatf("%s: locked %0d cycles after reset", step, relock_cycles[lane]));
    if (overflows_since_mark() != 0 || underflows_since_mark() != 0)
      fail($sformatf("%s: %0d overflows, %0d underflows", step, overflows_since_mark(), underflows_since_mark()));
    if (deskew_error_count != mark_deskew_error) fail($sformatf("%s: deskew error", step));
    quiet($sformatf("after %s", step), OVERLAP_QUIET);
  endtask

  initial begin
    int plusarg_value;
    skew_pattern = 0;
    if ($value$plusargs("skew_pattern=%d", plusarg_value)) begin
      skew_pattern = plusarg_value;
    end
    idle_run = 1;
    if ($value$plusargs("idle_run=%d", plusarg_value)) begin
      idle_run = plusarg_value;
    end
    $display("skew pattern %0d: blocks %0d %0d %0d %0d, idles in runs of %0d", skew_pattern,
             lane_skew(0), lane_skew(1), lane_skew(2), lane_skew(3), idle_run);

    // power-up: every reset together
    repeat (40) @(posedge core_clk);
    lane_reset_request = 4'h0;
    core_reset_request = 1'b0;
    wait_aligned("bring-up");
    reset_step = "traffic";
    for (int lane = 0; lane < 4; lane++) begin
      if (relock_cycles[lane] != LOCK_HEADERS) begin
        fail($sformatf("lane %0d locked %0d cycles after reset", lane, relock_cycles[lane]));
      end
    end
    quiet("steady traffic");

    // errored control block in place of an idle
    mark();
    errored_request[1] = 1;
    repeat (400) @(posedge core_clk);
    if (errored_since_mark(1) != 1) fail($sformatf("errored block: lane 1 reported %0d", errored_since_mark(1)));
    if (drop_count != mark_drop || deskew_error_count != mark_deskew_error) fail("errored block: alignment disturbed");
    quiet("after errored block");

    // marker with another lane's number
    mark();
    wrong_marker_request[3] = 1;
    repeat (400) @(posedge core_clk);
    if (errored_since_mark(3) != 1) fail($sformatf("wrong marker: lane 3 reported %0d", errored_since_mark(3)));
    if (deskew_error_count - mark_deskew_error != 1) fail($sformatf("wrong marker: %0d deskew errors", deskew_error_count - mark_deskew_error));
    wait_aligned("wrong marker");
    quiet("after wrong marker");

    // 15 invalid headers keep lock; the lost blocks must make the deskew realign
    mark();
    tolerate = 1'b1;
    bad_request[2] = 15;
    repeat (400) @(posedge core_clk);
    if (lock_drop_count[2] != mark_lock_drop[2]) fail("15 invalid headers: lock lost");
    if (drop_count == mark_drop) fail("15 invalid headers: alignment kept");
    wait_aligned("15 invalid headers");
    tolerate = 1'b0;
    quiet("after 15 invalid headers");

    // 31 invalid headers lose lock, 64 valid ones lock again
    mark();
    tolerate = 1'b1;
    bad_request[2] = 15 + 31;
    repeat (400) @(posedge core_clk);
    if (lock_drop_count[2] - mark_lock_drop[2] != 1) fail("31 invalid headers: lock not lost once");
    if (relock_headers[2] != LOCK_HEADERS + 2) fail($sformatf("lane 2 locked again after %0d valid headers", relock_headers[2] - 2));
    if (drop_count == mark_drop) fail("31 invalid headers: alignment kept");
    wait_aligned("31 invalid headers");
    tolerate = 1'b0;
    quiet("after loss of lock");

    // overflow: the reader stops
    mark();
    take_mode = STOPPED;
    repeat (300) @(posedge core_clk);
    take_mode = SCHEDULE;
    if (overflows_since_mark() == 0) fail("stopped reader: no overflow");
    if (drop_count == mark_drop) fail("stopped reader: alignment kept");
    if (underflows_since_mark() != 0) fail("stopped reader: underflow");
    wait_aligned("overflow");
    quiet("after overflow");

    // underflow: the reader takes every cycle
    mark();
    take_mode = EVERY_CYCLE;
    repeat (400) @(posedge core_clk);
    take_mode = SCHEDULE;
    if (underflows_since_mark() == 0) fail("fast reader: no underflow");
    if (drop_count == mark_drop) fail("fast reader: alignment kept");
    if (overflows_since_mark() != 0) fail("fast reader: overflow");
    wait_aligned("underflow");
    quiet("after underflow");

    // lane reset alone in mid-traffic
    reset_step = "lane reset";
    mark();
    lane_reset_request[1] = 1'b1;
    wait_lane_cycles(1, 30);
    lane_reset_request[1] = 1'b0;
    wait_aligned("lane reset");
    if (relock_cycles[1] != LOCK_HEADERS) fail($sformatf("lane 1 locked %0d cycles after reset", relock_cycles[1]));
    if (lock_drop_count[1] - mark_lock_drop[1] != 1) fail("lane reset: lock not dropped");
    if (drop_count - mark_drop != 1) fail($sformatf("lane reset: alignment dropped %0d times", drop_count - mark_drop));
    if (overflows_since_mark() != 0 || underflows_since_mark() != 0) fail("lane reset: buffer alarm");
    if (deskew_error_count != mark_deskew_error) fail("lane reset: deskew error");
    quiet("after lane reset");

    // Core reset alone in mid-traffic, and a take in the first cycle after it.
    // The buffers hold several entries as it starts, so a read pointer that
    // jumps to the write pointer moves more than one bit.
    reset_step = "core reset";
    mark();
    @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      if (read_level[5*lane +: 5] < 5'd3) fail($sformatf("core reset: lane %0d holds %0d entries as it starts", lane, read_level[5*lane +: 5]));
    end
    $display("core reset starts with levels %s", levels_text());
    core_reset_request = 1'b1;
    repeat (8) @(posedge core_clk);
    core_reset_request = 1'b0;
    while (core_rst_n !== 1'b1) begin
      @(posedge core_clk);
      if (word_valid !== 1'b0 || aligned !== 1'b0) fail("core reset: output active in reset");
    end
    take_mode = EVERY_CYCLE;
    @(posedge core_clk);
    take_mode = SCHEDULE;
    @(posedge core_clk);
    if (word_valid !== 1'b0) fail("core reset: word in the first cycle after reset");
    wait_aligned("core reset");
    if (overflows_since_mark() != 0 || underflows_since_mark() != 0) fail("core reset: buffer alarm");
    if (deskew_error_count != mark_deskew_error) fail("core reset: deskew error");
    quiet("after core reset");

    // lane resets over short core resets on every lane, at phases that the
    // trial number moves
    for (int trial = 0; trial < 16; trial++) begin
      overlapped_resets(trial % 4, 4 + (trial / 4) % 2, trial >= 8, trial);
    end

    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: write_gray %0d steps, read_gray %0d steps", lane, gray_steps[lane][0], gray_steps[lane][1]);
      if (gray_steps[lane][0] == 0 || gray_steps[lane][1] == 0) fail($sformatf("lane %0d: a Gray pointer never moved", lane));
    end
    if (gray_faults != 0) fail($sformatf("%0d Gray pointer steps of more than one bit", gray_faults));

    if (errors == 0) begin
      $display("LANE PATH PASS: %0d words checked", word_count);
    end else begin
      $display("LANE PATH FAIL: %0d errors", errors);
      $fatal(1, "lane path failed");
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("LANE PATH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
