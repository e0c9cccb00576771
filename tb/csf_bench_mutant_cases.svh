  // Port 2 carries the wide tributary of lo_frames as tributary 31, and the
  // other ports stay idle. Once its LO frame is declared, tributary 15 is
  // mapped on two free slots. That restarts the slots of tributary 15 and
  // hunts its LO frame, and must leave the LO frame of tributary 31 alone.
  // Both tributaries share LO hunter 3. Tributary 15 carries no JC, so its
  // Cm in force stays 0 and it never takes the hunter.
  localparam int RESYNC_PORT = 2;
  localparam int RESYNC_KEPT = 31;
  localparam int RESYNC_JOINED = 15;
  localparam int RESYNC_FIRST_OMFI = MULTIFRAME - 5;
  // cycles from the map writes to past the restart, which waits for 128
  // cycles of a quiet slot scan and then for the start of a pass
  localparam int RESYNC_WATCH = 1500;

  int resync_slots [2] = '{40, 41};

  function automatic void build_slot_resync();
    int slots[$];
    int fas_word;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) port_running[p] = 0;
    port_running[RESYNC_PORT] = 1;
    sources[RESYNC_PORT] = new(layout, RESYNC_FIRST_OMFI + RESYNC_PORT * MULTIFRAME * 3);
    slot_range(slots, 0, WIDE_LOW_SLOTS - 1);
    slots.push_back(SLOTS - 1);
    made = tributary(sources[RESYNC_PORT], RESYNC_KEPT, slots, real'(WIDE_CM), 0, 0);
    fas_word = place_first_fas(made, RESYNC_FIRST_OMFI, WIDE_PASS);
    lanes[RESYNC_PORT] = new(sources[RESYNC_PORT], LANE_PERIOD, core_period, 0.0);
    for (int l = 0; l < LANE_COUNT; l++) lanes[RESYNC_PORT].lane_skew[l] = LANE_PERIOD * ((3 * l) % 5);
    checkers[RESYNC_PORT] = new($sformatf("port %0d", RESYNC_PORT), sources[RESYNC_PORT]);
    checkers[RESYNC_PORT].verbose = $test$plusargs("verbose");
  endfunction

  task automatic read_lo_frame(input int index, output bit in_frame);
    bit [63:0] value;
    ring_read(hop_of(RESYNC_PORT), 16'h0200 + 16'(index), value);
    in_frame = value[17];
  endtask

  task automatic run_slot_resync();
    bit in_frame;
    realtime start;
    build_slot_resync();
    ring_period = config_ring_period;
    power_up();
    map_tributary(RESYNC_PORT, RESYNC_KEPT);
    wait_normal(RESYNC_PORT, RESYNC_PORT, 1, 4);
    strict(RESYNC_PORT, RESYNC_PORT, 1);

    // LO frame of the kept tributary, declared a few HO frames after the boundary
    while (checkers[RESYNC_PORT].multiframes < 1) wait_cycles(100);
    in_frame = 0;
    for (int frames = 0; frames < 8 && !in_frame; frames++) begin
      wait_frames(1);
      read_lo_frame(RESYNC_KEPT, in_frame);
    end
    if (!in_frame) bench_fail($sformatf("port %0d tributary %0d: LO frame not declared", RESYNC_PORT, RESYNC_KEPT));

    // another tributary joins on two slots
    foreach (resync_slots[i]) ring_write(hop_of(RESYNC_PORT), 16'(resync_slots[i]), {56'h0, 1'b1, 7'(RESYNC_JOINED)});
    start = $realtime;
    while ($realtime - start < RESYNC_WATCH * core_period) begin
      read_lo_frame(RESYNC_KEPT, in_frame);
      if (!in_frame) begin
        bench_fail($sformatf("port %0d tributary %0d: LO frame lost when tributary %0d was mapped",
                             RESYNC_PORT, RESYNC_KEPT, RESYNC_JOINED));
        break;
      end
    end
    check_tributary(RESYNC_PORT, RESYNC_KEPT, MODE_TRAFFIC);
  endtask
