  // Five ports carry one tributary each whose highest slot is 78, with no LO
  // FAS in its input. After the first boundary the input's OMFI jumps from 0
  // to 78, so that the multiframe the design must track whole before an
  // update is three frames long, and after every later boundary from 0 to 76,
  // so that each multiframe is five frames long and holds the tributary's JC
  // in frame 78. The design has no NEAR window in so short a multiframe, but
  // with a whole frame between the JC and the boundary every update is in
  // time, and the first ones land at the third boundary.
  //
  // The design counts the GMP words of a short multiframe on from its
  // boundary, while the input numbers them by OMFI. The tributaries run at
  // the full rate, where every word carries data either way. Their nominal Cm
  // lies 40 below, so the replacement steps down by one in every multiframe,
  // and within 15 of the full rate the first word of a multiframe is its only
  // stuff word in both counts. The tributary of port 3 runs at a Cm of 16,
  // its nominal, whose one data word in five frames is the last in both
  // counts. Its LCK is released before it lands, and its incoming JC in the
  // landing multiframe has a CRC error. Port 4 drops a stripe of its stream
  // before the landing and gets a marker on one lane, then on all four, so
  // that its HO frame is found again at a new phase, the second since the
  // core reset. The channels lie in four of the five SRAM instances.
  localparam int UPDATE_FIRST_OMFI = MULTIFRAME - 4;
  localparam int UPDATE_PORTS = 5;
  localparam int UPDATE_NOMINAL_BELOW = 40;
  localparam int RELEASE_PORT = 3;
  localparam int RELEASE_CM = 16;
  localparam int SLIP_PORT = 4;
  localparam int UPDATE_LANDING = 3;

  int update_port [UPDATE_PORTS] = '{1, 3, 4, 6, 7};
  int update_index [PORTS] = '{0, 21, 0, 66, 8, 0, 40, 14};
  int update_mode [PORTS] = '{0, MODE_AIS, 0, MODE_LCK, MODE_OCI, 0, MODE_LCK, MODE_OCI};
  int update_jump [4] = '{MULTIFRAME - 2, MULTIFRAME - 4, MULTIFRAME - 4, MULTIFRAME - 4};

  // what the last update read from a phase word leaves for the next one
  int update_position [PORTS];
  int update_mfas [PORTS];
  int update_cm [PORTS];
  int force_cm [PORTS];

  // port 1's tributary also holds slot 40, away from the rest
  function automatic void update_slots(int port, ref int slots[$]);
    slots.delete();
    case (port)
      1: begin
        slots.push_back(40);
        slot_range(slots, 68, 78);
      end
      3: slots = '{20, 35, 50, 65, 78};
      4: slots = '{78};
      6: slot_range(slots, 32, 78);
      default: slot_range(slots, 64, 78);
    endcase
  endfunction

  function automatic void build_short_updates();
    int slots[$];
    int first;
    int boundary;
    int p;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int port = 0; port < PORTS; port++) port_running[port] = 0;
    foreach (update_port[i]) begin
      p = update_port[i];
      port_running[p] = 1;
      first = UPDATE_FIRST_OMFI + p * MULTIFRAME * 3;
      sources[p] = new(layout, first);
      boundary = first + MULTIFRAME - UPDATE_FIRST_OMFI;
      foreach (update_jump[j]) begin
        sources[p].jump_after[boundary] = boundary + update_jump[j];
        boundary += MULTIFRAME;
      end
      update_slots(p, slots);
      if (p == RELEASE_PORT) begin
        made = tributary(sources[p], update_index[p], slots, real'(RELEASE_CM), 0, 0);
        made.jc_error_multiframe = sources[p].first_multiframe + UPDATE_LANDING;
      end
      else begin
        made = tributary(sources[p], update_index[p], slots, real'(layout.pm), 0, 0);
        made.nominal_integer = layout.pm - UPDATE_NOMINAL_BELOW;
      end
      made.broken_fas_from = 0;
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 2 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
  endfunction

  // one GMP step toward a nominal Cm without fraction
  function automatic int step_toward(int cm, int nominal);
    if (cm < nominal) return cm + 1;
    if (cm > nominal) return cm - 1;
    return cm;
  endfunction

  task automatic read_count(input int port, output int count);
    bit [63:0] value;
    ring_read(hop_of(port), 16'h0101, value);
    count = int'(value[9:6]);
  endtask

  task automatic read_phase(input int port, output bit [63:0] value);
    ring_read(4, 16'h0400 + 16'(8 * update_index[port] + port), value);
    if (checkers[port].verbose) $display("%t port %0d: phase word %h", $realtime, port, value);
  endtask

  // Phase word of a port's channel against the update expected: its action,
  // the pass-through flag, a landing at the port's next boundary, and the Cm
  // to announce there.
  task automatic read_update(input int port, input int action, input bit through, input int cm,
                             output bit [63:0] value);
    int landing;
    string kind;
    read_count(port, landing);
    landing = (landing + 1) % 16;
    read_phase(port, value);
    kind = mode_name(action);
    if (through) kind = {kind, " passing the JC"};
    if (!value[36] || int'(value[40:37]) != landing || int'(value[43:41]) != action || value[44] != through
        || int'(value[13:0]) != cm)
      bench_fail($sformatf("port %0d tributary %0d: phase word %h, expected %s with Cm %0d landing at multiframe count %0d",
                           port, update_index[port], value, kind, cm, landing));
  endtask

  // The first update, read in the last frame before it lands: a Cm one step
  // from the incoming Cm toward the nominal Cm. Its phase is the reference
  // for the output and for the updates after it.
  task automatic check_first_update(int port);
    bit [63:0] value;
    csf_tributary made;
    made = sources[port].owner_of[update_index[port]];
    read_update(port, update_mode[port], 0, step_toward(int'(made.cm_mean), made.nominal_integer), value);
    update_position[port] = int'(value[27:14]);
    update_mfas[port] = int'(value[35:28]);
    update_cm[port] = int'(value[13:0]);
    force_cm[port] = int'(made.cm_mean);
    checkers[port].landing_position[update_index[port]] = update_position[port];
    checkers[port].landing_mfas[update_index[port]] = update_mfas[port];
  endtask

  // A frame into the multiframe of a landing, the update for the next
  // boundary: one step further, at the landed phase moved on by M times the
  // Cm in force, which the replacement takes up at that boundary.
  task automatic check_next_update(int port);
    bit [63:0] value;
    int bytes;
    int position;
    int mfas;
    csf_tributary made;
    made = sources[port].owner_of[update_index[port]];
    read_update(port, update_mode[port], 0, step_toward(update_cm[port], made.nominal_integer), value);
    bytes = update_position[port] + made.width * force_cm[port];
    position = bytes % LO_FRAME_BYTES;
    mfas = (update_mfas[port] + bytes / LO_FRAME_BYTES) % 256;
    if (int'(value[27:14]) != position || int'(value[35:28]) != mfas)
      bench_fail($sformatf("port %0d tributary %0d lands at LO position %0d, MFAS %0d; %0d slots at Cm %0d from position %0d, MFAS %0d give %0d, %0d",
                           port, update_index[port], value[27:14], value[35:28], made.width, force_cm[port],
                           update_position[port], update_mfas[port], position, mfas));
    force_cm[port] = update_cm[port];
    update_position[port] = int'(value[27:14]);
    update_mfas[port] = int'(value[35:28]);
    update_cm[port] = int'(value[13:0]);
    checkers[port].landing_position[update_index[port]] = update_position[port];
    checkers[port].landing_mfas[update_index[port]] = update_mfas[port];
  endtask

  // a place in the output of port 1, the ports running side by side
  task automatic wait_update_place(int multiframes, int omfi, int word);
    while (checkers[1].multiframes < multiframes) wait_frames(1);
    wait_frame_place(1, omfi, word, 7);
  endtask

  task automatic run_short_updates();
    int p;
    int count;
    bit [63:0] value;
    build_short_updates();
    ring_period = config_ring_period;
    power_up();
    foreach (update_port[i]) begin
      p = update_port[i];
      map_tributary(p, update_index[p]);
      set_channel(p, update_index[p], 1, update_mode[p] == MODE_LCK, update_mode[p] == MODE_OCI);
      checkers[p].allowed[update_index[p]] = 1 << update_mode[p];
      checkers[p].toward_nominal[update_index[p]] = 1;
    end
    foreach (update_port[i]) wait_normal(update_port[i], update_port[i], 1, 4);
    foreach (update_port[i]) strict(update_port[i], update_port[i], 1);

    // every first update is sent once the JC of frame 78 is in
    wait_update_place(UPDATE_LANDING - 1, MULTIFRAME - 1, layout.row_words);
    foreach (update_port[i]) check_first_update(update_port[i]);
    set_channel(RELEASE_PORT, update_index[RELEASE_PORT], 0, 0, 0);
    ring_write(hop_of(SLIP_PORT), 16'h0100, 64'h1FFF);
    strict(SLIP_PORT, SLIP_PORT, 0);
    lanes[SLIP_PORT].slip_stripes = 1;
    lanes[SLIP_PORT].inject_marker[1] = 1;
    wait_cycles(200);
    for (int l = 0; l < LANE_COUNT; l++) lanes[SLIP_PORT].inject_marker[l] = 1;

    // the landing, and the step sent after it
    wait_update_place(UPDATE_LANDING, MULTIFRAME - 4, layout.row_words);
    foreach (update_port[i]) begin
      p = update_port[i];
      check_tributary(p, update_index[p], update_mode[p]);
      if (p != RELEASE_PORT) check_next_update(p);
    end

    // The released tributary's incoming JC has a CRC error, and the engine,
    // which needs it to switch back, sends nothing in this multiframe.
    wait_update_place(UPDATE_LANDING, MULTIFRAME - 1, layout.row_words);
    read_count(RELEASE_PORT, count);
    read_phase(RELEASE_PORT, value);
    if (!value[36] || value[44] || int'(value[40:37]) != count || int'(value[13:0]) != update_cm[RELEASE_PORT])
      bench_fail($sformatf("port %0d tributary %0d: phase word %h after an incoming JC with a CRC error",
                           RELEASE_PORT, update_index[RELEASE_PORT], value));

    // The LCK is kept through the boundary with nothing landed, and the next
    // step goes out. Once the next JC is in, the output Cm in force equals
    // the incoming Cm, so the update passes the incoming JC through.
    wait_update_place(UPDATE_LANDING + 1, MULTIFRAME - 4, layout.row_words);
    check_tributary(RELEASE_PORT, update_index[RELEASE_PORT], MODE_LCK);
    foreach (update_port[i]) begin
      p = update_port[i];
      if (p != RELEASE_PORT && p != SLIP_PORT) check_next_update(p);
    end
    wait_update_place(UPDATE_LANDING + 1, MULTIFRAME - 1, layout.row_words);
    read_update(RELEASE_PORT, MODE_LCK, 1, RELEASE_CM, value);

    // the slipped port lost its HO frame and found it again
    check_alarms(SLIP_PORT, 13'h0200, 13'h0200);
    check_port_state(SLIP_PORT, 10'h020, 10'h020);
  endtask
