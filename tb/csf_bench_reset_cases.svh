  // The ring and core resets alone in traffic, each followed by accesses at
  // its end: a read of u_port0 started in each of the first four ring cycles
  // after ring_rst_n rises, and a register write in the first ring cycle
  // after a core reset.
  localparam int RING_RESET_DELAY = 4;

  task automatic run_reset_ends();
    int result;
    bit [63:0] value;
    build_traffic(MULTIFRAME - 4, 1);
    ring_period = config_ring_period;
    power_up();
    for (int p = 0; p < PORTS; p++) map_tributary(p, main_index[p]);
    map_tributary(0, 2);
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);

    // Ring resets with the output checked throughout. The top synchronizes
    // ring_rst_n and pipes it to the nodes, so a header sent in the first
    // RING_RESET_DELAY - 1 cycles meets u_port0 still in reset and is lost.
    ring_period = RING_PERIOD;
    ring_timeout_cycles = 40;
    @(posedge ring_clk);
    for (int cycle = 1; cycle <= RING_RESET_DELAY; cycle++) begin
      ring_rst_n = 0;
      repeat (4) @(posedge ring_clk);
      #(RING_PERIOD - 0.2);
      ring_rst_n = 1;
      if (cycle > 1) begin
        repeat (cycle - 1) @(posedge ring_clk);
        #1.0;
      end
      ring_access(0, 0, 16'd79, '0, result, value);
      $display("read sent in ring cycle %0d after ring reset: %s", cycle, result_name(result));
      if (cycle < RING_RESET_DELAY && result != RING_TIMEOUT)
        bench_fail($sformatf("read sent in ring cycle %0d after ring reset answered %s, before the nodes left reset", cycle, result_name(result)));
      if (cycle == RING_RESET_DELAY && (result != RING_DONE || value != 64'h97))
        bench_fail($sformatf("read sent in ring cycle %0d after ring reset: %s, %h", cycle, result_name(result), value));
      answer_words.delete();
      capture_count = 0;
      repeat (40) @(posedge ring_clk);
    end
    ring_timeout_cycles = RING_TIMEOUT_CYCLES;
    ring_read(0, 16'd76, value);
    if (value != 64'h82) bench_fail($sformatf("slot 76 not kept through ring resets (%h)", value));

    // Core reset of eight cycles, ending just ahead of a ring edge: a slot
    // write in the first ring cycle is done, and the rest of the map is
    // cleared. A reset shorter than the top's reset pipeline would end at the
    // pin before the partitions' outputs stop, which the bench's checker
    // does not follow.
    @(posedge ring_clk);
    #(RING_PERIOD - 0.2 - 8.5 * core_period);
    core_rst_n = 0;
    #(8.5 * core_period);
    core_rst_n = 1;
    ring_access(0, 1, 16'd79, 64'h97, result, value);
    $display("slot write in the first ring cycle after core reset: %s", result_name(result));
    if (result != RING_DONE) bench_fail($sformatf("slot write in the first ring cycle after core reset: %s", result_name(result)));
    checkers[0].map_tributary(sources[0].owner_of[main_index[0]]);
    ring_read(0, 16'd79, value);
    if (value != 64'h97) bench_fail($sformatf("slot 79 reads %h after its write", value));
    ring_read(0, 16'd76, value);
    if (value != 0) bench_fail($sformatf("slot 76 reads %h after core reset", value));

    ring_period = config_ring_period;
    @(posedge ring_clk);
  endtask

  // Lane resets over short core resets, in traffic. In each trial every port
  // puts one lane in reset at cycle 0, core_rst_n falls at cycle 50 for four
  // or five core cycles, and the lane is released one or two cycles after
  // core_rst_n rises, or 200 cycles after. core_rst_n is common to the ports,
  // so a trial gives the eight ports the eight pairs of lane and release, and
  // the trials turn the pairs over the ports, alternate the length of the
  // core reset, and move the resets against the lane clocks by a quarter of a
  // block every second trial. A trial starts OVERLAP_LEAD ahead of a marker,
  // so that a lane released late locks about 80 blocks before it.
  localparam int OVERLAP_CORE_START = 50;
  localparam int OVERLAP_LATE = 200;
  localparam real OVERLAP_LEAD = 600.0;
  // Bounds, from the pins. The receiver leaves reset at the second lane_clk
  // edge after the release and locks after 64 blocks, and two synchronizer
  // stages take the lock to the core side. The deskew pops the next common
  // marker once every buffer holds 6 entries behind it, with four blocks of
  // skew and four idles at most among them. The frame tracker then meets the
  // first FAS within a frame and is in frame at the second, a frame later.
  localparam int LOCK_BLOCKS = 2 + 64 + 2;
  localparam int DESKEW_BLOCKS = 6 + 4 + 4 + 2;
  localparam int FRAME_MARGIN_CYCLES = 40;

  int overlap_trials;

  // the marker with the given number after the first, at the earliest or the
  // latest lane of the port
  function automatic real marker_time(int port, int marker, bit latest);
    real at;
    real lane_at;
    at = lanes[port].due(0, lanes[port].marker_row + marker * AM_PERIOD);
    for (int l = 1; l < LANE_COUNT; l++) begin
      lane_at = lanes[port].due(l, lanes[port].marker_row + marker * AM_PERIOD);
      if (latest ? lane_at > at : lane_at < at) at = lane_at;
    end
    return at;
  endfunction

  task automatic run_reset_overlap();
    int lane_of [PORTS];
    bit late_of [PORTS];
    int marker_of [PORTS];
    real release_at [PORTS];
    real lock_bound [PORTS];
    real deskew_bound [PORTS];
    real frame_bound [PORTS];
    real deskewed_by [PORTS];
    real framed_by [PORTS];
    bit [2:0] missed [PORTS];
    bit [9:0] last_state [PORTS];
    int normal_count [PORTS];
    int core_cycles;
    int early_cycles;
    int missed_count;
    real phase;
    real start;
    real limit;
    real read_at;
    real first_deskew;
    real last_deskew;
    real last_frame;
    bit all_framed;
    bit all_normal;
    bit [63:0] value;
    string text;
    build_traffic(MULTIFRAME - 4, 1);
    ring_period = config_ring_period;
    power_up();
    // a trial takes a marker period, and the first waits for the second marker
    if (!$test$plusargs("limit_us")) time_limit = (overlap_trials + 2) * AM_PERIOD * LANE_PERIOD / 1000.0;
    for (int p = 0; p < PORTS; p++) map_tributary(p, main_index[p]);
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);
    missed_count = 0;

    for (int trial = 0; trial < overlap_trials; trial++) begin
      core_cycles = 4 + trial % 2;
      early_cycles = 1 + (trial / 2) % 2;
      phase = LANE_PERIOD * ((trial / 2) % 4) / 4.0;
      for (int p = 0; p < PORTS; p++) begin
        lane_of[p] = (p + trial) % LANE_COUNT;
        late_of[p] = ((p + trial) / LANE_COUNT) % 2;
      end

      // the first marker of port 0 far enough ahead, and the same one of the
      // others, which run within some blocks of it
      marker_of[0] = 0;
      while (marker_time(0, marker_of[0], 0) < $realtime + OVERLAP_LEAD + 2.0 * LANE_PERIOD) marker_of[0]++;
      start = marker_time(0, marker_of[0], 0);
      for (int p = 1; p < PORTS; p++) begin
        marker_of[p] = marker_of[0];
        if (marker_time(p, marker_of[p], 0) - start > AM_PERIOD * LANE_PERIOD / 2.0) marker_of[p]--;
        if (start - marker_time(p, marker_of[p], 0) > AM_PERIOD * LANE_PERIOD / 2.0) marker_of[p]++;
        if (marker_time(p, marker_of[p], 0) < start) start = marker_time(p, marker_of[p], 0);
      end
      start -= OVERLAP_LEAD;
      if (start < $realtime) begin
        bench_fail($sformatf("trial %0d: markers of the ports too far apart", trial));
        return;
      end

      #(start + phase - $realtime);
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) lane_rst_n[p][lane_of[p]] = 0;
      repeat (OVERLAP_CORE_START) @(negedge core_clk);
      core_rst_n = 0;
      repeat (core_cycles) @(negedge core_clk);
      core_rst_n = 1;
      repeat (early_cycles) @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (late_of[p]) continue;
        lane_rst_n[p][lane_of[p]] = 1;
        release_at[p] = $realtime;
      end
      repeat (OVERLAP_LATE - early_cycles) @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (!late_of[p]) continue;
        lane_rst_n[p][lane_of[p]] = 1;
        release_at[p] = $realtime;
      end

      limit = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        lock_bound[p] = release_at[p] + LOCK_BLOCKS * LANE_PERIOD;
        deskew_bound[p] = marker_time(p, marker_of[p], 1) + DESKEW_BLOCKS * LANE_PERIOD;
        frame_bound[p] = deskew_bound[p] + (2 * layout.frame_cycles + FRAME_MARGIN_CYCLES) * core_period;
        if (lock_bound[p] > marker_time(p, marker_of[p], 0))
          bench_fail($sformatf("trial %0d: port %0d locks after the marker it waits for", trial, p));
        if (frame_bound[p] > limit) limit = frame_bound[p];
        deskewed_by[p] = -1.0;
        framed_by[p] = -1.0;
        missed[p] = '0;
      end

      // The state of every port is polled until all are in frame. A read
      // that starts after a bound and finds its bit clear misses the bound;
      // a bit found set was set by the end of the read.
      all_framed = 0;
      while (!all_framed && $realtime < limit + 1000.0) begin
        all_framed = 1;
        for (int p = 0; p < PORTS; p++) begin
          if (framed_by[p] >= 0.0) continue;
          read_at = $realtime;
          ring_read(hop_of(p), 16'h0101, value);
          last_state[p] = value[9:0];
          if (value[4] && deskewed_by[p] < 0.0) deskewed_by[p] = $realtime;
          if (value[5:0] == 6'h3F) framed_by[p] = $realtime;
          if (value[3:0] != 4'hF && read_at > lock_bound[p]) missed[p][0] = 1;
          if (!value[4] && read_at > deskew_bound[p]) missed[p][1] = 1;
          if (!value[5] && read_at > frame_bound[p]) missed[p][2] = 1;
          if (framed_by[p] < 0.0) all_framed = 0;
        end
      end

      first_deskew = 1.0e9;
      last_deskew = 0.0;
      last_frame = 0.0;
      for (int p = 0; p < PORTS; p++) begin
        ring_read(hop_of(p), 16'h0100, value);
        if (missed[p] != 0 || value[7:4] != 0 || (value[12:0] & ~(13'h0200 | (13'h1 << lane_of[p]))) != 0) begin
          missed_count++;
          text = "";
          if (missed[p][0]) text = {text, ", not locked 68 blocks after the release"};
          if (missed[p][1]) text = {text, ", not deskewed 16 blocks after the marker"};
          if (missed[p][2]) text = {text, ", not in frame two frames after that"};
          bench_fail($sformatf("trial %0d, core reset of %0d cycles: port %0d lane %0d released %0d cycles after it: state %h, alarms %h%s",
                               trial, core_cycles, p, lane_of[p], late_of[p] ? OVERLAP_LATE : early_cycles, last_state[p], value[12:0], text));
        end
        if (deskewed_by[p] >= 0.0) begin
          if (deskewed_by[p] - marker_time(p, marker_of[p], 1) < first_deskew) first_deskew = deskewed_by[p] - marker_time(p, marker_of[p], 1);
          if (deskewed_by[p] - marker_time(p, marker_of[p], 1) > last_deskew) last_deskew = deskewed_by[p] - marker_time(p, marker_of[p], 1);
        end
        if (framed_by[p] >= 0.0 && framed_by[p] - marker_time(p, marker_of[p], 1) > last_frame)
          last_frame = framed_by[p] - marker_time(p, marker_of[p], 1);
      end
      text = $sformatf("trial %0d: core reset of %0d cycles, lanes released %0d and %0d cycles after it, %0.2f ns on",
                       trial, core_cycles, early_cycles, OVERLAP_LATE, phase);
      if (all_framed)
        $display("%s: deskew seen %0.0f to %0.0f ns after the marker, every port in frame by %0.0f ns", text, first_deskew, last_deskew, last_frame);
      else
        $display("%s: not every port in frame", text);

      // the output follows the input again
      for (int p = 0; p < PORTS; p++) normal_count[p] = checkers[p].frames_normal;
      all_normal = 0;
      for (int waited = 0; waited < 3 * layout.frame_cycles && !all_normal; waited++) begin
        @(posedge core_clk);
        all_normal = 1;
        for (int p = 0; p < PORTS; p++) if (checkers[p].frames_normal == normal_count[p] && framed_by[p] >= 0.0) all_normal = 0;
      end
      if (!all_normal) bench_fail($sformatf("trial %0d: a port in frame sends no frame that matches the input", trial));
    end
    $display("reset_overlap: %0d of %0d ports in %0d trials missed a bound or raised an alarm beyond a lane reset's",
             missed_count, PORTS * overlap_trials, overlap_trials);
  endtask
