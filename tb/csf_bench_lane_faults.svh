  // Port 0 alone, with faults on its lanes. The lanes first carry idles only,
  // while their sync headers are broken in bursts that must keep lock, and
  // lane 0 in a run that loses it and then in single blocks that keep it from
  // locking again. Then the stream starts with two tributaries in traffic: one
  // on slots 72 to 79, whose LO FAS is found after the first boundary, and one
  // on slots 40 and 48, which share byte lanes 0 and 8 with slot 72. The JC of
  // the second is never seen, so its Cm in force stays 0 and its replacement
  // is all stuff.
  // Lane 3 then runs ahead until its buffer overflows just before it takes a
  // marker, and the deskew must empty it before it uses a marker again. From
  // the frame after the overflow every frame must be the lost-frame signal,
  // with both tributaries in ODUk-AIS at the phase of their input.
  localparam int FAULT_FIRST_OMFI = MULTIFRAME - 5;
  localparam int FAULT_WIDE = 20;
  localparam int FAULT_NARROW = 75;
  localparam int FAULT_CM = 15000;
  // pass of the first boundary frame in which the wide tributary's LO FAS starts
  localparam int FAULT_FAS_PASS = 24;

  // Fifteen invalid headers never make sixteen in a window of 64, and gaps
  // above 64 keep two bursts out of one window. The gaps differ, so the bursts
  // meet the windows at several phases.
  localparam int BURST_HEADERS = 15;
  localparam int BURSTS = 7;
  int burst_gap [BURSTS] = '{130, 93, 86, 111, 81, 137, 133};
  // long enough for 16 invalid headers in one window of 64, however the windows fall
  localparam int LOSS_HEADERS = 40;
  // one invalid header in every 48 blocks never leaves 64 valid ones in a row
  localparam int UNLOCK_GAP = 48;
  localparam int UNLOCK_HEADERS = 8;

  // Lanes 0 to 2 run four blocks late and lane 3 one, so lane 3 holds the
  // most. It then falls behind its schedule by RAMP_BLOCKS, so it drops the
  // idles that come and gains on the other lanes, from RAMP_LEAD blocks
  // before it sends a marker. Its buffer overflows a few blocks before that
  // marker, which it writes while the deskew still empties it. RAMP_HOLD
  // blocks after the marker it goes back to its place.
  localparam int RAMP_BLOCKS = 16;
  localparam int RAMP_LEAD = 118;
  localparam int RAMP_HOLD = 12;
  localparam int MARKER_LEAD = 20;
  // The timing above rests on the design's buffer levels, so it is checked:
  // the lost-frame signal must start at most this long before lane 3 sends
  // the marker. Lane 3 holds at least 12 blocks when it overflows, which take
  // the flush over 20 ns to empty.
  localparam real RAMP_WINDOW_NS = 10.0;

  function automatic void build_faults();
    int slots[$];
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
    sources[0] = new(layout, FAULT_FIRST_OMFI);
    slot_range(slots, 72, SLOTS - 1);
    made = tributary(sources[0], FAULT_WIDE, slots, real'(FAULT_CM), 0, 0);
    place_fault_fas(made);
    slots = '{40, 48};
    made = tributary(sources[0], FAULT_NARROW, slots, 14600.0, 7000, 30);
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");
  endfunction

  // LO position and frame number at the first HO frame, such that the LO FAS
  // with MFAS 2 starts in the lowest slot of the tributary in the given pass
  // of the first boundary frame
  function automatic void place_fault_fas(csf_tributary made);
    longint words;
    longint bytes;
    words = FAULT_CM - longint'(FAULT_FIRST_OMFI) * layout.passes * FAULT_CM / layout.pm
            + longint'(FAULT_FAS_PASS) * FAULT_CM / layout.pm;
    bytes = made.width * words;
    made.position = int'((LO_FRAME_BYTES - bytes % LO_FRAME_BYTES) % LO_FRAME_BYTES);
    made.lo_frame = 2 - int'((made.position + bytes) / LO_FRAME_BYTES);
  endfunction

  task automatic wait_lane_blocks(int lane, int blocks);
    repeat (blocks) @(posedge lane_clk[0][lane]);
  endtask

  // state register of port 0 against the expected lanes locked
  task automatic check_locked(bit [3:0] expected, string when);
    bit [63:0] value;
    ring_read(0, 16'h0101, value);
    if (value[3:0] != expected)
      bench_fail($sformatf("port 0: lanes locked %b %s, expected %b", value[3:0], when, expected));
  endtask

  // Block lock on idles: bursts of 15 invalid headers on every lane keep
  // lock; 40 in a row on lane 0 lose it, and one in every 48 blocks then
  // keeps it lost. Lane 0 locks again after 64 valid headers.
  task automatic check_block_lock();
    bit [63:0] value;
    int waited;
    waited = 0;
    value = '0;
    while (value[3:0] != 4'hF && waited < 20) begin
      ring_read(0, 16'h0101, value);
      waited++;
    end
    if (value[3:0] != 4'hF) bench_fail($sformatf("port 0: lanes locked %b on idles", value[3:0]));
    ring_write(0, 16'h0100, 64'h1FFF);

    for (int burst = 0; burst < BURSTS; burst++) begin
      for (int l = 0; l < LANE_COUNT; l++) bad_headers[0][l] = BURST_HEADERS;
      wait_lane_blocks(0, BURST_HEADERS + burst_gap[burst]);
    end
    check_alarms(0, 13'h000F, 13'h0000);
    check_locked(4'hF, "after bursts of 15 invalid headers");

    bad_headers[0][0] = LOSS_HEADERS;
    wait_lane_blocks(0, LOSS_HEADERS);
    for (int i = 0; i < UNLOCK_HEADERS; i++) begin
      wait_lane_blocks(0, UNLOCK_GAP - 1);
      bad_headers[0][0] = 1;
      wait_lane_blocks(0, 1);
      if (i == 1 || i == UNLOCK_HEADERS - 2) check_locked(4'hE, "while lane 0 meets an invalid header in every 48 blocks");
    end
    check_alarms(0, 13'h000F, 13'h0001);
    wait_lane_blocks(0, 100);
    check_locked(4'hF, "100 blocks after the last invalid header on lane 0");
  endtask

  // first output word of port 0 that differs from its input
  bit watch_lost;
  real lost_seen;

  always @(posedge core_clk) begin
    if (watch_lost && lost_seen == 0.0 && checkers[0].normal_bad) lost_seen = $realtime;
  end

  // lane 3 ahead of the others until its buffer overflows
  task automatic overflow_lane3();
    int marker;
    real marker_sent;
    bit [63:0] value;
    marker = lanes[0].marker_row;
    while (marker <= lanes[0].lane_row[3] + RAMP_LEAD) marker += layout.am_period;
    while (lanes[0].lane_row[3] < marker - RAMP_LEAD) @(posedge lane_clk[0][3]);
    lost_seen = 0.0;
    watch_lost = 1;
    lanes[0].lane_skew[3] -= RAMP_BLOCKS * LANE_PERIOD;
    while (lanes[0].lane_row[3] <= marker) @(posedge lane_clk[0][3]);
    marker_sent = $realtime;
    while (lanes[0].lane_row[3] <= marker + RAMP_HOLD) @(posedge lane_clk[0][3]);
    lanes[0].lane_skew[3] += RAMP_BLOCKS * LANE_PERIOD;
    watch_lost = 0;
    if (lost_seen == 0.0 || lost_seen < marker_sent - RAMP_WINDOW_NS)
      bench_fail($sformatf("lane 3 overflow not next to its marker (lost-frame signal at %0.1f ns, marker sent at %0.1f ns)",
                           lost_seen, marker_sent));

    // the marker that lane 3 wrote during the flush is not used
    while (lanes[0].lane_row[1] <= marker + 60) @(posedge lane_clk[0][1]);
    ring_read(0, 16'h0101, value);
    if (value[4]) bench_fail("port 0: deskew aligned on a marker that lane 3 took before its buffer was emptied");
  endtask

  task automatic run_lane_faults();
    int lost_before;
    build_faults();
    ring_period = config_ring_period;
    power_up();
    map_tributary(0, FAULT_WIDE);
    map_tributary(0, FAULT_NARROW);

    // idles until the first marker is set
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, $realtime);
    lanes[0].skip_bytes = layout.frame_bytes - 2048;
    for (int l = 0; l < LANE_COUNT; l++) lanes[0].lane_skew[l] = ((l == 3) ? 1.0 : 4.0) * LANE_PERIOD;
    check_block_lock();

    // the stream, with the wide tributary's LO FAS after the first boundary
    lanes[0].start_data(MARKER_LEAD);
    wait_normal(0, 0, 1, 4);
    strict(0, 0, 1);
    while (checkers[0].multiframes < 1) wait_cycles(100);
    check_tributary(0, FAULT_WIDE, MODE_TRAFFIC);
    check_tributary(0, FAULT_NARROW, MODE_TRAFFIC);
    ring_write(0, 16'h0100, 64'h1FFF);

    // overflow of lane 3, and the frame it cuts into
    lost_before = checkers[0].frames_lost;
    checkers[0].allow_lost = 1;
    checkers[0].allow_mixed = 1;
    overflow_lane3();
    wait_cycles(20);
    while (!checkers[0].frame_open || checkers[0].word > 8) wait_cycles(1);
    checkers[0].allow_mixed = 0;
    wait_frames(2);
    check_alarms(0, 13'h00F0, 13'h0080);
    if (checkers[0].frames_lost - lost_before < 2)
      bench_fail($sformatf("port 0: %0d lost-frame signals after lane 3 overflowed", checkers[0].frames_lost - lost_before));
  endtask
