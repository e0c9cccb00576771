`timescale 1ns/1fs

module switchover_tb;

  import csf_bench_pkg::*;

  localparam int PORTS = 8;
  localparam int LANE_COUNT = 4;
  localparam int ROW_WORDS = csf_config_pkg::ROW_WORDS;
  localparam int MULTIFRAME = csf_config_pkg::MULTIFRAME;
  localparam int AM_PERIOD = csf_config_pkg::AM_PERIOD;
  localparam real WATCHDOG_US = 2000.0;

  // one tributary on slots 0 to 13 of every port; MULTIFRAME 16 gives those
  // slots their overhead, and 14 slots bring an LO frame every 7,600 cycles.
  // A multiframe of 2,320 cycles moves the engine's 640-cycle sweep by 400
  // cycles from one boundary to the next. With 1,920 cycles (ROW_WORDS 24) the
  // visits of a channel keep their place against the boundary, and a channel
  // whose visits all miss the time between its JC and the last 64 cycles
  // never enters an action.
  localparam int TRIBUTARY = 10;
  localparam int LAST_SLOT = 13;

  // nominal Cm at Pm = 352 for ODU0, ODU2 and ODU3: the full-size nominal Cm x 352 / 15,200
  localparam real NOMINAL_ODU0 = 336.4379;
  localparam real NOMINAL_ODU2 = 339.2771;
  localparam real NOMINAL_ODU3 = 351.7055;
  // +/-20 ppm moves a full-size Cm by about 0.29 words; the same offset in
  // words is applied here, which the shortened Pm cannot resolve otherwise
  localparam real PPM_WORDS = 0.29;

  string test_name;
  int round;
  int trials;
  int hold_multiframes;

`include "tb/csf_bench_harness.svh"

  naknek_csf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .p0_lane0_clk   (lane_clk[0][0]),
    .p0_lane0_rst_n (lane_rst_n[0][0]),
    .p0_lane0_data  (lane_data[0][0]),
    .p0_lane1_clk   (lane_clk[0][1]),
    .p0_lane1_rst_n (lane_rst_n[0][1]),
    .p0_lane1_data  (lane_data[0][1]),
    .p0_lane2_clk   (lane_clk[0][2]),
    .p0_lane2_rst_n (lane_rst_n[0][2]),
    .p0_lane2_data  (lane_data[0][2]),
    .p0_lane3_clk   (lane_clk[0][3]),
    .p0_lane3_rst_n (lane_rst_n[0][3]),
    .p0_lane3_data  (lane_data[0][3]),
    .p1_lane0_clk   (lane_clk[1][0]),
    .p1_lane0_rst_n (lane_rst_n[1][0]),
    .p1_lane0_data  (lane_data[1][0]),
    .p1_lane1_clk   (lane_clk[1][1]),
    .p1_lane1_rst_n (lane_rst_n[1][1]),
    .p1_lane1_data  (lane_data[1][1]),
    .p1_lane2_clk   (lane_clk[1][2]),
    .p1_lane2_rst_n (lane_rst_n[1][2]),
    .p1_lane2_data  (lane_data[1][2]),
    .p1_lane3_clk   (lane_clk[1][3]),
    .p1_lane3_rst_n (lane_rst_n[1][3]),
    .p1_lane3_data  (lane_data[1][3]),
    .p2_lane0_clk   (lane_clk[2][0]),
    .p2_lane0_rst_n (lane_rst_n[2][0]),
    .p2_lane0_data  (lane_data[2][0]),
    .p2_lane1_clk   (lane_clk[2][1]),
    .p2_lane1_rst_n (lane_rst_n[2][1]),
    .p2_lane1_data  (lane_data[2][1]),
    .p2_lane2_clk   (lane_clk[2][2]),
    .p2_lane2_rst_n (lane_rst_n[2][2]),
    .p2_lane2_data  (lane_data[2][2]),
    .p2_lane3_clk   (lane_clk[2][3]),
    .p2_lane3_rst_n (lane_rst_n[2][3]),
    .p2_lane3_data  (lane_data[2][3]),
    .p3_lane0_clk   (lane_clk[3][0]),
    .p3_lane0_rst_n (lane_rst_n[3][0]),
    .p3_lane0_data  (lane_data[3][0]),
    .p3_lane1_clk   (lane_clk[3][1]),
    .p3_lane1_rst_n (lane_rst_n[3][1]),
    .p3_lane1_data  (lane_data[3][1]),
    .p3_lane2_clk   (lane_clk[3][2]),
    .p3_lane2_rst_n (lane_rst_n[3][2]),
    .p3_lane2_data  (lane_data[3][2]),
    .p3_lane3_clk   (lane_clk[3][3]),
    .p3_lane3_rst_n (lane_rst_n[3][3]),
    .p3_lane3_data  (lane_data[3][3]),
    .p4_lane0_clk   (lane_clk[4][0]),
    .p4_lane0_rst_n (lane_rst_n[4][0]),
    .p4_lane0_data  (lane_data[4][0]),
    .p4_lane1_clk   (lane_clk[4][1]),
    .p4_lane1_rst_n (lane_rst_n[4][1]),
    .p4_lane1_data  (lane_data[4][1]),
    .p4_lane2_clk   (lane_clk[4][2]),
    .p4_lane2_rst_n (lane_rst_n[4][2]),
    .p4_lane2_data  (lane_data[4][2]),
    .p4_lane3_clk   (lane_clk[4][3]),
    .p4_lane3_rst_n (lane_rst_n[4][3]),
    .p4_lane3_data  (lane_data[4][3]),
    .p5_lane0_clk   (lane_clk[5][0]),
    .p5_lane0_rst_n (lane_rst_n[5][0]),
    .p5_lane0_data  (lane_data[5][0]),
    .p5_lane1_clk   (lane_clk[5][1]),
    .p5_lane1_rst_n (lane_rst_n[5][1]),
    .p5_lane1_data  (lane_data[5][1]),
    .p5_lane2_clk   (lane_clk[5][2]),
    .p5_lane2_rst_n (lane_rst_n[5][2]),
    .p5_lane2_data  (lane_data[5][2]),
    .p5_lane3_clk   (lane_clk[5][3]),
    .p5_lane3_rst_n (lane_rst_n[5][3]),
    .p5_lane3_data  (lane_data[5][3]),
    .p6_lane0_clk   (lane_clk[6][0]),
    .p6_lane0_rst_n (lane_rst_n[6][0]),
    .p6_lane0_data  (lane_data[6][0]),
    .p6_lane1_clk   (lane_clk[6][1]),
    .p6_lane1_rst_n (lane_rst_n[6][1]),
    .p6_lane1_data  (lane_data[6][1]),
    .p6_lane2_clk   (lane_clk[6][2]),
    .p6_lane2_rst_n (lane_rst_n[6][2]),
    .p6_lane2_data  (lane_data[6][2]),
    .p6_lane3_clk   (lane_clk[6][3]),
    .p6_lane3_rst_n (lane_rst_n[6][3]),
    .p6_lane3_data  (lane_data[6][3]),
    .p7_lane0_clk   (lane_clk[7][0]),
    .p7_lane0_rst_n (lane_rst_n[7][0]),
    .p7_lane0_data  (lane_data[7][0]),
    .p7_lane1_clk   (lane_clk[7][1]),
    .p7_lane1_rst_n (lane_rst_n[7][1]),
    .p7_lane1_data  (lane_data[7][1]),
    .p7_lane2_clk   (lane_clk[7][2]),
    .p7_lane2_rst_n (lane_rst_n[7][2]),
    .p7_lane2_data  (lane_data[7][2]),
    .p7_lane3_clk   (lane_clk[7][3]),
    .p7_lane3_rst_n (lane_rst_n[7][3]),
    .p7_lane3_data  (lane_data[7][3]),
    .p0_tx_data       (tx_data[0]),
    .p0_tx_valid      (tx_valid[0]),
    .p0_tx_frame      (tx_frame[0]),
    .p1_tx_data       (tx_data[1]),
    .p1_tx_valid      (tx_valid[1]),
    .p1_tx_frame      (tx_frame[1]),
    .p2_tx_data       (tx_data[2]),
    .p2_tx_valid      (tx_valid[2]),
    .p2_tx_frame      (tx_frame[2]),
    .p3_tx_data       (tx_data[3]),
    .p3_tx_valid      (tx_valid[3]),
    .p3_tx_frame      (tx_frame[3]),
    .p4_tx_data       (tx_data[4]),
    .p4_tx_valid      (tx_valid[4]),
    .p4_tx_frame      (tx_frame[4]),
    .p5_tx_data       (tx_data[5]),
    .p5_tx_valid      (tx_valid[5]),
    .p5_tx_frame      (tx_frame[5]),
    .p6_tx_data       (tx_data[6]),
    .p6_tx_valid      (tx_valid[6]),
    .p6_tx_frame      (tx_frame[6]),
    .p7_tx_data       (tx_data[7]),
    .p7_tx_valid      (tx_valid[7]),
    .p7_tx_frame      (tx_frame[7])
  );

  int action_of [PORTS];
  real nominal_of [PORTS];
  int ppm_of [PORTS];

  function automatic void build_traffic(int first_omfi);
    int slots[$];
    csf_tributary made;
    real nominal;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) begin
      sources[p] = new(layout, first_omfi + p * MULTIFRAME * 5);
      nominal = nominal_of[p];
      slots.delete();
      slot_range(slots, 0, LAST_SLOT);
      made = tributary(sources[p], TRIBUTARY, slots, nominal + ppm_of[p] * PPM_WORDS / 20.0, 1000 + 1700 * p, 11 * p);
      made.cm_phase = 0.37;
      made.nominal_integer = int'($floor(nominal));
      made.nominal_fraction = int'($floor((nominal - $floor(nominal)) * 256.0));
      if (action_of[p] == MODE_LOCAL_FAULT) made.client_type = 1;
      if (action_of[p] == MODE_NOS) made.client_type = 2;
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
    // port 0 spans the deskew range: four blocks of skew, lanes at +100 and -100 ppm
    lanes[0].lane_skew[0] = 0.0;
    lanes[0].lane_skew[1] = 4.0 * LANE_PERIOD;
    lanes[0].lane_skew[2] = 1.0 * LANE_PERIOD;
    lanes[0].lane_skew[3] = 3.0 * LANE_PERIOD;
  endfunction

  // roles of the ports: three LCK ports carry ODU0, ODU2 and ODU3 for the
  // replacement rate, the others OCI and the three failure actions; the
  // round turns the incoming offset (0, +20, -20 ppm) over the ports
  function automatic void assign_roles();
    int offsets[3] = '{0, 20, -20};
    action_of = '{MODE_LCK, MODE_LCK, MODE_LCK, MODE_OCI, MODE_AIS, MODE_LOCAL_FAULT, MODE_NOS, MODE_OCI};
    nominal_of = '{NOMINAL_ODU0, NOMINAL_ODU2, NOMINAL_ODU3, NOMINAL_ODU2, NOMINAL_ODU2, NOMINAL_ODU2, NOMINAL_ODU0, NOMINAL_ODU0};
    for (int p = 0; p < PORTS; p++) begin
      ppm_of[p] = offsets[(p + round) % 3];
      // ODU3 sits 0.29 words under Pm, so it takes no positive offset
      if (nominal_of[p] == NOMINAL_ODU3 && ppm_of[p] > 0) ppm_of[p] = 0;
    end
  endfunction

  task automatic map_all();
    for (int p = 0; p < PORTS; p++) begin
      map_tributary(p, TRIBUTARY);
      set_channel(p, TRIBUTARY, 0, 0, 0);
    end
  endtask

  // every port's tracker has found the tributary's LO frame, and a whole
  // multiframe has followed, so the latched LO position is valid
  task automatic wait_lo_frames(int limit_multiframes);
    bit [63:0] value;
    bit all_found;
    int start;
    start = checkers[0].multiframes;
    do begin
      wait_frames(MULTIFRAME);
      all_found = 1;
      for (int p = 0; p < PORTS; p++) begin
        ring_read(hop_of(p), 16'h0200 + 16'(TRIBUTARY), value);
        if (!value[17]) all_found = 0;
      end
    end while (!all_found && checkers[0].multiframes - start < limit_multiframes);
    if (!all_found) bench_fail("LO frame not found on every port");
    start = checkers[0].multiframes;
    while (checkers[0].multiframes < start + 2) wait_frames(1);
    for (int p = 0; p < PORTS; p++) begin
      ring_read(hop_of(p), 16'h0200 + 16'(TRIBUTARY), value);
      if (value[16:14] != 3'(sources[p].owner_of[TRIBUTARY].stat) || !value[17])
        bench_fail($sformatf("port %0d: tributary register %h, the LO frame carries STAT %0d", p, value[20:0], sources[p].owner_of[TRIBUTARY].stat));
    end
  endtask

  // wait until every port shows the given signal on the tributary
  task automatic wait_modes(int wanted [PORTS], int limit_multiframes, string what);
    bit all_there;
    int start;
    start = checkers[0].multiframes;
    do begin
      wait_frames(1);
      all_there = 1;
      for (int p = 0; p < PORTS; p++) if (checkers[p].current_mode(TRIBUTARY) != wanted[p]) all_there = 0;
    end while (!all_there && checkers[0].multiframes - start < limit_multiframes);
    for (int p = 0; p < PORTS; p++) begin
      if (checkers[p].current_mode(TRIBUTARY) != wanted[p])
        bench_fail($sformatf("%s: port %0d carries %s, not %s after %0d multiframes", what, p,
                             mode_name(checkers[p].current_mode(TRIBUTARY)), mode_name(wanted[p]), limit_multiframes));
      else
        $display("%t %s: port %0d carries %s since output multiframe %0d", $realtime, what, p,
                 mode_name(wanted[p]), checkers[p].changed_at[TRIBUTARY]);
    end
  endtask

  // into and out of every action, hitless
  task automatic run_switch();
    int wanted [PORTS];
    csf_tributary made;
    assign_roles();
    build_traffic(3);
    power_up();
    map_all();
    wait_normal(0, PORTS - 1, 2, 8);
    strict(0, PORTS - 1, 1);
    wait_lo_frames(40);

    for (int p = 0; p < PORTS; p++) begin
      made = sources[p].owner_of[TRIBUTARY];
      checkers[p].allowed[TRIBUTARY] = 1 << action_of[p];
      checkers[p].toward_nominal[TRIBUTARY] = 1;
      if (action_of[p] == MODE_LCK) set_channel(p, TRIBUTARY, 1, 1, 0);
      else if (action_of[p] == MODE_OCI) set_channel(p, TRIBUTARY, 1, 0, 1);
      else begin
        set_channel(p, TRIBUTARY, 1, 0, 0);
        made.broken_fas_from = made.lo_frame + 1;
      end
      $display("%t port %0d: %s commanded, incoming Cm %0.3f, nominal %0.3f", $realtime, p,
               mode_name(action_of[p]), made.cm_mean, nominal_of[p]);
    end
    for (int p = 0; p < PORTS; p++) wanted[p] = action_of[p];
    wait_modes(wanted, 40, "enter");

    // hold, then the replacement rate of the LCK ports
    begin
      int start;
      start = checkers[0].multiframes;
      while (checkers[0].multiframes < start + hold_multiframes) wait_frames(1);
    end
    for (int p = 0; p < PORTS; p++) if (action_of[p] == MODE_LCK) check_average(p);

    for (int p = 0; p < PORTS; p++) begin
      made = sources[p].owner_of[TRIBUTARY];
      checkers[p].toward_nominal[TRIBUTARY] = 0;
      checkers[p].allowed[TRIBUTARY] = 1 << MODE_TRAFFIC;
      if (action_of[p] == MODE_LCK || action_of[p] == MODE_OCI) set_channel(p, TRIBUTARY, 1, 0, 0);
      else made.broken_fas_until = made.lo_frame + 1;
      $display("%t port %0d: %s released", $realtime, p, mode_name(action_of[p]));
    end
    for (int p = 0; p < PORTS; p++) wanted[p] = MODE_TRAFFIC;
    wait_modes(wanted, 60, "release");
    wait_frames(2 * MULTIFRAME);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: %0d multiframes after the release with the output Cm off the incoming Cm",
               p, checkers[p].unequal_after_release[TRIBUTARY]);
  endtask

  // average Cm of the last 16 replaced multiframes against the nominal Cm
  function automatic void check_average(int port);
    int count;
    real sum;
    real average;
    real nominal;
    csf_tributary made;
    made = sources[port].owner_of[TRIBUTARY];
    nominal = made.nominal_integer + made.nominal_fraction / 256.0;
    count = 0;
    sum = 0.0;
    for (int i = checkers[port].log_cm.size() - 1; i >= 0 && count < 16; i--) begin
      if (checkers[port].log_tributary[i] != TRIBUTARY) continue;
      if (checkers[port].log_mode[i] != MODE_LCK) break;
      sum += checkers[port].log_cm[i];
      count++;
    end
    if (count < 16) begin
      bench_fail($sformatf("port %0d: only %0d replaced multiframes to average", port, count));
      return;
    end
    average = sum / count;
    $display("port %0d: replacement Cm over 16 multiframes %0.4f, nominal %0.4f", port, average, nominal);
    // the 8-bit accumulator alternates within 1/16 word over 16 multiframes
    if (average - nominal > 1.0 / 16 + 1.0 / 256 || nominal - average > 1.0 / 16 + 1.0 / 256)
      bench_fail($sformatf("port %0d: replacement Cm averages %0.4f against a nominal %0.4f", port, average, nominal));
  endfunction

  // deskew range, and each domain's reset followed by recovery
  task automatic run_deskew();
    int lost_count;
    assign_roles();
    build_traffic(3);
    power_up();
    map_all();
    wait_normal(0, PORTS - 1, 2, 8);
    strict(0, PORTS - 1, 1);
    wait_frames(8 * MULTIFRAME);

    // lane 1 of port 0 (4 blocks late, +100 ppm) in reset, then found again
    checkers[0].allow_lost = 1;
    checkers[0].allow_mixed = 1;
    lost_count = checkers[0].frames_lost;
    lane_rst_n[0][1] = 0;
    wait_frames(4);
    lane_rst_n[0][1] = 1;
    wait_normal(0, 0, checkers[0].frames_normal + 2, 20);
    strict(0, 0, 1);
    if (checkers[0].frames_lost - lost_count < 2) bench_fail("port 0: lost-frame signal missing while its lane was in reset");
    if (!checkers[0].lost_mode_seen[TRIBUTARY][MODE_AIS]) bench_fail("port 0: tributary not seen with ODUk-AIS while the frame was lost");
    wait_frames(2 * MULTIFRAME);

    // core reset: every port starts over, finds its frame and passes traffic
    core_rst_n = 0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1;
    repeat (10) @(posedge ring_clk);
    wait_clear_done();
    map_all();
    wait_normal(0, PORTS - 1, checkers[0].frames_normal + 2, 40);
    strict(0, PORTS - 1, 1);
    wait_frames(4 * MULTIFRAME);
    for (int p = 0; p < PORTS; p++) check_port_state(p, 10'h03F, 10'h03F);
  endtask

  // decisions at shifted sweep phases: every ring access to the top takes
  // one sweep cycle, so each trial moves the channels' visits against the
  // boundary; every landing must keep the LO frame in place
  task automatic run_near();
    int wanted [PORTS];
    bit [63:0] value;
    assign_roles();
    for (int p = 0; p < PORTS; p++) action_of[p] = MODE_LCK;
    build_traffic(3);
    power_up();
    map_all();
    wait_normal(0, PORTS - 1, 2, 8);
    strict(0, PORTS - 1, 1);
    wait_lo_frames(40);
    for (int trial = 0; trial < trials; trial++) begin
      // trial k adds k + 1 reads of a state word to the top's accesses
      for (int i = 0; i <= trial; i++) ring_read(4, 16'(8 * TRIBUTARY), value);
      for (int p = 0; p < PORTS; p++) begin
        checkers[p].allowed[TRIBUTARY] = 1 << MODE_LCK;
        set_channel(p, TRIBUTARY, 1, 1, 0);
        wanted[p] = MODE_LCK;
      end
      wait_modes(wanted, 6, $sformatf("trial %0d lock", trial));
      for (int p = 0; p < PORTS; p++) begin
        checkers[p].allowed[TRIBUTARY] = 1 << MODE_TRAFFIC;
        set_channel(p, TRIBUTARY, 1, 0, 0);
        wanted[p] = MODE_TRAFFIC;
      end
      wait_modes(wanted, 30, $sformatf("trial %0d release", trial));
    end
  endtask

  // Entry on the first boundary: four tributaries a port on slots 0 to 13,
  // with their JC in frames 10 to 13, where the time between the JC and the
  // NEAR window is shorter than a sweep. Their indices differ from port to
  // port, so that the 32 channels take visits at many places in the sweep,
  // and modulo 4 within a port, so that each has an LO hunter of its own.
  localparam int ENTRY_TRIBUTARIES = 4;
  // the ring runs at 1 GHz for the 176 writes of the configuration and the commands
  localparam real ENTRY_RING_PERIOD = 1.0;
  // ODU0 at the build's Pm
  localparam real ENTRY_FULL_NOMINAL = 14528.0;
  localparam real ENTRY_FULL_PM = 15200.0;

  int entry_first [ENTRY_TRIBUTARIES] = '{0, 2, 5, 8};
  int entry_last [ENTRY_TRIBUTARIES] = '{1, 4, 7, 9};
  int entry_jc [ENTRY_TRIBUTARIES] = '{10, 11, 12, 13};
  int entry_index [PORTS][ENTRY_TRIBUTARIES];
  int entry_action [ENTRY_TRIBUTARIES] = '{MODE_LCK, MODE_OCI, MODE_LCK, MODE_OCI};
  localparam int ENTRY_START_FRAME = 10;
  // The last revisit point is about 1,800 cycles into the multiframe, and a
  // command must end one sweep ahead of it to be sure of a visit in time.
  localparam int ENTRY_LAST_FRAME = 9;

  function automatic void build_entry_traffic();
    int slots[$];
    int bytes;
    real cm;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    cm = ENTRY_FULL_NOMINAL * layout.pm / ENTRY_FULL_PM;
    for (int p = 0; p < PORTS; p++) begin
      sources[p] = new(layout, 3 + p * MULTIFRAME * 5);
      for (int i = 0; i < ENTRY_TRIBUTARIES; i++) begin
        entry_index[p][i] = (21 * i + 7 * p + 3) % 80;
        slots.delete();
        slot_range(slots, entry_first[i], entry_last[i]);
        slots.push_back(entry_jc[i]);
        // the first LO FAS about five multiframes in, once the configuration
        // has ended and a boundary has brought the Cm in force
        bytes = int'(5.0 * slots.size() * cm);
        made = tributary(sources[p], entry_index[p][i], slots, cm, (LO_FRAME_BYTES - bytes) % LO_FRAME_BYTES, 0);
        made.cm_phase = 0.37;
      end
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
  endfunction

  // Every channel is commanded LCK or OCI, once all LO frames are found and
  // a whole multiframe has been tracked. The 32 writes take about 13 frames
  // and start in frame 10, so they end in frame 7 of the next multiframe. A
  // command written in the first nine frames of a multiframe must land at
  // its end: every JC comes later, and a visit after the write falls ahead of
  // the last revisit point, either after the JC or in time to hold the
  // channel. A command written later may land at either of the next two
  // boundaries.
  task automatic run_entry();
    bit [63:0] value;
    bit all_found;
    int start;
    int index;
    int channel;
    int allowed_at [PORTS][ENTRY_TRIBUTARIES];
    int earliest_at [PORTS][ENTRY_TRIBUTARIES];
    int written_at;
    int landed;
    int latest;
    bit verbose_entry;
    verbose_entry = $test$plusargs("verbose");
    build_entry_traffic();
    power_up();
    ring_period = ENTRY_RING_PERIOD;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRY_TRIBUTARIES; i++) begin
        map_tributary(p, entry_index[p][i]);
        set_channel(p, entry_index[p][i], 0, 0, 0);
      end
    end
    ring_period = RING_PERIOD;
    wait_normal(0, PORTS - 1, 2, 8);
    strict(0, PORTS - 1, 1);

    // LO frames of all 32 tributaries
    start = checkers[0].multiframes;
    do begin
      wait_frames(MULTIFRAME);
      all_found = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < ENTRY_TRIBUTARIES; i++) begin
          ring_read(hop_of(p), 16'h0200 + 16'(entry_index[p][i]), value);
          if (!value[17]) all_found = 0;
        end
      end
    end while (!all_found && checkers[0].multiframes - start < 40);
    if (!all_found) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < ENTRY_TRIBUTARIES; i++) begin
          ring_read(hop_of(p), 16'h0200 + 16'(entry_index[p][i]), value);
          if (!value[17]) bench_fail($sformatf("port %0d tributary %0d: LO frame not found", p, entry_index[p][i]));
        end
      end
      return;
    end
    start = checkers[0].multiframes;
    while (checkers[0].multiframes < start + 2) wait_frames(1);

    start = checkers[0].multiframes;
    while (checkers[0].multiframes == start || checkers[0].frame_omfi != ENTRY_START_FRAME) wait_cycles(1);
    ring_period = ENTRY_RING_PERIOD;
    latest = 0;
    for (int i = ENTRY_TRIBUTARIES - 1; i >= 0; i--) begin
      for (int p = 0; p < PORTS; p++) begin
        index = entry_index[p][i];
        checkers[p].allowed[index] = 1 << entry_action[i];
        set_channel(p, index, 1, entry_action[i] == MODE_LCK, entry_action[i] == MODE_OCI);
        written_at = checkers[p].multiframes;
        earliest_at[p][i] = written_at + 1;
        allowed_at[p][i] = written_at + ((checkers[p].frame_omfi < ENTRY_LAST_FRAME) ? 1 : 2);
        if (allowed_at[p][i] > latest) latest = allowed_at[p][i];
      end
    end
    ring_period = RING_PERIOD;
    $display("%t commands written, output frame %0d of multiframe %0d", $realtime, checkers[0].frame_omfi, checkers[0].multiframes);

    // three boundaries of margin after the latest allowed one
    while (checkers[0].multiframes < latest + 3) wait_frames(1);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRY_TRIBUTARIES; i++) begin
        index = entry_index[p][i];
        channel = 8 * index + p;
        if (checkers[p].current_mode(index) != entry_action[i])
          bench_fail($sformatf("channel %0d (port %0d tributary %0d, JC in frame %0d): %s not entered by multiframe %0d, the first boundary allowed is %0d",
                               channel, p, index, entry_jc[i], mode_name(entry_action[i]), checkers[p].multiframes, allowed_at[p][i]));
        else begin
          // the checker names a change at the end of the first multiframe that shows it
          landed = checkers[p].changed_at[index] - 1;
          if (landed > allowed_at[p][i])
            bench_fail($sformatf("channel %0d (port %0d tributary %0d, JC in frame %0d): %s lands at multiframe %0d, the first boundary allowed is %0d",
                                 channel, p, index, entry_jc[i], mode_name(entry_action[i]), landed, allowed_at[p][i]));
          else if (landed < earliest_at[p][i])
            bench_fail($sformatf("channel %0d (port %0d tributary %0d, JC in frame %0d): %s lands at multiframe %0d, ahead of its command",
                                 channel, p, index, entry_jc[i], mode_name(entry_action[i]), landed));
          else if (verbose_entry)
            $display("channel %0d (port %0d tributary %0d): %s lands at multiframe %0d", channel, p, index,
                     mode_name(entry_action[i]), landed);
        end
      end
    end
  endtask

  initial begin
    harness_start();
    if (!$value$plusargs("test=%s", test_name)) test_name = "switch";
    if (!$value$plusargs("round=%d", round)) round = 0;
    if (!$value$plusargs("trials=%d", trials)) trials = 4;
    if (!$value$plusargs("hold=%d", hold_multiframes)) hold_multiframes = 4;
    $display("switchover test %s, round %0d, core period %0.4f ns", test_name, round, core_period);
    case (test_name)
      "switch": run_switch();
      "deskew": run_deskew();
      "near": run_near();
      "entry": run_entry();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
