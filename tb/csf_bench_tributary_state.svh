  // Port 0 alone carries six tributaries at the full rate (Cm = Pm), so that
  // every GMP word holds data whatever OMFI the design counts after a jump of
  // the input's OMFI. Three have twenty slots and an LO frame each, and fall
  // to three different LO hunters; their JC comes in frames 77 to 79, the
  // first ones that the design decodes after it finds the HO frame. Three on
  // slots 1 to 3 have no LO frame and are set for LCK, OCI and ODUk-AIS.
  localparam int STATE_FIRST_OMFI = MULTIFRAME - 7;
  localparam int HUNTED = 3;
  localparam int HUNTED_WIDTH = 20;
  int hunted_index [HUNTED] = '{12, 2, 51};
  int hunted_stat [HUNTED] = '{6, 5, 3};
  localparam int ACTIONS = 3;
  int replaced_index [ACTIONS] = '{75, 67, 41};
  int replaced_kind [ACTIONS] = '{MODE_LCK, MODE_OCI, MODE_AIS};
  // After the first boundary the input's OMFI jumps from 0 to 78, and the
  // design takes it up in the second frame, so frames 1 and 2 of its count
  // carry the JC of slots 78 and 79. The slots of the tributaries set for an
  // action are mapped only after that. After the second boundary the design
  // decodes their JC in frames 1 to 3, one a frame, so the three updates go
  // out in that order. Then the input jumps from 3 to 78, which the design
  // takes up just ahead of the third boundary, where all three land.
  int state_jump_from [2] = '{MULTIFRAME, 2 * MULTIFRAME + 3};
  int state_jump_to [2] = '{MULTIFRAME + 78, 2 * MULTIFRAME + 78};
  localparam int LANDING_FRAME = 3 * MULTIFRAME;
  // pass of the first boundary frame that carries the first LO FAS of the
  // first hunted tributary after it
  localparam int HUNT_PASS = 24;
  localparam int STATE_MARGIN = 40;
  // highest slots of the second hunted tributary mapped again after the core
  // reset
  localparam int REMAPPED = 5;

  bit watch_on;
  int watch_owner;
  int watch_word;
  int watch_frames;
  int watch_errors;

  // nineteen slots from slot 17 on, and the highest one of 77 to 79
  function automatic void hunted_slots(int which, ref int slots[$]);
    slots.delete();
    slot_range(slots, 17 + (HUNTED_WIDTH - 1) * which, 16 + (HUNTED_WIDTH - 1) * (which + 1));
    slots.push_back(SLOTS - 1 - which);
  endfunction

  // frame number of the input frame that comes the given number of frames
  // after the first boundary frame
  function automatic int frame_after_boundary(int frames);
    int number;
    number = MULTIFRAME;
    repeat (frames) begin
      if (sources[0].jump_after.exists(number)) number = sources[0].jump_after[number];
      else number++;
    end
    return number;
  endfunction

  // frame (counted from the first boundary frame) and output word of a byte of
  // the first hunted tributary, counted from the start of that frame
  function automatic void hunted_place(longint bytes, output int frame, output int word);
    int slots[$];
    longint data_word;
    int place;
    int slot;
    int pass;
    hunted_slots(0, slots);
    data_word = bytes / HUNTED_WIDTH;
    place = int'(bytes % HUNTED_WIDTH);
    slot = slots[place];
    frame = int'(data_word / layout.passes);
    pass = int'(data_word % layout.passes);
    word = 0;
    for (int offset = 0; offset < layout.frame_bytes; offset++) begin
      if (layout.byte_slot[offset] == slot && layout.byte_pass[offset] == pass) begin
        word = offset / 16;
        break;
      end
    end
  endfunction

  // Sets the LO phase of the first hunted tributary so that its LO FAS starts
  // in byte 3 of its GMP word in HUNT_PASS of the first boundary frame, and
  // returns the tributary's bytes of that frame before it. The word with
  // slots 16 to 31 then holds the sixth FAS byte, and byte lane 1 is the
  // lowest one of the tributary there, as slot 16 is unused.
  function automatic longint place_hunted_fas(csf_tributary made);
    longint bytes;
    longint lead;
    lead = longint'(made.width) * HUNT_PASS + 3;
    bytes = longint'(made.width) * (MULTIFRAME - STATE_FIRST_OMFI) * layout.passes + lead;
    made.position = int'((LO_FRAME_BYTES - bytes % LO_FRAME_BYTES) % LO_FRAME_BYTES);
    made.lo_frame = 2 - int'((made.position + bytes) / LO_FRAME_BYTES);
    return lead;
  endfunction

  function automatic void build_tributary_state(output longint fas_start);
    int slots[$];
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) port_running[p] = (p == 0);
    sources[0] = new(layout, STATE_FIRST_OMFI);
    foreach (state_jump_from[i]) sources[0].jump_after[state_jump_from[i]] = state_jump_to[i];
    for (int i = 0; i < HUNTED; i++) begin
      hunted_slots(i, slots);
      made = tributary(sources[0], hunted_index[i], slots, real'(layout.pm), 0, 0);
      made.stat = hunted_stat[i];
      if (i == 0) fas_start = place_hunted_fas(made);
    end
    for (int i = 0; i < ACTIONS; i++) begin
      slots = '{1 + i};
      made = tributary(sources[0], replaced_index[i], slots, real'(layout.pm), 0, 0);
      made.broken_fas_from = 0;
    end
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");
  endfunction

  task automatic wait_input_frame(int number, int word, int frames);
    for (int waited = 0; waited < frames * layout.frame_cycles; waited++) begin
      if (checkers[0].frame_open && checkers[0].record != null && checkers[0].record.number == number
          && checkers[0].word >= word) return;
      @(posedge core_clk);
    end
    bench_fail($sformatf("port 0: input frame %0d not seen at the output", number));
  endtask

  // waits for the place that lies STATE_MARGIN words after a byte of the
  // first hunted tributary
  task automatic wait_hunted_byte(longint bytes);
    int frame;
    int word;
    hunted_place(bytes, frame, word);
    word += STATE_MARGIN;
    if (word >= layout.frame_words) begin
      word -= layout.frame_words;
      frame++;
    end
    wait_input_frame(frame_after_boundary(frame), word, frame + 10);
  endtask

  // LO in frame, and the STAT unless it is given as -1
  task automatic check_hunted(int which, string moment, int stat);
    bit [63:0] value;
    ring_read(hop_of(0), 16'h0200 + 16'(hunted_index[which]), value);
    if (!value[17] || (stat >= 0 && int'(value[16:14]) != stat))
      bench_fail($sformatf("port 0 tributary %0d %s: LO frame %0d, STAT %0d", hunted_index[which], moment,
                           value[17], value[16:14]));
  endtask

  // no byte of the watched tributary's slots other than zero
  always @(posedge core_clk) begin
    if (watch_on && core_rst_n && tx_valid[0] === 1'b1) begin
      if (tx_frame[0] === 1'b1) begin
        watch_word = 0;
        watch_frames++;
      end
      if (watch_frames > 0 && watch_word < layout.frame_words) begin
        for (int lane = 0; lane < 16; lane++) begin
          int slot;
          bit [7:0] got;
          slot = layout.byte_slot[16 * watch_word + lane];
          got = tx_data[0][8 * lane +: 8];
          if (slot >= 0 && sources[0].slot_owner[slot] == watch_owner && got != 8'h00) begin
            watch_errors++;
            if (watch_errors <= 5)
              bench_fail($sformatf("port 0: slot %0d carries %02x in word %0d of a lost frame after core reset, with Cm 0 in force",
                                   slot, got, watch_word));
          end
        end
      end
      watch_word++;
    end
  end

  // LO frame search by three hunters, the STAT of each tributary in LO frame,
  // and three updates of different actions landing at one boundary. Then a
  // core reset, with the HO frame lost, clears the tributary state: a
  // tributary mapped again while the frame is still lost is ODUk-AIS with Cm
  // 0 in force, so all of its bytes are stuff.
  task automatic run_tributary_state();
    longint fas_start;
    int slots[$];
    int index;
    bit [63:0] value;
    build_tributary_state(fas_start);
    ring_period = config_ring_period;
    power_up();
    // The HO frame is found about a frame and a half after the lanes start,
    // and the first hunted tributary is mapped well ahead of that, so that
    // all its slots count their positions from the same pass.
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, $realtime);
    lanes[0].skip_bytes = layout.frame_bytes - 2048;
    for (int l = 0; l < LANE_COUNT; l++) lanes[0].lane_skew[l] = LANE_PERIOD * ((3 * l) % 5);
    lanes[0].start_data(100);
    foreach (hunted_index[i]) map_tributary(0, hunted_index[i]);
    foreach (replaced_index[i]) begin
      index = replaced_index[i];
      set_channel(0, index, 1, replaced_kind[i] == MODE_LCK, replaced_kind[i] == MODE_OCI);
      checkers[0].allowed[index] = 1 << replaced_kind[i];
      checkers[0].free_phase[index] = 1;
    end
    wait_normal(0, 0, 1, 4);
    strict(0, 0, 1);

    // slots set for an action, after the JC in frame 2 of the design's count
    wait_input_frame(frame_after_boundary(2), 3 * layout.row_words, 8);
    foreach (replaced_index[i]) map_tributary(0, replaced_index[i]);

    // in LO frame at the second LO FAS after the boundary
    wait_hunted_byte(fas_start + LO_FRAME_BYTES + 5);
    check_hunted(0, "at the LO FAS after the first one found", -1);

    // the landing
    wait_input_frame(LANDING_FRAME, STATE_MARGIN, 10);
    foreach (replaced_index[i]) check_tributary(0, replaced_index[i], replaced_kind[i]);
    foreach (hunted_index[i]) check_hunted(i, "at the landing", hunted_stat[i]);

    // core reset while the HO frame is lost
    checkers[0].allow_lost = 1;
    checkers[0].allow_mixed = 1;
    lane_rst_n[0][1] = 0;
    @(negedge core_clk);
    core_rst_n = 0;
    watch_owner = hunted_index[1];
    watch_frames = 0;
    watch_errors = 0;
    watch_on = 1;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1;
    repeat (10) @(posedge ring_clk);
    foreach (hunted_index[i]) begin
      ring_read(hop_of(0), 16'h0200 + 16'(hunted_index[i]), value);
      if (value[20:0] != 0)
        bench_fail($sformatf("port 0 tributary %0d reads action %0d, LO frame %0d, STAT %0d, Cm in force %0d after a core reset",
                             hunted_index[i], value[20:18], value[17], value[16:14], value[13:0]));
    end
    ring_read(hop_of(0), 16'h0200 + 16'(replaced_index[0]), value);
    if (value[20:18] != 0)
      bench_fail($sformatf("port 0 tributary %0d: action %0d in force after a core reset", replaced_index[0], value[20:18]));
    hunted_slots(1, slots);
    for (int i = HUNTED_WIDTH - REMAPPED; i < HUNTED_WIDTH; i++)
      ring_write(hop_of(0), 16'(slots[i]), {56'h0, 1'b1, 7'(hunted_index[1])});
    wait_cycles(layout.frame_cycles / 4);
    watch_on = 0;
    if (watch_frames == 0) bench_fail("port 0: no output frame after the core reset");
  endtask
