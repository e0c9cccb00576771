`timescale 1ns/1fs

module naknek_csf_tb;

  import csf_bench_pkg::*;

  localparam int PORTS = 8;
  localparam int LANE_COUNT = 4;
  localparam int ROW_WORDS = 239;
  localparam int MULTIFRAME = 80;
  localparam int AM_PERIOD = 4096;
  localparam int TRIBUTARIES = 80;
  localparam real WATCHDOG_US = 60.0;
  // the ring runs at 1 GHz while a run only sets up and reads registers
  localparam real CONFIG_RING_PERIOD = 1.0;

  string test_name;
  string case_name;
  int sweep_steps;
  real sweep_step_ns;
  real config_ring_period;
  // Frames of traffic before the workload's first multiframe boundary, long
  // enough for the configuration over the ring to end ahead of it. Its 201
  // ring writes take about 59 us at 10 ns, so a ring at that period needs a
  // lead of at least 51 frames.
  int lead_frames;

`include "tb/csf_bench_harness.svh"

`include "tb/csf_bench_dut.svh"

  // Every port carries a main tributary on slots that end in slot 79, whose JC
  // comes in the last frame before the first boundary, so the design knows its
  // Cm from that boundary on. The side tributaries take half of the port's own
  // block of slots (variant 0 the lower half, 1 the upper), so the runs together
  // use every slot; their Cm stays unknown to the design. Variant 0 adds on
  // every port a tributary set for an action, which ends in slot 75 to 78, so
  // its JC is seen before the first boundary.
  int main_index [PORTS] = '{23, 25, 19, 34, 45, 5, 60, 71};
  int side_index [PORTS] = '{0, 12, 3, 30, 79, 50, 66, 1};
  int action_index [PORTS] = '{1, 33, 52, 47, 64, 28, 38, 70};
  int action_mode [PORTS] = '{MODE_NOS, MODE_AIS, MODE_LCK, MODE_OCI, MODE_LCK, MODE_AIS, MODE_NOS, MODE_LCK};
  real main_cm [PORTS] = '{15000.5, 15100.0, 14528.0, 14650.6, 15200.0, 14900.25, 15000.0, 14528.3};
  // low rates too, so that the Cm bits at 4096 and 8192 are clear in some
  real action_cm [PORTS] = '{0.0, 14578.0, 10000.0, 14678.0, 14728.0, 3000.25, 14828.0, 14878.0};
  // In variant 0 the main tributaries of ports 1, 3 and 5 are wide, on 48, 31
  // and 32 slots, and these ports run three frames ahead of the others in the
  // multiframe, so that an LO FAS found after their first boundary is checked
  // at its next places before the run ends. Of their tributaries only the
  // main one has its JC seen before that boundary.
  int wide_first [PORTS] = '{-1, 31, -1, 48, -1, 0, -1, -1};
  int wide_last [PORTS] = '{-1, 77, -1, 77, -1, 30, -1, -1};
  real wide_cm [PORTS] = '{0.0, 15100.0, 0.0, 14952.0, 0.0, 14900.0, 0.0, 0.0};
  // the LO FAS missing first after the one found: the second on port 1, the
  // first on port 5, none on port 3
  int wide_missing [PORTS] = '{0, 4, 0, -1, 0, 3, 0, 0};
  localparam int WIDE_STAT = 5;
  // bytes of a wide tributary between the first boundary and its LO FAS,
  // enough for a hunter to start on it
  localparam int LO_LEAD = 1500;

  function automatic void build_traffic(int first_omfi, int variant);
    int slots[$];
    int shift;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) begin
      // in variant 0 the ports with wide tributaries start three frames later
      // in the multiframe, in variant 1 port 7 a frame earlier
      shift = (variant == 0 && wide_first[p] >= 0) ? 3 : ((variant == 1 && p == 7) ? -1 : 0);
      sources[p] = new(layout, first_omfi + shift + p * MULTIFRAME * 3);
      if (p == 0) begin
        slots = '{79};
        made = tributary(sources[p], 23, slots, main_cm[0], 2000, 200);
        slots = '{28, 78};
        made = tributary(sources[p], 0, slots, 14528.0 * (1.0 + 20.0e-6), 100, 3);
        slots = '{39, 40, 75};
        made = tributary(sources[p], 1, slots, 15000.5, 2000, 200);
        slots = '{76};
        made = tributary(sources[p], 2, slots, 14528.0 * (1.0 - 20.0e-6), 9000, 17);
        slots = '{77};
        made = tributary(sources[p], 3, slots, 15190.0, 4000, 40);
        slots.delete();
        slot_range(slots, 60, 74);
        made = tributary(sources[p], 4, slots, 15050.25, 7000, 90);
        slots.delete();
        slot_range(slots, 0, 7);
        made = tributary(sources[p], 5, slots, 14650.6, 300, 250);
      end
      else begin
        if (variant == 0 && wide_first[p] >= 0) begin
          slots.delete();
          slot_range(slots, wide_first[p], wide_last[p]);
          slots.push_back(79);
          made = tributary(sources[p], main_index[p], slots, wide_cm[p], 0, 0);
          made.stat = WIDE_STAT;
          place_lo_fas(made, first_omfi + shift);
          if (wide_missing[p] >= 0) begin
            made.broken_fas_from = wide_missing[p];
            made.broken_fas_until = wide_missing[p] + 1;
          end
        end
        else begin
          // port 4 puts its main tributary on two slots of byte lane 10
          if (p == 4) slots = '{34, 74, 79};
          else slots = '{10 * p + 6, 10 * p + 7, 79};
          made = tributary(sources[p], main_index[p], slots, main_cm[p], 1000 * p, 7 * p);
        end
        slots.delete();
        slot_range(slots, 10 * p - 2 + 4 * variant, 10 * p + 1 + 4 * variant);
        made = tributary(sources[p], side_index[p], slots, 14400.0 + 97.0 * p, 500, 11 * p);
        // port 6 gives its client action tributary slot 7, and slot 5 to another
        if (variant == 0) begin
          slots = '{(p == 6) ? 7 : 10 * p + 2, 78};
          made = tributary(sources[p], action_index[p], slots, action_cm[p], 3000 + 500 * p, 3 * p);
        end
        if (variant == 0 && p == 6) begin
          slots = '{5};
          made = tributary(sources[p], 6, slots, 14600.0, 1200, 9);
        end
        // a tributary of port 3 whose JC comes in the second frame of the
        // multiframe, where it announces a decrement
        if (p == 3) begin
          slots = '{1};
          made = tributary(sources[p], 14, slots, 14528.5, 800, 5);
        end
      end
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
    // port 0 lanes 0 to 3 skewed by 0, 4, 1 and 3 blocks
    lanes[0].lane_skew[0] = 0.0;
    lanes[0].lane_skew[1] = 4.0 * LANE_PERIOD;
    lanes[0].lane_skew[2] = 1.0 * LANE_PERIOD;
    lanes[0].lane_skew[3] = 3.0 * LANE_PERIOD;
    // Port 7 enters the stream 2,048 bytes before a FAS, and a FAS pattern in
    // the payload there gives a false candidate, so its frame is found a frame
    // after the other ports'. The FAS of its next boundary frame is missing,
    // which must not lose the frame.
    if (variant == 1) begin
      lanes[7].skip_bytes = layout.frame_bytes - 2048;
      sources[7].false_fas_at[sources[7].next_frame] = layout.frame_bytes - 1000;
      sources[7].fas_broken[sources[7].next_frame + 5] = 1;
    end
  endfunction

  // LO position and frame number at the first HO frame, for a tributary of
  // integral Cm, such that the LO FAS with MFAS 2 comes LO_LEAD bytes after the
  // first boundary
  function automatic void place_lo_fas(csf_tributary made, int first_omfi);
    longint data_words;
    int cm;
    int bytes;
    cm = int'(made.cm_mean);
    data_words = cm - longint'(first_omfi) * layout.passes * cm / layout.pm;
    bytes = made.width * int'(data_words) + LO_LEAD;
    made.position = (LO_FRAME_BYTES - bytes % LO_FRAME_BYTES) % LO_FRAME_BYTES;
    made.lo_frame = 2 - (made.position + bytes) / LO_FRAME_BYTES;
  endfunction

  // Sustained traffic on all ports with the throughput figure. Every port has
  // channels set for an action (on port 0 LCK, OCI, and the failure actions of
  // client-mapped tributaries whose input has no LO frame; on the other ports
  // LCK, OCI, or ODUk-AIS where the channel is only enabled), in all five SRAM
  // instances. The design has not tracked a whole multiframe before the first
  // boundary, so no update may land there: the action tributaries stay in
  // traffic and their phase words stay empty. The Cm in force of the main
  // tributaries is read before and after the boundary, and the alarms are
  // cleared once in frame and must stay clear.
  task automatic run_workload();
    build_traffic(MULTIFRAME - lead_frames, 0);
    sources[0].owner_of[0].client_type = 1;
    sources[0].owner_of[0].broken_fas_from = 0;
    sources[0].owner_of[1].client_type = 2;
    sources[0].owner_of[1].broken_fas_from = 0;
    sources[6].owner_of[action_index[6]].client_type = 2;
    sources[6].owner_of[action_index[6]].broken_fas_from = 0;
    ring_period = config_ring_period;
    power_up();
    if ($test$plusargs("port0_only")) begin
      run_port0_workload();
      return;
    end
    // Port 0's actions first, as they need the JC of slots 75 to 78, then the
    // wide tributaries, whose frames come three frames early, and then the
    // other actions, which need the JC of slot 78. The wide ones are
    // configured in the SRAM but not enabled. Slot 76 of port 2 names
    // tributary 100, at or above TRIBUTARIES, so the port must take it as
    // unused.
    set_action(0, 2, MODE_LCK);
    set_action(0, 3, MODE_OCI);
    set_action(0, 0, MODE_LOCAL_FAULT);
    set_action(0, action_index[0], action_mode[0]);
    // A JC is taken for a tributary once its highest slot is mapped, so slot
    // 79 of every wide tributary goes ahead of the rest. Until the rest are
    // mapped they carry the input as the tributary would in traffic.
    for (int p = 0; p < PORTS; p++) begin
      if (wide_first[p] < 0) continue;
      ring_write(hop_of(p), 16'd79, {56'h0, 1'b1, 7'(main_index[p])});
      checkers[p].map_tributary(sources[p].owner_of[main_index[p]]);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (wide_first[p] < 0) continue;
      map_tributary(p, main_index[p]);
      set_channel(p, main_index[p], 0, 0, 0);
    end
    ring_write(hop_of(2), 16'd76, 64'h80 | 64'd100);
    for (int p = 1; p < PORTS; p++) set_action(p, action_index[p], action_mode[p]);
    for (int p = 0; p < PORTS; p++) if (wide_first[p] < 0) map_tributary(p, main_index[p]);
    for (int p = 1; p < PORTS; p++) map_tributary(p, side_index[p]);
    map_tributary(3, 14);
    map_tributary(6, 6);
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);
    for (int p = 0; p < PORTS; p++) ring_write(hop_of(p), 16'h0100, 64'h1FFF);

    // A configuration that outlasts the lead has passed the place waited for
    // below, whose OMFI comes again only a multiframe later, and every check
    // after it would be made at the wrong time.
    if (checkers[2].multiframes > 0 || (checkers[2].frame_omfi == MULTIFRAME - 1 && checkers[2].word >= 3 * ROW_WORDS + 8)) begin
      bench_fail($sformatf("configuration ended at word %0d of port 2's frame with OMFI %0d, past the place ahead of the first boundary: a lead of %0d frames is too short",
                           checkers[2].word, checkers[2].frame_omfi, lead_frames));
      return;
    end

    // the JC of slot 79 is decoded in rows 0 to 2; the Cm in force waits for the boundary
    wait_frame_place(2, MULTIFRAME - 1, 3 * ROW_WORDS + 8, (lead_frames > 7) ? lead_frames - 1 : 6);
    // Two reads of the Cm in force must end before the boundary, which a ring
    // at the signed-off 10 ns doesn't allow: the power run (lead_frames over
    // 7, ring_ns 10) leaves them to the bench's own workload run.
    if (lead_frames <= 7) begin
      check_tributary(2, main_index[2], MODE_TRAFFIC);
      check_tributary(6, main_index[6], MODE_TRAFFIC);
    end
    while (checkers[0].multiframes < 1) wait_frames(1);
    wait_frames(1);
    expect_mode(0, 2, MODE_TRAFFIC);
    expect_mode(0, 3, MODE_TRAFFIC);
    expect_mode(0, 0, MODE_TRAFFIC);
    for (int p = 0; p < PORTS; p++) expect_mode(p, action_index[p], MODE_TRAFFIC);
    for (int p = 0; p < PORTS; p++) check_alarms(p, 13'h1FFF, 13'h0);
    check_port_state(0, 10'h03F, 10'h03F);
    check_port_state(7, 10'h03F, 10'h03F);
    print_figure();

    // registers, with the lanes stopped
    checking = 0;
    lanes_running = 0;
    for (int p = 0; p < PORTS; p++) check_tributary(p, main_index[p], MODE_TRAFFIC);
    check_no_update(0, 2);
    check_no_update(0, 0);
    for (int p = 0; p < PORTS; p++) check_no_update(p, action_index[p]);
    // The LO FAS of port 1's wide tributary was found after the boundary and
    // met at its next place; one miss at the place after does not lose it.
    // Port 3's is met at every place. Port 5's missed the place after the
    // found one, so it is hunted again. All hunt only with their Cm known.
    // Port 5 is back in frame about 5.8 us after port 0's boundary, and the
    // reads in traffic at a 10 ns ring end only some 0.8 us ahead of that.
    // Port 1's tributary 25 shares its LO hunter with action tributary 33 and
    // is taken first at any lead, since the hunter's phase at the boundary
    // repeats every four frames of lead.
    for (int p = 0; p < PORTS; p++) begin
      if (wide_first[p] >= 0 && checkers[p].cm_force[main_index[p]] == 0)
        bench_fail($sformatf("port %0d: no Cm in force for its wide tributary after the boundary", p));
    end
    check_lo_frame(1, main_index[1], 1);
    check_lo_frame(3, main_index[3], 1);
    check_lo_frame(5, main_index[5], 0);
  endtask

  // Port 0's part of the workload alone, for csf_port's power at the
  // signed-off ring period. Its twelve ring writes end within 4 us, inside
  // the default lead of seven frames, so the run ends near 11 us. A read at
  // 10 ns takes about 300 ns and no longer fits after row 3, so the Cm in
  // force ahead of the boundary is read from row 2 of the last frame. The
  // reads after the boundary are made in traffic, with the checker running.
  task automatic run_port0_workload();
    set_action(0, 2, MODE_LCK);
    set_action(0, 3, MODE_OCI);
    set_action(0, 0, MODE_LOCAL_FAULT);
    set_action(0, action_index[0], action_mode[0]);
    map_tributary(0, main_index[0]);
    wait_normal(0, 0, 1, 6);
    strict(0, 0, 1);
    ring_write(hop_of(0), 16'h0100, 64'h1FFF);

    wait_frame_place(0, MULTIFRAME - 1, 2 * ROW_WORDS + 8, (lead_frames > 7) ? lead_frames - 1 : 6);
    check_tributary(0, main_index[0], MODE_TRAFFIC);
    for (int waited = 0; waited < 2 * layout.frame_cycles && checkers[0].multiframes < 1; waited++)
      @(posedge core_clk);
    if (checkers[0].multiframes < 1) bench_fail("port 0: no multiframe boundary after OMFI 79");

    check_tributary(0, main_index[0], MODE_TRAFFIC);
    check_no_update(0, 2);
    check_no_update(0, 0);
    check_no_update(0, action_index[0]);
    check_alarms(0, 13'h1FFF, 13'h0);
    check_port_state(0, 10'h03F, 10'h03F);
    expect_mode(0, 2, MODE_TRAFFIC);
    expect_mode(0, 3, MODE_TRAFFIC);
    expect_mode(0, 0, MODE_TRAFFIC);
    expect_mode(0, action_index[0], MODE_TRAFFIC);
    print_figure();
  endtask

  task automatic set_action(int port, int index, int mode);
    map_tributary(port, index);
    set_channel(port, index, 1, mode == MODE_LCK, mode == MODE_OCI);
  endtask

  // an action channel before its first update: traffic in force, and nothing
  // in the update fields of its phase word
  task automatic check_no_update(int port, int index);
    bit [63:0] value;
    int channel;
    channel = 8 * index + port;
    check_tributary(port, index, MODE_TRAFFIC);
    ring_read(4, 16'h0400 + 16'(channel), value);
    if (value[35:0] != 0)
      bench_fail($sformatf("phase word of channel %0d (port %0d tributary %0d) reads %h before a whole multiframe was tracked",
                           channel, port, index, value));
  endtask

  // tributary register: LO in frame, and when it is, the STAT of the input
  task automatic check_lo_frame(int port, int index, bit in_frame);
    bit [63:0] value;
    ring_read(hop_of(port), 16'h0200 + 16'(index), value);
    if (value[17] != in_frame || (in_frame && int'(value[16:14]) != sources[port].owner_of[index].stat))
      bench_fail($sformatf("port %0d tributary %0d: LO frame %0d, STAT %0d, expected LO frame %0d", port, index,
                           value[17], value[16:14], in_frame));
  endtask

  // Each domain's reset alone in traffic, each followed by an access in its
  // first cycle: ring reset, one lane of most ports, then the core. Ports 4
  // and 7 (-1) meet lane faults instead of the lane reset.
  int lane_to_reset [PORTS] = '{3, 0, 2, 1, -1, 3, 1, -1};

  task automatic run_resets();
    int lost_before [PORTS];
    int lost_count [PORTS];
    int result;
    bit [63:0] value;
    build_traffic(MULTIFRAME - 4, 1);
    ring_period = config_ring_period;
    power_up();
    // main tributaries last, so that a write that also lands in another slot
    // gives it a tributary whose ODUk-AIS is seen while the frame is lost
    for (int p = 1; p < PORTS; p++) map_tributary(p, side_index[p]);
    map_tributary(3, 14);
    for (int p = 0; p < PORTS; p++) map_tributary(p, main_index[p]);
    set_channel(0, 23, 0, 0, 0);
    ring_period = RING_PERIOD;
    @(posedge ring_clk);

    // ring reset: the write in flight is lost, core state and traffic stay;
    // the reset ends just ahead of a rising ring_clk edge, which sends the
    // first word of the next request
    fork
      ring_access(3, 1, 16'd10, 64'h8A, result, value);
      begin
        repeat (8) @(posedge ring_clk);
        ring_rst_n = 0;
        repeat (4) @(posedge ring_clk);
        #(RING_PERIOD - 0.2);
        ring_rst_n = 1;
        ring_abort = 1;
      end
    join
    ring_abort = 0;
    $display("write cut by ring reset: %s", result_name(result));
    answer_words.delete();
    capture_count = 0;
    // a whole round trip to hop 0 takes about 25 ring cycles
    ring_timeout_cycles = 40;
    ring_access(0, 0, 16'd79, '0, result, value);
    ring_timeout_cycles = RING_TIMEOUT_CYCLES;
    $display("read in the first ring cycle after ring reset: %s", result_name(result));
    if (result == RING_ERROR) bench_fail("read after ring reset answered error");
    if (result == RING_DONE && value != 64'h97) bench_fail($sformatf("slot map read after ring reset gave %h", value));
    ring_period = config_ring_period;
    @(posedge ring_clk);
    ring_read(0, 16'd79, value);
    if (value != 64'h97) bench_fail($sformatf("slot map not kept through ring reset (%h)", value));
    ring_read(3, 16'd10, value);
    if (value != 0 && value != 64'h8A) bench_fail($sformatf("slot written by the cut transaction reads %h", value));
    if (value != 0) ring_write(3, 16'd10, 64'h0);
    ring_read(4, 16'(8 * 23), value);
    if (value[33:0] != sources[0].owner_of[23].state_word(0, 0, 0)) bench_fail($sformatf("state word not kept through ring reset (%h)", value));
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);

    // One lane in reset on each port but 4 and 7, all four lane numbers among
    // the ports: the HO overhead from the flywheel and ODUk-AIS on every
    // tributary. The design holds the Cm in force of the first whole
    // multiframe, so the reset comes after that boundary. Meanwhile lane 2 of
    // port 4 runs ahead of the others until its buffer overflows, and a frame
    // later lane 0 sends invalid sync headers; port 7 gets a marker on lane 1
    // alone.
    while (checkers[0].multiframes < 1) wait_frames(1);
    check_port_state(7, 10'h020, 10'h020);
    ring_write(hop_of(4), 16'h0100, 64'h1FFF);
    ring_write(hop_of(7), 16'h0100, 64'h1FFF);
    for (int p = 0; p < PORTS; p++) begin
      checkers[p].allow_lost = 1;
      checkers[p].allow_mixed = 1;
      lost_before[p] = checkers[p].frames_lost;
      if (lane_to_reset[p] >= 0) lane_rst_n[p][lane_to_reset[p]] = 0;
    end
    lanes[4].lane_skew[2] -= 24.0 * LANE_PERIOD;
    lanes[7].inject_marker[1] = 1;
    wait_frames(1);
    // long enough for 16 invalid headers in one window of 64, however the windows fall
    bad_headers[4][0] = 40;
    wait_frames(1);
    @(posedge lane_clk[0][3]);
    #0.1;
    for (int p = 0; p < PORTS; p++) if (lane_to_reset[p] >= 0) lane_rst_n[p][lane_to_reset[p]] = 1;
    ring_access(0, 0, 16'h0101, '0, result, value);
    if (result != RING_DONE) bench_fail($sformatf("state read after lane reset: %s", result_name(result)));
    for (int p = 0; p < PORTS; p++) begin
      if (lane_to_reset[p] < 0) continue;
      if (p != 0) ring_read(hop_of(p), 16'h0101, value);
      if (value[5]) bench_fail($sformatf("port %0d still in frame after a lane reset", p));
      if (checkers[p].frames_lost - lost_before[p] < 1) bench_fail($sformatf("port %0d: no lost-frame signal while lane %0d was in reset", p, lane_to_reset[p]));
      foreach (sources[p].tributaries[i]) begin
        int t;
        t = sources[p].tributaries[i].index;
        if (checkers[p].known[t] && !checkers[p].lost_mode_seen[t][MODE_AIS])
          bench_fail($sformatf("port %0d: tributary %0d not seen with ODUk-AIS while the frame was lost", p, t));
      end
    end
    check_alarms(0, 13'h0200, 13'h0200);
    // port 4: lane 0 lock lost, lane 2 overflow, HO frame lost; port 7:
    // deskew error and HO frame lost
    check_alarms(4, 13'h0241, 13'h0241);
    check_alarms(7, 13'h0300, 13'h0300);
    if (checkers[4].frames_lost == lost_before[4]) bench_fail("port 4: no lost-frame signal after the overflow");
    if (checkers[7].frames_lost == lost_before[7]) bench_fail("port 7: no lost-frame signal after the deskew error");

    // every port whose lane left reset realigns on the next common marker
    for (int p = 0; p < PORTS; p++) begin
      if (lane_to_reset[p] >= 0) wait_deskewed(p, lane_to_reset[p]);
    end

    // core reset, then accesses in the first ring cycle after it and after the
    // SRAM clear; every port sends the lost-frame signal until the deskew meets
    // the next marker
    ring_period = RING_PERIOD;
    @(negedge ring_clk);
    core_rst_n = 0;
    repeat (30) @(posedge core_clk);
    @(negedge ring_clk);
    #(RING_PERIOD / 2.0 - 0.2);
    core_rst_n = 1;
    ring_access(4, 0, 16'(8 * 23 + 0), '0, result, value);
    $display("state word read in the first ring cycle after core reset: %s", result_name(result));
    if (result == RING_TIMEOUT) bench_fail("state word read after core reset timed out");
    if (result == RING_DONE && value != 0) bench_fail($sformatf("state word read during the SRAM clear gave %h", value));
    wait_clear_done();
    ring_access(4, 0, 16'(8 * 23 + 0), '0, result, value);
    if (result != RING_DONE || value[33:0] != 0) bench_fail($sformatf("state word after the SRAM clear: %s, %h", result_name(result), value));
    // the next marker is near, so the frame may be found again soon after one
    // whole frame of the lost-frame signal
    for (int p = 0; p < PORTS; p++) lost_count[p] = checkers[p].frames_lost;
    for (int waited = 0; waited < 3 * layout.frame_cycles; waited++) begin
      bit all_seen;
      all_seen = 1;
      for (int p = 0; p < PORTS; p++) if (checkers[p].frames_lost == lost_count[p]) all_seen = 0;
      if (all_seen) break;
      @(posedge core_clk);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (checkers[p].frames_lost - lost_count[p] < 1) bench_fail($sformatf("port %0d: no lost-frame signal after core reset", p));
    end
  endtask

  // poll the port's state register until the deskew is aligned, for up to a
  // marker period and a little more
  task automatic wait_deskewed(int port, int lane);
    bit [63:0] value;
    real limit;
    limit = $realtime + (AM_PERIOD + 200) * LANE_PERIOD;
    while ($realtime < limit) begin
      ring_read(hop_of(port), 16'h0101, value);
      if (value[4]) return;
    end
    bench_fail($sformatf("port %0d: deskew not aligned a marker period after lane %0d left reset", port, lane));
  endtask

  // Scan mode takes every clock root to scan_clk, held low here, so the
  // output cadence stops until the mode is left. The mode changes while
  // core_clk and ring_clk are low, and the lanes are stopped.
  task automatic check_scan_mode();
    bit [1:0] seen;
    @(negedge ring_clk);
    @(negedge core_clk);
    #0.1;
    scan_mode = 1;
    seen = '0;
    repeat (12) begin
      @(posedge core_clk);
      seen[tx_valid[0] === 1'b1 ? 1 : 0] = 1'b1;
    end
    if (seen[0] && seen[1]) bench_fail("tx_valid moved in scan mode");
    @(negedge ring_clk);
    @(negedge core_clk);
    #0.1;
    scan_mode = 0;
    seen = '0;
    repeat (12) begin
      @(posedge core_clk);
      seen[tx_valid[0] === 1'b1 ? 1 : 0] = 1'b1;
    end
    if (!(seen[0] && seen[1])) bench_fail("tx_valid stands still after scan mode");
  endtask

  // Five short core resets, each asserted one cycle later after the end of
  // the one before, so that together they meet every phase of the output
  // cadence. After each, every port starts with the first word of a frame and
  // keeps the schedule of four words and one idle cycle.
  localparam int RESTART_GAP = 40;

  task automatic check_reset_starts();
    for (int phase = 0; phase < 5; phase++) begin
      @(negedge core_clk);
      core_rst_n = 0;
      repeat (6) @(negedge core_clk);
      core_rst_n = 1;
      watch_output_start(RESTART_GAP + phase);
    end
    repeat (10) @(posedge ring_clk);
  endtask

  task automatic watch_output_start(int cycles);
    int first [PORTS];
    int step;
    for (int p = 0; p < PORTS; p++) first[p] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++) begin
        if (first[p] < 0) begin
          if (tx_valid[p] !== 1'b1) continue;
          first[p] = cycle;
          if (tx_frame[p] !== 1'b1) bench_fail($sformatf("port %0d: first word after core reset without tx_frame", p));
          continue;
        end
        step = cycle - first[p];
        if (tx_valid[p] !== 1'(step % 5 != 4) || tx_frame[p] !== 1'b0)
          bench_fail($sformatf("port %0d: tx_valid %b, tx_frame %b in cycle %0d after the first word after core reset",
                               p, tx_valid[p], tx_frame[p], step));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (first[p] < 0) bench_fail($sformatf("port %0d: no word within %0d cycles of core reset", p, cycles));
    end
  endtask

  localparam int RING_RESET_STEPS = 12;

  // Scan mode first. Then, with the lanes stopped, a core reset of eight
  // cycles at each ring cycle of a ring write: the write is either done and
  // answered done, or not done and answered error, and never hangs. Then ring
  // resets across a read, and the register map of every node.
  task automatic run_ring_core();
    int result;
    int done_count;
    int error_count;
    int lost_count;
    bit [63:0] value;
    bit [63:0] written;
    lanes_running = 0;
    wait_for_clear = 0;
    power_up();
    check_scan_mode();
    check_reset_starts();
    done_count = 0;
    error_count = 0;
    for (int step = 0; step < sweep_steps; step++) begin
      written = 64'h80 | 64'(step);
      fork
        ring_access(0, 1, 16'(step), written, result, value);
        begin
          while (ring_in_frame !== 1'b1) @(posedge ring_clk);
          #(step * sweep_step_ns);
          core_rst_n = 0;
          repeat (8) @(posedge core_clk);
          core_rst_n = 1;
        end
      join
      if (result == RING_TIMEOUT) bench_fail($sformatf("ring write hung when core reset came %0.1f ns after its header", step * sweep_step_ns));
      if (result == RING_DONE) done_count++;
      if (result == RING_ERROR) begin
        error_count++;
        ring_read(0, 16'(step), value);
        if (value != 0)
          bench_fail($sformatf("write answered error but done (%h), core reset %0.1f ns after its header", value, step * sweep_step_ns));
      end
    end
    $display("ring writes cut by core reset: %0d done, %0d error", done_count, error_count);
    if (error_count == 0) bench_fail("no core reset met a waiting ring request");
    if (done_count == 0) bench_fail("no ring write completed ahead of the core reset");

    // Ring resets at each ring cycle of a tributary read of port 0, some of
    // them while its core side serves the read: a read that is cut is lost,
    // and the next request must be served. The wait for an answer covers a
    // whole round trip.
    ring_period = config_ring_period;
    ring_timeout_cycles = 60;
    lost_count = 0;
    for (int step = 0; step < RING_RESET_STEPS; step++) begin
      fork
        ring_access(0, 0, 16'h0200 + 16'(step), '0, result, value);
        begin
          while (ring_in_frame !== 1'b1) @(posedge ring_clk);
          repeat (step) @(posedge ring_clk);
          #(config_ring_period / 4.0);
          ring_rst_n = 0;
          repeat (2) @(posedge ring_clk);
          #(config_ring_period / 4.0);
          ring_rst_n = 1;
        end
      join
      answer_words.delete();
      capture_count = 0;
      if (result != RING_DONE) lost_count++;
      ring_read(0, 16'h0200 + 16'(step), value);
    end
    ring_timeout_cycles = RING_TIMEOUT_CYCLES;
    if (lost_count == 0) bench_fail("no ring reset cut a tributary read");

    ring_period = config_ring_period;
    @(posedge ring_clk);
    core_rst_n = 0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1;
    repeat (10) @(posedge ring_clk);
    wait_clear_done();
    check_register_map();
  endtask

  // Slot map words at addresses 0, 48 and 79, which between them set every
  // address bit, written with a value of their own in every port and read
  // back. Then every slot address on one port, slot s on port s mod 8, all
  // written before any is read, so that a word that answers for another
  // address shows. Then the tributary registers, an unlisted address, a write
  // to a read-only register, and at the top a state and a phase word in every
  // SRAM instance.
  localparam int MAP_PROBES = 3;
  int map_probe [MAP_PROBES] = '{0, 48, 79};

  task automatic check_register_map();
    int result;
    int channel;
    bit [63:0] value;
    bit [63:0] word;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < MAP_PROBES; i++) ring_write(hop_of(p), 16'(map_probe[i]), 64'(8'h80 | 8'(16 * p + 5 * i + 1)));
      for (int i = 0; i < MAP_PROBES; i++) begin
        ring_read(hop_of(p), 16'(map_probe[i]), value);
        if (value != 64'(8'h80 | 8'(16 * p + 5 * i + 1)))
          bench_fail($sformatf("port %0d: slot %0d reads %h after its write", p, map_probe[i], value));
      end
      ring_read(hop_of(p), 16'd1, value);
      if (value != 0) bench_fail($sformatf("port %0d: slot 1 reads %h, never written", p, value));
    end
    for (int slot = 0; slot < SLOTS; slot++) ring_write(hop_of(slot % PORTS), 16'(slot), 64'(8'h80 | 8'(slot)));
    for (int slot = 0; slot < SLOTS; slot++) begin
      ring_read(hop_of(slot % PORTS), 16'(slot), value);
      if (value != 64'(8'h80 | 8'(slot)))
        bench_fail($sformatf("port %0d: slot %0d reads %h after its write", slot % PORTS, slot, value));
    end
    ring_read(hop_of(5), 16'h0200 + 16'(TRIBUTARIES - 1), value);
    if (value[20:18] != 0 || value[17]) bench_fail($sformatf("port 5: tributary %0d reads %h with the lanes stopped", TRIBUTARIES - 1, value));
    ring_access(hop_of(2), 0, 16'h0200 + 16'(TRIBUTARIES), '0, result, value);
    if (result != RING_ERROR) bench_fail($sformatf("port 2: read of tributary %0d answered %s", TRIBUTARIES, result_name(result)));
    ring_access(hop_of(6), 1, 16'h0101, 64'h3F, result, value);
    if (result != RING_ERROR) bench_fail($sformatf("port 6: write to the state register answered %s", result_name(result)));
    ring_access(hop_of(3), 0, 16'd80, '0, result, value);
    if (result != RING_ERROR) bench_fail($sformatf("port 3: read of slot 80 answered %s", result_name(result)));
    for (int bank = 0; bank < 5; bank++) begin
      channel = 157 * bank + 3;
      word = {30'h2AAA_AAAA, 34'(64'h2_5A5A_5A5A ^ 64'(channel))} & ~64'h1;
      ring_write(4, 16'(channel), word);
      ring_read(4, 16'(channel), value);
      if (value[33:0] != word[33:0]) bench_fail($sformatf("state word %0d reads %h after writing %h", channel, value, word));
      ring_read(4, 16'h0400 + 16'(channel), value);
      if (value != 0) bench_fail($sformatf("phase word %0d reads %h, never written", channel, value));
    end
    ring_access(4, 0, 16'h0C00, '0, result, value);
    if (result != RING_ERROR) bench_fail($sformatf("top: read of address 0C00 answered %s", result_name(result)));
  endtask

  // port 0 from a case of the reference model
  bit [83:0] case_ring [0:1023];
  bit [127:0] case_expected [0:16383];
  bit [31:0] case_meta [0:1];
  int case_words;
  int case_compared;
  int case_mismatches;
  bit case_comparing;

  task automatic run_model();
    string folder;
    int ring_count;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8192; i++) case_lanes[i] = '1;
    for (int i = 0; i < 1024; i++) case_ring[i] = '1;
    case_meta[0] = '1;
    case_meta[1] = '1;
    $readmemh({folder, "lanes.mem"}, case_lanes);
    $readmemh({folder, "ring.mem"}, case_ring);
    $readmemh({folder, "expected.mem"}, case_expected);
    $readmemh({folder, "meta.mem"}, case_meta);
    case_rows = 0;
    while (case_rows < 8192 && case_lanes[case_rows] != '1) case_rows++;
    ring_count = 0;
    while (ring_count < 1024 && case_ring[ring_count] != '1) ring_count++;
    case_words = int'(case_meta[1]);
    if (case_rows == 0 || case_meta[1] == '1 || case_words > 16384) begin
      bench_fail($sformatf("case %s cannot be read", case_name));
      return;
    end
    $display("case %s: %0d block periods, %0d ring writes, %0d words from MFAS %02x", case_name, case_rows, ring_count, case_words, case_meta[0][7:0]);
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
    power_up();
    // the lanes idle until the first block, so their clocks stand still meanwhile
    lanes_running = 0;
    ring_period = config_ring_period;
    for (int i = 0; i < ring_count; i++) ring_write(int'(case_ring[i][83:80]), case_ring[i][79:64], case_ring[i][63:0]);
    for (int l = 0; l < LANE_COUNT; l++) begin
      case_row[l] = 0;
      case_skew[l] = LANE_PERIOD * ((l * 3) % 5);
    end
    lanes_running = 1;
    case_start = $realtime;
    case_active = 1;
    case_compared = 0;
    case_mismatches = 0;
    case_comparing = 0;
    for (int waited = 0; waited < int'((case_rows + 10) * LANE_PERIOD / core_period) && case_compared < case_words; waited++)
      @(posedge core_clk);
    if (case_compared < case_words)
      bench_fail($sformatf("case %s: %0d of %0d expected words seen", case_name, case_compared, case_words));
    else
      $display("case %s: %0d words compared, %0d differ", case_name, case_compared, case_mismatches);
  endtask

  always @(posedge core_clk) begin
    if (case_active && core_rst_n && tx_valid[0] === 1'b1 && case_compared < case_words) begin
      if (!case_comparing && tx_frame[0] === 1'b1 && tx_data[0][55:48] == case_meta[0][7:0]) case_comparing = 1;
      if (case_comparing) begin
        if (case_compared == 0 && tx_frame[0] !== 1'b1) bench_fail("case start word not marked by tx_frame");
        if (tx_data[0] !== case_expected[case_compared]) begin
          case_mismatches++;
          if (case_mismatches <= 10)
            bench_fail($sformatf("case %s word %0d (frame word %0d): got %h, expected %h", case_name, case_compared,
                                 case_compared % (4 * ROW_WORDS), tx_data[0], case_expected[case_compared]));
        end
        case_compared++;
      end
    end
  end

  // checker self-test: the checker of port 3 is given a wrong expected byte
  // (an unused slot in row 2) in two frames, which it must report
  task automatic run_wrong_expectation();
    build_traffic(MULTIFRAME - 3, 0);
    power_up();
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);
    repeat (2) begin
      while (!checkers[3].frame_open || checkers[3].word > 100) @(posedge core_clk);
      checkers[3].input_bytes[8000] ^= 8'h01;
      wait_frames(1);
    end
  endtask

`include "tb/csf_bench_short_multiframes.svh"
`include "tb/csf_bench_lo_frames.svh"
`include "tb/csf_bench_lane_faults.svh"
`include "tb/csf_bench_short_updates.svh"
`include "tb/csf_bench_tributary_state.svh"
`include "tb/csf_bench_slot_actions.svh"
`include "tb/csf_bench_reset_cases.svh"
`include "tb/csf_bench_slot_order.svh"
`include "tb/csf_bench_mutant_cases.svh"

  initial begin
    harness_start();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "slots";
    if (!$value$plusargs("sweep_steps=%d", sweep_steps)) sweep_steps = 12;
    if (!$value$plusargs("sweep_step_ns=%f", sweep_step_ns)) sweep_step_ns = RING_PERIOD;
    if (!$value$plusargs("ring_ns=%f", config_ring_period)) config_ring_period = CONFIG_RING_PERIOD;
    if (!$value$plusargs("lead_frames=%d", lead_frames)) lead_frames = 7;
    if (!$value$plusargs("trials=%d", overlap_trials)) overlap_trials = 8;
    $display("test %s, core period %0.4f ns", test_name, core_period);
    case (test_name)
      "workload": run_workload();
      "wrong_expectation": run_wrong_expectation();
      "resets": run_resets();
      "ring_core": run_ring_core();
      "model": run_model();
      "short_multiframes": run_short_multiframes();
      "lo_frames": run_lo_frames();
      "lane_faults": run_lane_faults();
      "short_updates": run_short_updates();
      "tributary_state": run_tributary_state();
      "slot_actions": run_slot_actions();
      "client_psi": run_client_psi();
      "reset_ends": run_reset_ends();
      "reset_overlap": run_reset_overlap();
      "slot_order": run_slot_order();
      "slot_resync": run_slot_resync();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
