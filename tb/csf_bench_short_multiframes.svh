  // Every port carries one tributary on slots 71 to 78, one in each byte lane,
  // at the full rate (Cm = Pm), set for an ODUk action: LCK, OCI, or ODUk-AIS
  // where the channel is only enabled, as its input has no LO frame. After the
  // first boundary the input's OMFI jumps from 0 to 78, and after the second
  // from 0 to 76, so the next two multiframes are three and five frames long.
  // The design takes up the received OMFI within two frames of a jump, tracks
  // the tributary over the second multiframe, decodes its JC in frame 78 of
  // the third, and the update lands at the fourth boundary. At the full rate
  // every GMP word carries data, whatever OMFI the design counts meanwhile.
  // Port 0's tributary also takes slot 70, which byte lane 6 carries in rows
  // 0 and 2. Port 0 adds a tributary in traffic on slot 79 whose Cm steps
  // between 14,528 and 14,529, with Cm bit 7 set in both. The design misses
  // its JC while it takes up the first jump, and its JC in frame 79 of the
  // third multiframe announces an increment, which is in force after the
  // landing.
  localparam int SHORT_FIRST_OMFI = MULTIFRAME - 4;
  int short_jump [2] = '{78, 76};
  localparam int SHORT_BOUNDARIES = 3;
  int short_index [PORTS] = '{3, 17, 29, 44, 52, 61, 70, 79};
  localparam int STEP_INDEX = 9;
  localparam real STEP_CM = 14528.5;

  function automatic int short_mode(int port);
    case (port % 3)
      0: return MODE_LCK;
      1: return MODE_OCI;
      default: return MODE_AIS;
    endcase
  endfunction

  function automatic void build_short_multiframes();
    int slots[$];
    int first;
    int boundary;
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    for (int p = 0; p < PORTS; p++) begin
      first = SHORT_FIRST_OMFI + p * MULTIFRAME * 3;
      sources[p] = new(layout, first);
      boundary = first + MULTIFRAME - SHORT_FIRST_OMFI;
      foreach (short_jump[i]) begin
        sources[p].jump_after[boundary] = boundary + short_jump[i];
        boundary += MULTIFRAME;
      end
      slots.delete();
      slot_range(slots, (p == 0) ? 70 : 71, 78);
      made = tributary(sources[p], short_index[p], slots, real'(layout.pm), 0, 0);
      made.broken_fas_from = 0;
      // the lower Cm in even multiframes, so that the third one announces an increment
      if (p == 0) begin
        slots = '{79};
        made = tributary(sources[p], STEP_INDEX, slots, STEP_CM, 5000, 40);
        made.cm_phase = 0.0;
      end
      lanes[p] = new(sources[p], LANE_PERIOD, core_period, 0.0);
      for (int l = 0; l < LANE_COUNT; l++) lanes[p].lane_skew[l] = LANE_PERIOD * ((p + 3 * l) % 5);
      checkers[p] = new($sformatf("port %0d", p), sources[p]);
      checkers[p].verbose = $test$plusargs("verbose");
    end
  endfunction

  task automatic run_short_multiframes();
    int mode;
    int index;
    build_short_multiframes();
    ring_period = config_ring_period;
    power_up();
    for (int p = 0; p < PORTS; p++) begin
      index = short_index[p];
      mode = short_mode(p);
      map_tributary(p, index);
      set_channel(p, index, 1, mode == MODE_LCK, mode == MODE_OCI);
      checkers[p].allowed[index] = 1 << mode;
      // the replacement's LO phase is the engine's, so it is followed from its FAS
      checkers[p].free_phase[index] = 1;
    end
    map_tributary(0, STEP_INDEX);
    wait_normal(0, PORTS - 1, 1, 4);
    strict(0, PORTS - 1, 1);

    // traffic through the short multiframes
    for (int waited = 0; waited < 12 * layout.frame_cycles && checkers[0].multiframes < SHORT_BOUNDARIES; waited++)
      @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      if (checkers[p].multiframes != SHORT_BOUNDARIES)
        bench_fail($sformatf("port %0d: %0d boundaries seen, %0d expected", p, checkers[p].multiframes, SHORT_BOUNDARIES));
    end

    // the replacement in the first words after the landing
    for (int p = 0; p < PORTS; p++) wait_frame_place(p, 0, 2 * layout.row_words, 1);
    for (int p = 0; p < PORTS; p++) begin
      index = short_index[p];
      mode = short_mode(p);
      if (checkers[p].miss_normal[index][MODE_TRAFFIC] == 0)
        bench_fail($sformatf("port %0d tributary %0d: still in traffic after the landing", p, index));
      if (checkers[p].miss_normal[index][mode])
        bench_fail($sformatf("port %0d tributary %0d: not carrying %s after the landing", p, index, mode_name(mode)));
      check_tributary(p, index, mode);
    end
    check_tributary(0, STEP_INDEX, MODE_TRAFFIC);
  endtask
