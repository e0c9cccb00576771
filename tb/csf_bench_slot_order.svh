  // Ports 0 and 2 carry the wide tributary of lo_frames (slots 0 to 28 and
  // 79, Cm 15,000), and the other ports stay idle. Before the first boundary
  // only part of each is mapped: slot 79 on port 0, and slots 1 to 28 and 79
  // on port 2. Both JCs are decoded in the frame ahead of the boundary, so
  // both Cm are in force when the rest joins after it. Port 0 then writes
  // slots 28 down to 0, highest first, and port 2 adds slot 0 to its running
  // tributary. The first LO FAS comes in frame 2 of the multiframe, after the
  // last of these writes.
  localparam int ORDER_PORTS = 2;
  localparam int ORDER_FIRST_OMFI = MULTIFRAME - 5;
  localparam int ORDER_FAS_FRAME = 2;
  localparam int ORDER_ADDED_SLOT = 0;

  int order_port [ORDER_PORTS] = '{0, 2};
  int order_index [ORDER_PORTS] = '{10, 19};

  function automatic void build_slot_order(output int fas_word);
    int slots[$];
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) port_running[p] = 0;
    foreach (order_port[i]) begin
      int p;
      p = order_port[i];
      port_running[p] = 1;
      sources[p] = new(layout, ORDER_FIRST_OMFI + p * MULTIFRAME * 3);
      slots.delete();
      slot_range(slots, 0, WIDE_LOW_SLOTS - 1);
      slots.push_back(SLOTS - 1);
      made = tributary(sources[p], order_index[i], slots, real'(WIDE_CM), 0, 0);
      fas_word = place_first_fas(made, ORDER_FIRST_OMFI, ORDER_FAS_FRAME * layout.passes + WIDE_PASS);
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
  endfunction

  // one slot of a tributary in the slot map; the checker knows the whole
  // tributary from the start, which in traffic shows the same output
  task automatic map_slot(int port, int index, int slot);
    ring_write(hop_of(port), 16'(slot), {56'h0, 1'b1, 7'(index)});
  endtask

  task automatic run_slot_order();
    int fas_word;
    int frame;
    int word;
    int third_frame;
    int third_word;
    longint fas_end;
    int lost_before [ORDER_PORTS];
    bit [63:0] value;
    build_slot_order(fas_word);
    ring_period = config_ring_period;
    power_up();
    map_slot(0, order_index[0], SLOTS - 1);
    for (int slot = 0; slot < WIDE_LOW_SLOTS; slot++)
      if (slot != ORDER_ADDED_SLOT) map_slot(2, order_index[1], slot);
    map_slot(2, order_index[1], SLOTS - 1);
    foreach (order_port[i]) checkers[order_port[i]].map_tributary(sources[order_port[i]].owner_of[order_index[i]]);
    wait_normal(0, 0, 1, 6);
    wait_normal(2, 2, 1, 2);
    strict(0, 0, 1);
    strict(2, 2, 1);

    // the rest of the slots, with the Cm in force
    while (checkers[0].multiframes < 1) wait_cycles(50);
    foreach (order_port[i]) check_tributary(order_port[i], order_index[i], MODE_TRAFFIC);
    for (int slot = WIDE_LOW_SLOTS - 1; slot >= 0; slot--) map_slot(0, order_index[0], slot);
    map_slot(2, order_index[1], ORDER_ADDED_SLOT);
    if (checkers[0].frame_omfi >= ORDER_FAS_FRAME)
      bench_fail($sformatf("slot writes ended in frame %0d of the multiframe, at or after the first LO FAS", checkers[0].frame_omfi));

    // LO frame declared at the LO FAS after the first one
    fas_end = longint'(WIDE_LOW_SLOTS + 1) * fas_word + 3 + LO_FRAME_BYTES + 5;
    byte_place(fas_end, WIDE_LOW_SLOTS + 1, frame, word);
    word += READ_MARGIN;
    if (word >= layout.frame_words) begin
      word -= layout.frame_words;
      frame++;
    end
    byte_place(fas_end + LO_FRAME_BYTES - 5, WIDE_LOW_SLOTS + 1, third_frame, third_word);
    wait_frame_place(0, frame, word, frame + 2);
    foreach (order_port[i]) begin
      ring_read(hop_of(order_port[i]), 16'h0200 + 16'(order_index[i]), value);
      if (!value[17])
        bench_fail($sformatf("port %0d tributary %0d: LO frame not declared at the LO FAS after the first one found",
                             order_port[i], order_index[i]));
      check_tributary(order_port[i], order_index[i], MODE_TRAFFIC);
    end

    // ODUk-AIS while the HO frame is lost, with the LO FAS of the frame that
    // carries the third one at the input's place
    foreach (order_port[i]) begin
      checkers[order_port[i]].allow_lost = 1;
      checkers[order_port[i]].allow_mixed = 1;
      lane_rst_n[order_port[i]][1] = 0;
    end
    wait_frame_place(0, third_frame, 0, third_frame - frame + 1);
    wait_cycles(20);
    foreach (order_port[i]) lost_before[i] = checkers[order_port[i]].frames_lost;
    wait_frame_place(0, third_frame + 1, 0, 2);
    wait_cycles(20);
    foreach (order_port[i]) begin
      if (checkers[order_port[i]].frames_lost == lost_before[i])
        bench_fail($sformatf("port %0d tributary %0d: frame with OMFI %0d, which carries the third LO FAS, is not ODUk-AIS at the input's LO phase",
                             order_port[i], order_index[i], third_frame));
      if (!checkers[order_port[i]].lost_mode_seen[order_index[i]][MODE_AIS])
        bench_fail($sformatf("port %0d tributary %0d: no ODUk-AIS seen while the HO frame was lost", order_port[i], order_index[i]));
    end
  endtask
