  // Ports 0, 2 and 3 carry one wide tributary each, on slots 0 to 28 and 79,
  // so that an LO frame lasts under three HO frames; the other ports stay
  // idle. Each is the only tributary of its LO hunter on its port, and every
  // other tributary is unused, so its LO state stays at hunting. The first LO
  // FAS after the first boundary starts in byte 3 of a GMP word in row 0,
  // where slots 0 to 15 share one output word, so its sixth byte is the ninth
  // byte of the tributary in that word.
  localparam int WIDE_PORTS = 3;
  localparam int WIDE_LOW_SLOTS = 29;
  localparam int WIDE_CM = 15000;
  localparam int WIDE_FIRST_OMFI = MULTIFRAME - 5;
  // pass of the first boundary frame that carries the first LO FAS
  localparam int WIDE_PASS = 24;
  // output words between the end of an LO FAS and the register reads
  localparam int READ_MARGIN = 40;

  int wide_port [WIDE_PORTS] = '{0, 2, 3};
  int wide_index [WIDE_PORTS] = '{10, 19, 43};

  // GMP data words among passes 1 to the given one of a multiframe
  function automatic longint data_words(longint passes_done, int cm);
    return passes_done * cm / layout.pm;
  endfunction

  // data words of a tributary from the first frame sent up to the first
  // boundary, whose frame is the first of a multiframe
  function automatic longint words_to_boundary(int first_omfi, int cm);
    return cm - data_words(longint'(first_omfi) * layout.passes, cm);
  endfunction

  // Sets the tributary's phase so that its LO FAS starts in byte 3 of the GMP
  // word in the given pass of the boundary frame, or the next pass with data,
  // and returns the data words of that frame before it.
  function automatic int place_first_fas(csf_tributary made, int first_omfi, int pass);
    longint bytes;
    while (data_words(pass + 1, WIDE_CM) == data_words(pass, WIDE_CM)) pass++;
    bytes = made.width * (words_to_boundary(first_omfi, WIDE_CM) + data_words(pass, WIDE_CM)) + 3;
    made.position = int'((LO_FRAME_BYTES - bytes % LO_FRAME_BYTES) % LO_FRAME_BYTES);
    made.lo_frame = 2 - int'((made.position + bytes) / LO_FRAME_BYTES);
    return int'(data_words(pass, WIDE_CM));
  endfunction

  // Frame (counted from the boundary frame) and output word of the data byte
  // that follows the given number of a tributary's data bytes after the
  // boundary, with its slots 0 to WIDE_LOW_SLOTS - 1 and 79.
  function automatic void byte_place(longint bytes, int width, output int frame, output int word);
    longint data_word;
    longint passes_done;
    int slot;
    int pass;
    data_word = bytes / width;
    slot = int'(bytes % width);
    if (slot == width - 1) slot = SLOTS - 1;
    frame = 0;
    while (data_words(longint'(frame + 1) * layout.passes, WIDE_CM) <= data_word) frame++;
    passes_done = longint'(frame) * layout.passes;
    while (data_words(passes_done + 1, WIDE_CM) <= data_word) passes_done++;
    pass = int'(passes_done) - frame * layout.passes;
    word = 0;
    for (int offset = 0; offset < layout.frame_bytes; offset++) begin
      if (layout.byte_slot[offset] == slot && layout.byte_pass[offset] == pass) begin
        word = offset / 16;
        break;
      end
    end
  endfunction

  function automatic void build_wide(output int fas_word);
    int slots[$];
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) port_running[p] = 0;
    foreach (wide_port[i]) begin
      int p;
      p = wide_port[i];
      port_running[p] = 1;
      sources[p] = new(layout, WIDE_FIRST_OMFI + p * MULTIFRAME * 3);
      slots.delete();
      slot_range(slots, 0, WIDE_LOW_SLOTS - 1);
      slots.push_back(SLOTS - 1);
      made = tributary(sources[p], wide_index[i], slots, real'(WIDE_CM), 0, 0);
      fas_word = place_first_fas(made, WIDE_FIRST_OMFI, WIDE_PASS);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
  endfunction

  // The lanes start once port 0's slots are written, and the other ports'
  // slots are written before the HO frame is found, since a slot mapped later
  // would count its positions from another pass than the others of its
  // tributary. The stream starts 2,048 bytes ahead of the second frame's FAS.
  task automatic start_wide_lanes();
    foreach (wide_port[i]) begin
      int p;
      p = wide_port[i];
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, $realtime);
      lanes[p].skip_bytes = layout.frame_bytes - 2048;
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      lanes[p].start_data(100);
    end
    lanes_running = 1;
  endtask

  // LO frame search on the wide tributaries after the first boundary: the LO
  // frame is declared at the LO FAS after the first one found. Then the HO
  // frame is lost, or found again at another phase, and a core reset clears
  // the tributary state of every port.
  task automatic run_lo_frames();
    int fas_word;
    int frame;
    int word;
    int third_frame;
    int third_word;
    longint fas_end;
    int lost_before [WIDE_PORTS];
    bit [63:0] value;
    build_wide(fas_word);
    ring_period = config_ring_period;
    power_up();
    lanes_running = 0;
    foreach (wide_port[i]) begin
      if (i == 1) start_wide_lanes();
      map_tributary(wide_port[i], wide_index[i]);
    end
    wait_normal(wide_port[0], wide_port[0], 1, 4);
    foreach (wide_port[i]) begin
      wait_normal(wide_port[i], wide_port[i], 1, 2);
      strict(wide_port[i], wide_port[i], 1);
    end

    // the second LO FAS after the boundary ends a whole LO frame after the first
    fas_end = longint'(WIDE_LOW_SLOTS + 1) * fas_word + 3 + LO_FRAME_BYTES + 5;
    byte_place(fas_end, WIDE_LOW_SLOTS + 1, frame, word);
    word += READ_MARGIN;
    if (word >= layout.frame_words) begin
      word -= layout.frame_words;
      frame++;
    end
    byte_place(fas_end + LO_FRAME_BYTES - 5, WIDE_LOW_SLOTS + 1, third_frame, third_word);
    if (third_frame * layout.frame_words + third_word <= frame * layout.frame_words + word)
      bench_fail("the reads would come after the third LO FAS");
    while (checkers[wide_port[0]].multiframes < 1) wait_cycles(100);
    wait_frame_place(wide_port[0], frame, word, frame + 2);
    foreach (wide_port[i]) begin
      ring_read(hop_of(wide_port[i]), 16'h0200 + 16'(wide_index[i]), value);
      if (!value[17])
        bench_fail($sformatf("port %0d tributary %0d: LO frame not declared at the LO FAS after the first one found",
                             wide_port[i], wide_index[i]));
    end
    foreach (wide_port[i]) check_tributary(wide_port[i], wide_index[i], MODE_TRAFFIC);

    // A lane reset loses the HO frame of ports 0 and 3, and the frame that
    // carries the third LO FAS is ODUk-AIS, whose LO FAS and MFAS keep the
    // input's place. Port 2 drops a stripe of its stream and gets a marker on
    // one lane, then on all four, so that its HO frame is found again two
    // words earlier, where its LO frame is searched again.
    foreach (wide_port[i]) begin
      checkers[wide_port[i]].allow_lost = 1;
      checkers[wide_port[i]].allow_mixed = 1;
      if (wide_port[i] == 2) begin
        lanes[2].slip_stripes = 1;
        lanes[2].inject_marker[1] = 1;
      end
      else begin
        lane_rst_n[wide_port[i]][1] = 0;
      end
    end
    wait_cycles(200);
    for (int l = 0; l < LANE_COUNT; l++) lanes[2].inject_marker[l] = 1;
    wait_frame_place(wide_port[0], third_frame, 0, third_frame - frame + 1);
    wait_cycles(20);
    foreach (wide_port[i]) lost_before[i] = checkers[wide_port[i]].frames_lost;
    wait_frame_place(wide_port[0], third_frame + 1, 0, 2);
    wait_cycles(20);
    foreach (wide_port[i]) begin
      if (wide_port[i] != 2 && checkers[wide_port[i]].frames_lost == lost_before[i])
        bench_fail($sformatf("port %0d: frame with OMFI %0d, which carries the third LO FAS, is not the lost-frame signal",
                             wide_port[i], third_frame));
    end
    check_port_state(2, 10'h020, 10'h020);
    ring_read(hop_of(2), 16'h0200 + 16'(wide_index[1]), value);
    if (value[17]) bench_fail($sformatf("port 2 tributary %0d: LO frame kept when the HO frame moved", wide_index[1]));

    // core reset: no tributary is in LO frame or has a Cm in force
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1;
    repeat (10) @(posedge ring_clk);
    foreach (wide_port[i]) begin
      ring_read(hop_of(wide_port[i]), 16'h0200 + 16'(wide_index[i]), value);
      if (value[17] || value[13:0] != 0)
        bench_fail($sformatf("port %0d tributary %0d reads LO frame %0d, Cm in force %0d after a core reset",
                             wide_port[i], wide_index[i], value[17], value[13:0]));
    end
  endtask
