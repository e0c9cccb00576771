  // Port 0 alone. Tributary 67, a Fibre Channel client on slots 0 to 58, 60
  // to 69 and 77, is set for its failure action, and tributary 13, an ODUk on
  // slots 70 to 76, and tributary 40, one on slot 59, for LCK. No input has an
  // LO frame, so tributary 67 gets NOS. All run at the full rate (Cm = Pm),
  // so every GMP word carries data whatever OMFI the design counts in the two
  // frames after a jump of the input's OMFI. The multiframes after the first
  // boundary are shortened by such jumps: the first to OMFI 0, 57 to 59, 78
  // and 79, the second to OMFI 0, 57 to 59 and 74 to 79, the others to OMFI 0,
  // 78 and 79. The design decodes a JC only in a frame whose OMFI it counts
  // itself, so it sees the JC of slot 59 in the first two short multiframes
  // and that of slots 76 and 77 in the second alone.
  localparam int SLOT_FIRST_OMFI = MULTIFRAME - 3;
  localparam int SLOT_WIDE = 67;
  localparam int SLOT_NARROW = 13;
  localparam int SLOT_SINGLE = 40;
  localparam bit [12:0] SLOT_PHASE_ALARM = 13'h0400;
  // jumps of the input, each within one multiframe, from one OMFI to another
  localparam int SLOT_JUMPS = 6;
  int slot_jump_multiframe [SLOT_JUMPS] = '{1, 1, 2, 2, 3, 4};
  int slot_jump_from [SLOT_JUMPS] = '{0, 59, 0, 59, 0, 0};
  int slot_jump_to [SLOT_JUMPS] = '{57, 78, 57, 74, 78, 78};
  int slot_index [3] = '{SLOT_WIDE, SLOT_NARROW, SLOT_SINGLE};
  int slot_mode [3] = '{MODE_NOS, MODE_LCK, MODE_LCK};
  // Cm in force over the multiframe before the first landing: tributary 40
  // has one from its JC in the first short multiframe
  int slot_entry_cm [3];
  // LO phase of each tributary's last landing
  int slot_position [3];
  int slot_mfas [3];

  function automatic void build_slot_actions();
    int slots[$];
    int base;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
    sources[0] = new(layout, SLOT_FIRST_OMFI);
    for (int i = 0; i < SLOT_JUMPS; i++) begin
      base = MULTIFRAME * slot_jump_multiframe[i];
      sources[0].jump_after[base + slot_jump_from[i]] = base + slot_jump_to[i];
    end
    foreach (slot_index[i]) begin
      slots.delete();
      if (i == 0) begin
        slot_range(slots, 0, 58);
        slot_range(slots, 60, 69);
        slots.push_back(77);
      end
      else if (i == 1) begin
        slot_range(slots, 70, 76);
      end
      else begin
        slots.push_back(59);
      end
      made = tributary(sources[0], slot_index[i], slots, real'(layout.pm), 0, 0);
      made.broken_fas_from = 0;
      if (slot_mode[i] == MODE_NOS) made.client_type = 2;
      slot_entry_cm[i] = (i == 2) ? layout.pm : 0;
    end
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, 0.0);
    for (int l = 0; l < LANE_COUNT; l++) lanes[0].lane_skew[l] = LANE_PERIOD * ((3 * l) % 5);
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");
  endfunction

  // The phase word of the update that lands at the next boundary: the phase
  // of the last landing moved on by the slot count times the Cm in force, as
  // if the multiframe were whole. The first update comes when the LO position
  // has not moved since reset, as no Cm was in force before the multiframe in
  // flight, and the next moves on by the Cm that the first announced.
  task automatic check_slot_landing(int i, bit first);
    bit [63:0] value;
    longint moved;
    if (first) begin
      slot_position[i] = 0;
      slot_mfas[i] = 0;
    end
    moved = longint'(slot_position[i]) + longint'(sources[0].owner_of[slot_index[i]].width) * (first ? slot_entry_cm[i] : layout.pm);
    slot_position[i] = int'(moved % LO_FRAME_BYTES);
    slot_mfas[i] = int'((slot_mfas[i] + moved / LO_FRAME_BYTES) % 256);
    ring_read(4, 16'h0400 + 16'(8 * slot_index[i]), value);
    if (int'(value[27:14]) != slot_position[i] || int'(value[35:28]) != slot_mfas[i] || int'(value[13:0]) != layout.pm)
      bench_fail($sformatf("port 0 tributary %0d: update lands at position %0d, MFAS %0d, announcing Cm %0d; expected %0d, %0d and %0d",
                           slot_index[i], value[27:14], value[35:28], value[13:0], slot_position[i], slot_mfas[i], layout.pm));
    checkers[0].landing_position[slot_index[i]] = slot_position[i];
    checkers[0].landing_mfas[slot_index[i]] = slot_mfas[i];
  endtask

  // the last frame of a multiframe, after the updates for its boundary
  task automatic wait_slot_updates(int boundaries);
    while (checkers[0].multiframes < boundaries) wait_cycles(100);
    wait_frame_place(0, 79, 3 * layout.row_words, 12);
  endtask

  task automatic wait_slot_boundary(int boundaries);
    for (int waited = 0; waited < 8 * layout.frame_cycles && checkers[0].multiframes < boundaries; waited++)
      @(posedge core_clk);
    if (checkers[0].multiframes < boundaries)
      bench_fail($sformatf("port 0: %0d boundaries seen, %0d expected", checkers[0].multiframes, boundaries));
    wait_frame_place(0, 0, 2 * layout.row_words, 1);
    foreach (slot_index[i]) check_tributary(0, slot_index[i], slot_mode[i]);
  endtask

  // Every tributary enters its action at the third boundary, on every slot at
  // once. Tributaries 67 and 13 land at their running phase. Tributary 40
  // lands a whole multiframe of data on, while its running phase moved
  // through ten frames only, in the same LO frame, so the phase alarm is set
  // by the position alone. The next update of each lands at the fourth
  // boundary. All are disabled while it is pending, and the engine cannot
  // switch them back before it sees their next JC, so the fifth boundary lands
  // no update: every slot keeps its action and its running phase, and the
  // alarm stays clear.
  task automatic run_slot_actions();
    build_slot_actions();
    ring_period = config_ring_period;
    power_up();
    foreach (slot_index[i]) begin
      map_tributary(0, slot_index[i]);
      set_channel(0, slot_index[i], 1, slot_mode[i] == MODE_LCK, 0);
      checkers[0].allowed[slot_index[i]] = 1 << slot_mode[i];
    end
    wait_normal(0, 0, 1, 4);
    strict(0, 0, 1);
    ring_write(hop_of(0), 16'h0100, 64'h1FFF);

    // entry
    wait_slot_updates(2);
    foreach (slot_index[i]) check_slot_landing(i, 1);
    wait_slot_boundary(3);
    check_alarms(0, SLOT_PHASE_ALARM, SLOT_PHASE_ALARM);
    ring_write(hop_of(0), 16'h0100, 64'h1FFF);

    // the next Cm
    wait_slot_updates(3);
    foreach (slot_index[i]) begin
      check_slot_landing(i, 0);
      set_channel(0, slot_index[i], 0, 0, 0);
    end
    wait_slot_boundary(4);
    ring_write(hop_of(0), 16'h0100, 64'h1FFF);

    // a boundary without an update
    wait_slot_boundary(5);
    check_alarms(0, SLOT_PHASE_ALARM, 13'h0);
    wait_frame_place(0, 1, 8, 2);
  endtask

  // Port 0 alone, with the jumps of slot_actions in the first two
  // multiframes only. Tributary 13, an Ethernet client on slots 35 to 58 and
  // 60 to 76, and tributary 67, a Fibre Channel client on slots 0 to 34 and
  // 77, both at the full rate and without an LO frame, enter local fault and
  // NOS at the third boundary at LO position 0 and MFAS 0, as in
  // slot_actions. The third multiframe is whole, and in it both replacements
  // reach the PSI byte of their LO frame with MFAS 2 within seven frames.
  int client_index [2] = '{13, 67};
  int client_mode [2] = '{MODE_LOCAL_FAULT, MODE_NOS};
  localparam int CLIENT_FRAMES = 10;

  task automatic run_client_psi();
    int slots[$];
    int base;
    csf_tributary made;
    bit [63:0] value;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
    sources[0] = new(layout, SLOT_FIRST_OMFI);
    for (int i = 0; i < SLOT_JUMPS; i++) begin
      if (slot_jump_multiframe[i] > 2) continue;
      base = MULTIFRAME * slot_jump_multiframe[i];
      sources[0].jump_after[base + slot_jump_from[i]] = base + slot_jump_to[i];
    end
    foreach (client_index[i]) begin
      slots.delete();
      if (i == 0) begin
        slot_range(slots, 35, 58);
        slot_range(slots, 60, 76);
      end
      else begin
        slot_range(slots, 0, 34);
        slots.push_back(77);
      end
      made = tributary(sources[0], client_index[i], slots, real'(layout.pm), 0, 0);
      made.broken_fas_from = 0;
      made.client_type = (client_mode[i] == MODE_LOCAL_FAULT) ? 1 : 2;
    end
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, 0.0);
    for (int l = 0; l < LANE_COUNT; l++) lanes[0].lane_skew[l] = LANE_PERIOD * ((3 * l) % 5);
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");

    ring_period = config_ring_period;
    power_up();
    foreach (client_index[i]) begin
      map_tributary(0, client_index[i]);
      set_channel(0, client_index[i], 1, 0, 0);
      checkers[0].allowed[client_index[i]] = 1 << client_mode[i];
    end
    wait_normal(0, 0, 1, 4);
    strict(0, 0, 1);

    // entry at the third boundary, at LO position 0 and MFAS 0
    wait_slot_updates(2);
    foreach (client_index[i]) begin
      ring_read(4, 16'h0400 + 16'(8 * client_index[i]), value);
      if (value[35:14] != 0 || int'(value[13:0]) != layout.pm)
        bench_fail($sformatf("port 0 tributary %0d: update lands at position %0d, MFAS %0d, announcing Cm %0d; expected 0, 0 and %0d",
                             client_index[i], value[27:14], value[35:28], value[13:0], layout.pm));
      checkers[0].landing_position[client_index[i]] = 0;
      checkers[0].landing_mfas[client_index[i]] = 0;
    end
    for (int waited = 0; waited < 8 * layout.frame_cycles && checkers[0].multiframes < 3; waited++) @(posedge core_clk);
    if (checkers[0].multiframes < 3) bench_fail($sformatf("port 0: %0d boundaries seen, 3 expected", checkers[0].multiframes));
    wait_frame_place(0, 0, 2 * layout.row_words, 1);
    foreach (client_index[i]) check_tributary(0, client_index[i], client_mode[i]);

    // PSI[2] of both replacements
    for (int waited = 0; waited < CLIENT_FRAMES * layout.frame_cycles; waited++) begin
      if (checkers[0].csf_checked[client_index[0]] > 0 && checkers[0].csf_checked[client_index[1]] > 0) break;
      @(posedge core_clk);
    end
    foreach (client_index[i]) begin
      $display("port 0 tributary %0d, %s: PSI[2] at LO MFAS 2 checked %0d times", client_index[i], mode_name(client_mode[i]),
               checkers[0].csf_checked[client_index[i]]);
      if (checkers[0].csf_checked[client_index[i]] == 0)
        bench_fail($sformatf("port 0 tributary %0d: no PSI[2] of the %s replacement checked within %0d frames of the boundary",
                             client_index[i], mode_name(client_mode[i]), CLIENT_FRAMES));
      expect_mode(0, client_index[i], client_mode[i]);
    end
    wait_frames(1);
  endtask
