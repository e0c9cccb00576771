  // Port 0 alone. Tributary 67, an ODUk on slots 0 to 69 and 78, and
  // tributary 13, one on slots 70 to 75 and 79, are set for LCK. Neither input
  // has an LO frame. Both run at the full rate (Cm = Pm), so every GMP word
  // carries data whatever OMFI the design counts in the two frames after a
  // jump of the input's OMFI. The multiframes after the first boundary are
  // shortened by such jumps: the first to OMFI 0, 78 and 79, the others to
  // OMFI 0 and 76 to 79. The design decodes a JC only in a frame whose OMFI it
  // counts itself, so before the first boundary it sees the JC of slot 79 but
  // not of slot 78 (the first frame after the frame is found), in the first
  // short multiframe neither, and in the others both. The engine steps each
  // inserted Cm as if the multiframe were whole, so an update in a tributary
  // with a Cm in force lands at a phase of its own, which the bench works out
  // as the engine does.
  localparam int SLOT_FIRST_OMFI = MULTIFRAME - 4;
  localparam int SLOT_WIDE = 67;
  localparam int SLOT_NARROW = 13;
  localparam bit [12:0] PHASE_ALARM = 13'h0400;
  // each multiframe's first OMFI after its frame 0
  int slot_jump [4] = '{78, 76, 76, 76};
  int slot_last [2] = '{78, 79};
  int slot_index [2] = '{SLOT_WIDE, SLOT_NARROW};
  // first boundary after which the design has a Cm in force
  int slot_cm_from [2] = '{3, 1};
  // running LO phase of each tributary at the last boundary, and the Cm in
  // force after it
  int slot_position [2];
  int slot_mfas [2];
  int slot_cm [2];
  bit slot_landing [2];
  int slot_boundaries;

  function automatic void build_slot_actions();
    int slots[$];
    int boundary;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
    sources[0] = new(layout, SLOT_FIRST_OMFI);
    boundary = MULTIFRAME;
    foreach (slot_jump[i]) begin
      sources[0].jump_after[boundary] = boundary + slot_jump[i];
      boundary += MULTIFRAME;
    end
    foreach (slot_index[i]) begin
      slots.delete();
      if (i == 0) slot_range(slots, 0, 69);
      else slot_range(slots, 70, 75);
      slots.push_back(slot_last[i]);
      made = tributary(sources[0], slot_index[i], slots, real'(layout.pm), 0, 0);
      made.broken_fas_from = 0;
    end
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, 0.0);
    for (int l = 0; l < LANE_COUNT; l++) lanes[0].lane_skew[l] = LANE_PERIOD * ((3 * l) % 5);
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");
  endfunction

  function automatic void move_phase(int i, longint bytes);
    longint moved;
    moved = longint'(slot_position[i]) + bytes;
    slot_position[i] = int'(moved % LO_FRAME_BYTES);
    slot_mfas[i] = int'((slot_mfas[i] + moved / LO_FRAME_BYTES) % 256);
  endfunction

  // Next boundary as the output shows it. The phase of a tributary moves on
  // by its data bytes in the multiframe's frames, exact at Cm 0 and Pm, or
  // takes the landing phase. Every LO phase is 0 at the first boundary, as no
  // Cm was in force before it.
  task automatic wait_slot_boundary();
    int frames;
    for (int waited = 0; waited < 8 * layout.frame_cycles && checkers[0].multiframes <= slot_boundaries; waited++)
      @(posedge core_clk);
    if (checkers[0].multiframes <= slot_boundaries) begin
      bench_fail($sformatf("port 0: %0d boundaries seen, %0d expected", checkers[0].multiframes, slot_boundaries + 1));
      return;
    end
    frames = (slot_boundaries == 0) ? 0 : MULTIFRAME - slot_jump[slot_boundaries - 1] + 1;
    slot_boundaries++;
    foreach (slot_index[i]) begin
      if (slot_boundaries == 1) begin
        slot_position[i] = 0;
        slot_mfas[i] = 0;
      end
      else if (!slot_landing[i]) begin
        move_phase(i, longint'(sources[0].owner_of[slot_index[i]].width) * slot_cm[i] * frames * layout.passes / layout.pm);
      end
      slot_landing[i] = 0;
      slot_cm[i] = (slot_boundaries >= slot_cm_from[i]) ? layout.pm : 0;
    end
    wait_frame_place(0, 0, 2 * layout.row_words, 1);
  endtask

  // The phase word of the update that lands at the next boundary gives the
  // running phase of the last boundary moved on by the slot count times the
  // Cm in force, and announces the Cm of a whole multiframe of data words.
  task automatic check_landing(int i);
    bit [63:0] value;
    slot_landing[i] = 1;
    move_phase(i, longint'(sources[0].owner_of[slot_index[i]].width) * slot_cm[i]);
    ring_read(4, 16'h0400 + 16'(8 * slot_index[i]), value);
    if ($test$plusargs("verbose")) $display("%t port 0 tributary %0d: phase word %h", $realtime, slot_index[i], value);
    if (int'(value[27:14]) != slot_position[i] || int'(value[35:28]) != slot_mfas[i] || int'(value[13:0]) != layout.pm)
      bench_fail($sformatf("port 0 tributary %0d: update lands at position %0d, MFAS %0d, announcing Cm %0d; expected %0d, %0d and %0d",
                           slot_index[i], value[27:14], value[35:28], value[13:0], slot_position[i], slot_mfas[i], layout.pm));
    checkers[0].landing_position[slot_index[i]] = slot_position[i];
    checkers[0].landing_mfas[slot_index[i]] = slot_mfas[i];
  endtask

  // the last frame of a multiframe, after every update for its boundary
  task automatic wait_slot_updates();
    wait_frame_place(0, 79, 3 * layout.row_words, 8);
  endtask

  // Tributary 67 enters LCK alone at the third boundary, on every slot at
  // once, at the landing phase, with no phase alarm. It is disabled while
  // that entry is pending, so it returns to traffic through the next
  // multiframe, which passes its incoming JC, and no update lands at its last
  // boundary. Tributary 13 is enabled and locked after that entry, lands a boundary later
  // and stays in LCK.
  task automatic run_slot_actions();
    build_slot_actions();
    ring_period = config_ring_period;
    power_up();
    foreach (slot_index[i]) begin
      map_tributary(0, slot_index[i]);
      set_channel(0, slot_index[i], i == 0, i == 0, 0);
      slot_landing[i] = 0;
    end
    checkers[0].allowed[SLOT_WIDE] = 1 << MODE_LCK;
    slot_boundaries = 0;
    wait_normal(0, 0, 1, 4);
    strict(0, 0, 1);
    ring_write(hop_of(0), 16'h0100, 64'h1FFF);
    wait_slot_boundary();
    wait_slot_boundary();

    // entry of tributary 67, then its release
    wait_slot_updates();
    check_landing(0);
    set_channel(0, SLOT_WIDE, 0, 0, 0);
    wait_slot_boundary();
    check_tributary(0, SLOT_WIDE, MODE_LCK);
    check_alarms(0, PHASE_ALARM, 13'h0);
    set_channel(0, SLOT_NARROW, 1, 1, 0);
    checkers[0].allowed[SLOT_NARROW] = 1 << MODE_LCK;

    // the multiframe that passes the JC of tributary 67, and entry of tributary 13
    wait_slot_updates();
    foreach (slot_index[i]) check_landing(i);
    wait_slot_boundary();
    check_tributary(0, SLOT_WIDE, MODE_LCK);
    check_tributary(0, SLOT_NARROW, MODE_LCK);

    // tributary 67 back in traffic
    wait_slot_updates();
    check_landing(1);
    wait_slot_boundary();
    check_tributary(0, SLOT_WIDE, MODE_TRAFFIC);
    check_tributary(0, SLOT_NARROW, MODE_LCK);
    wait_frame_place(0, 1, 8, 2);
  endtask
