  localparam real LANE_PERIOD = 2.3464;
  localparam real RING_PERIOD = 10.0;

  localparam int RING_DONE = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_TIMEOUT = 2;
  localparam int RING_TIMEOUT_CYCLES = 80;

  real core_period;
  real ring_period;
  real core_half;
  longint core_half_fs;
  real time_limit;
  int bench_errors;

  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [33:0] scan_in;
  wire [33:0] scan_out;
  logic lane_clk [PORTS][LANE_COUNT];
  logic lane_rst_n [PORTS][LANE_COUNT];
  logic [65:0] lane_data [PORTS][LANE_COUNT];
  real lane_period [PORTS][LANE_COUNT];
  real lane_phase [PORTS][LANE_COUNT];
  // blocks still to be sent with an invalid sync header
  int bad_headers [PORTS][LANE_COUNT];
  bit lanes_running;
  bit wait_for_clear;
  bit port_running [PORTS];
  bit clocks_ready;
  logic [15:0] ring_in_data;
  logic ring_in_frame;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [127:0] tx_data [PORTS];
  wire tx_valid [PORTS];
  wire tx_frame [PORTS];

  csf_layout layout;
  csf_ho_source sources [PORTS];
  csf_lane_source lanes [PORTS];
  csf_port_checker checkers [PORTS];

  // clocks
  initial begin
    core_clk = 0;
    ring_clk = 0;
    scan_clk = 0;
    wait (clocks_ready);
    fork
      forever #(core_half) core_clk = ~core_clk;
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
    join
  end

  for (genvar p = 0; p < PORTS; p++) begin : port_lanes
    for (genvar l = 0; l < LANE_COUNT; l++) begin : lane
      initial begin
        lane_clk[p][l] = 0;
        wait (clocks_ready);
        #(lane_phase[p][l]);
        forever begin
          if (!lanes_running || !port_running[p]) begin
            wait (lanes_running && port_running[p]);
            #(lane_phase[p][l]);
          end
          lane_clk[p][l] = 1;
          #(lane_period[p][l] / 2.0);
          lane_clk[p][l] = 0;
          #(lane_period[p][l] / 2.0);
        end
      end

      always @(posedge lane_clk[p][l]) begin : drive
        bit [65:0] block;
        block = lane_block(p, l);
        if (bad_headers[p][l] > 0) begin
          block[65:64] = 2'b00;
          bad_headers[p][l]--;
        end
        lane_data[p][l] <= block;
      end
    end
  end

  // model case input
  bit case_active;
  real case_start;
  bit [263:0] case_lanes [0:8191];
  int case_rows;
  int case_row [LANE_COUNT];
  bit [63:0] case_scrambler [LANE_COUNT];
  real case_skew [LANE_COUNT];

  function automatic bit [65:0] case_block(int l);
    bit [65:0] block;
    bit [63:0] previous;
    bit [63:0] result;
    if ($realtime < case_start + case_skew[l]) return 66'h0;
    if (case_row[l] < case_rows) begin
      block = case_lanes[case_row[l]][66 * l +: 66];
      case_row[l]++;
      case_scrambler[l] = block[63:0];
      return block;
    end
    previous = case_scrambler[l];
    result[38:0] = 39'h1E ^ previous[63:25] ^ previous[44:6];
    result[63:39] = 25'h0 ^ result[24:0] ^ {result[5:0], previous[63:45]};
    case_scrambler[l] = result;
    return {2'b10, result};
  endfunction

  function automatic bit [65:0] lane_block(int p, int l);
    if (case_active && p == 0) return case_block(l);
    if (lanes[p] == null) return 66'h0;
    return lanes[p].next_block(l, $realtime);
  endfunction

  // output checks
  int core_reset_cycles;
  bit checking;
  // The partitions' outputs stop some cycles after core_rst_n falls, so after
  // a reset of four or five cycles they stop only once it has risen again.
  // The checkers are fed again from the first run of two idle cycles after
  // the fall, which the output cadence never has.
  bit outputs_stopped;
  int idle_run;

  always @(posedge core_clk) begin
    idle_run = (tx_valid[0] === 1'b1) ? 0 : idle_run + 1;
    if (idle_run >= 2) outputs_stopped = 1;
    if (!core_rst_n) begin
      if (core_reset_cycles == 0) begin
        outputs_stopped = idle_run >= 2;
        for (int p = 0; p < PORTS; p++) begin
          if (checkers[p] != null) begin
            checkers[p].restart();
            checkers[p].clear_map();
            checkers[p].allow_lost = 1;
            checkers[p].allow_mixed = 1;
          end
        end
      end
      core_reset_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if (core_reset_cycles > 12 && (tx_valid[p] !== 1'b0 || tx_frame[p] !== 1'b0)) begin
          bench_fail($sformatf("port %0d: tx_valid or tx_frame not low in core reset", p));
        end
      end
    end
    else if (checking) begin
      core_reset_cycles = 0;
      for (int p = 1; p < PORTS; p++) begin
        if (tx_valid[p] !== tx_valid[0]) begin
          bench_fail($sformatf("port %0d: tx_valid out of step with port 0", p));
          break;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (checkers[p] != null && outputs_stopped) checkers[p].cycle(tx_valid[p] === 1'b1, tx_frame[p] === 1'b1, tx_data[p]);
      end
    end
  end

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40) $display("BENCH FAIL: %s", text);
  endfunction

  // ring master
  bit [16:0] ring_words [$];
  bit [15:0] answer_words [$];
  bit [15:0] capture [6];
  int capture_count;
  int ring_tag;
  bit ring_abort;
  int ring_timeout_cycles;

  always @(posedge ring_clk) begin
    if (ring_words.size() > 0) {ring_in_frame, ring_in_data} <= ring_words.pop_front();
    else {ring_in_frame, ring_in_data} <= '0;
    // the ring's outputs mean nothing until its reset has acted
    if (ring_rst_n !== 1'b1) capture_count = 0;
    else if (ring_out_frame === 1'b1) begin
      if (capture_count != 0) bench_fail("ring answer cut short by a new frame bit");
      capture[0] = ring_out_data;
      capture_count = 1;
    end
    else if (capture_count > 0) begin
      capture[capture_count] = ring_out_data;
      capture_count++;
      if (capture_count == 6) begin
        for (int i = 0; i < 6; i++) answer_words.push_back(capture[i]);
        capture_count = 0;
      end
    end
  end

  task automatic ring_access(input int hop, input bit write, input bit [15:0] address,
                             input bit [63:0] data, output int result, output bit [63:0] read_data);
    bit [15:0] header;
    bit [15:0] answer [6];
    int waited;
    ring_tag = (ring_tag + 1) % 1024;
    header = {4'(hop), 1'b0, write, 10'(ring_tag)};
    answer_words.delete();
    ring_words.push_back({1'b1, header});
    ring_words.push_back({1'b0, address});
    ring_words.push_back({1'b0, data[63:48]});
    ring_words.push_back({1'b0, data[47:32]});
    ring_words.push_back({1'b0, data[31:16]});
    ring_words.push_back({1'b0, data[15:0]});
    result = RING_TIMEOUT;
    read_data = '0;
    waited = 0;
    while (waited < ring_timeout_cycles && !ring_abort) begin
      @(posedge ring_clk);
      waited++;
      if (answer_words.size() >= 6) begin
        for (int i = 0; i < 6; i++) answer[i] = answer_words.pop_front();
        if (answer[0][9:0] != header[9:0] || answer[1] != address) begin
          bench_fail($sformatf("ring answer %h %h does not match request %h %h", answer[0], answer[1], header, address));
          continue;
        end
        if (answer[0][11:10] == 2'b10) result = RING_DONE;
        else if (answer[0][11:10] == 2'b11) result = RING_ERROR;
        else bench_fail($sformatf("ring request hop %0d address %h came back unserved", hop, address));
        read_data = {answer[2], answer[3], answer[4], answer[5]};
        if (write && result == RING_DONE && read_data != data)
          bench_fail($sformatf("ring write answer carries %h, not the write data %h", read_data, data));
        break;
      end
    end
  endtask

  task automatic ring_write(int hop, bit [15:0] address, bit [63:0] data);
    int result;
    bit [63:0] read_data;
    ring_access(hop, 1, address, data, result, read_data);
    if (result != RING_DONE) bench_fail($sformatf("ring write hop %0d address %h: %s", hop, address, result_name(result)));
  endtask

  task automatic ring_read(int hop, bit [15:0] address, output bit [63:0] read_data);
    int result;
    ring_access(hop, 0, address, '0, result, read_data);
    if (result != RING_DONE) bench_fail($sformatf("ring read hop %0d address %h: %s", hop, address, result_name(result)));
  endtask

  function automatic string result_name(int result);
    if (result == RING_DONE) return "done";
    if (result == RING_ERROR) return "error";
    return "timed out";
  endfunction

  function automatic int hop_of(int port);
    return (port < 4) ? port : port + 1;
  endfunction

  // set-up

  // Port 0 has a clock of its own on every lane and carries the full range,
  // lanes at +100 and -100 ppm. The other ports share one nominal lane clock:
  // each clock edge at a time of its own costs the simulator a pass over the
  // design, and in a run of some microseconds 100 ppm moves a lane by less
  // than a block.
  function automatic void set_clocks();
    int spread;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANE_COUNT; l++) begin
        lane_period[p][l] = LANE_PERIOD;
        lane_phase[p][l] = LANE_PERIOD * 0.61;
      end
    end
    // One lane clock for all ports, for runs on netlists: each further clock
    // edge time costs the simulator a pass over every clock gate's enable logic.
    if ($test$plusargs("shared_lane_clock")) return;
    for (int l = 0; l < LANE_COUNT; l++) begin
      spread = (l * 53 + 17) % 201 - 100;
      lane_period[0][l] = LANE_PERIOD * (1.0 - spread * 1.0e-6);
      lane_phase[0][l] = LANE_PERIOD * ((l * 37) % 100) / 100.0;
    end
    lane_period[0][1] = LANE_PERIOD * (1.0 - 100.0e-6);
    lane_period[0][2] = LANE_PERIOD * (1.0 + 100.0e-6);
  endfunction

  function automatic csf_tributary tributary(csf_ho_source source, int index, int slots[$], real cm,
                                              int position, int lo_frame);
    csf_tributary made;
    made = new(index, slots, cm, position, lo_frame);
    source.add(made);
    return made;
  endfunction

  function automatic void slot_range(ref int slots[$], input int first, input int last);
    for (int slot = first; slot <= last; slot++) slots.push_back(slot);
  endfunction

  task automatic power_up();
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANE_COUNT; l++) lane_rst_n[p][l] = 0;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    clocks_ready = 1;
    #40;
    for (int p = 0; p < PORTS; p++) begin
      for (int l = 0; l < LANE_COUNT; l++) lane_rst_n[p][l] = 1;
    end
    // the first marker comes 100 blocks after the lanes leave reset
    for (int p = 0; p < PORTS; p++) if (lanes[p] != null) lanes[p].start_data(100);
    #20;
    ring_rst_n = 1;
    #3.3;
    core_rst_n = 1;
    core_reset_cycles = 0;
    checking = 1;
    // the synchronized resets reach the nodes some cycles later, and a request
    // that meets a node in reset is lost
    repeat (10) @(posedge ring_clk);
    if (wait_for_clear) wait_clear_done();
  endtask

  task automatic wait_clear_done();
    bit [63:0] value;
    int result;
    for (int tries = 0; tries < 20; tries++) begin
      ring_access(4, 0, 16'h0800, '0, result, value);
      if (result == RING_DONE && value[0]) return;
    end
    bench_fail("SRAM clear not done");
  endtask

  task automatic map_tributary(int port, int index);
    csf_tributary made;
    made = sources[port].owner_of[index];
    // +slots_highest_first writes a tributary's slots from its highest, the
    // order of the listed miss in doc/design_review.rst (make misses)
    if ($test$plusargs("slots_highest_first")) begin
      for (int i = made.slots.size() - 1; i >= 0; i--)
        ring_write(hop_of(port), 16'(made.slots[i]), {56'h0, 1'b1, 7'(index)});
    end
    else begin
      foreach (made.slots[i]) ring_write(hop_of(port), 16'(made.slots[i]), {56'h0, 1'b1, 7'(index)});
    end
    checkers[port].map_tributary(made);
    if (checkers[port].verbose) $display("%t port %0d: tributary %0d mapped", $realtime, port, index);
  endtask

  task automatic set_channel(int port, int index, bit enable, bit lock, bit open);
    csf_tributary made;
    made = sources[port].owner_of[index];
    ring_write(4, 16'(8 * index + port), made.state_word(enable, lock, open));
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_frames(int frames);
    wait_cycles(frames * layout.frame_cycles);
  endtask

  // wait until every listed port has the given count of frames that match the input
  task automatic wait_normal(int first_port, int last_port, int frames, int limit_frames);
    bit ready;
    for (int waited = 0; waited < limit_frames * layout.frame_cycles; waited++) begin
      ready = 1;
      for (int p = first_port; p <= last_port; p++) if (checkers[p].frames_normal < frames) ready = 0;
      if (ready) return;
      @(posedge core_clk);
    end
    for (int p = first_port; p <= last_port; p++) begin
      if (checkers[p].frames_normal < frames)
        bench_fail($sformatf("port %0d: %0d frames matching the input, %0d wanted", p, checkers[p].frames_normal, frames));
    end
  endtask

  function automatic void strict(int first_port, int last_port, bit on);
    for (int p = first_port; p <= last_port; p++) begin
      checkers[p].allow_lost = !on;
      checkers[p].allow_mixed = !on;
    end
  endfunction

  task automatic check_port_state(int port, bit [9:0] mask, bit [9:0] expected);
    bit [63:0] value;
    ring_read(hop_of(port), 16'h0101, value);
    if ((value[9:0] & mask) != expected)
      bench_fail($sformatf("port %0d: state register %h, expected %h under mask %h", port, value[9:0], expected, mask));
  endtask

  // tributary register against the checker: the action in force, and for a
  // tributary in traffic the incoming Cm in force
  task automatic check_tributary(int port, int index, int action);
    bit [63:0] value;
    int expected;
    ring_read(hop_of(port), 16'h0200 + 16'(index), value);
    expected = checkers[port].cm_force[index];
    if (int'(value[20:18]) != action)
      bench_fail($sformatf("port %0d tributary %0d: action in force reads %0d, expected %0d", port, index, value[20:18], action));
    if (action == MODE_TRAFFIC && int'(value[13:0]) != expected)
      bench_fail($sformatf("port %0d tributary %0d: incoming Cm in force reads %0d, expected %0d", port, index, value[13:0], expected));
  endtask

  task automatic check_alarms(int port, bit [12:0] mask, bit [12:0] expected);
    bit [63:0] value;
    ring_read(hop_of(port), 16'h0100, value);
    if ((value[12:0] & mask) != expected)
      bench_fail($sformatf("port %0d: alarms %h, expected %h under mask %h", port, value[12:0], expected, mask));
  endtask

  // wait for a word of the output frame with the given OMFI
  task automatic wait_frame_place(int port, int omfi, int word, int frames = 6);
    for (int waited = 0; waited < frames * layout.frame_cycles; waited++) begin
      if (checkers[port].frame_open && checkers[port].frame_omfi == omfi && checkers[port].word >= word) return;
      @(posedge core_clk);
    end
    bench_fail($sformatf("port %0d: no output frame with OMFI %0d", port, omfi));
  endtask

  function automatic void print_figure();
    int fewest;
    fewest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      if (checkers[p].windows < 3) bench_fail($sformatf("port %0d: only %0d output frames counted", p, checkers[p].windows));
      if (checkers[p].fewest_words < fewest) fewest = checkers[p].fewest_words;
    end
    $display("FIGURE port_words_per_frame %0d", fewest);
  endfunction

  task automatic expect_mode(int port, int index, int mode);
    if (checkers[port].current_mode(index) != mode)
      bench_fail($sformatf("port %0d tributary %0d carries %s, not %s", port, index,
                           mode_name(checkers[port].current_mode(index)), mode_name(mode)));
  endtask

  function automatic int checker_errors();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++) if (checkers[p] != null) total += checkers[p].errors;
    return total;
  endfunction

  task automatic finish_run();
    int total;
    total = bench_errors + checker_errors();
    for (int p = 0; p < PORTS; p++) begin
      if (checkers[p] != null)
        $display("port %0d: %0d frames as input, %0d lost, %0d mixed, %0d multiframes, %0d errors",
                 p, checkers[p].frames_normal, checkers[p].frames_lost, checkers[p].frames_mixed,
                 checkers[p].multiframes, checkers[p].errors);
    end
    $display("%0.1f us simulated", $realtime / 1000.0);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // watchdog, whose limit a run may move on while it runs
  initial begin
    if (!$value$plusargs("limit_us=%f", time_limit)) time_limit = WATCHDOG_US;
    while ($realtime < time_limit * 1000.0) #(time_limit * 1000.0 - $realtime);
    $display("BENCH FAIL: watchdog at %0.1f us", time_limit);
    $finish;
  end

  // common start of every run
  function automatic void harness_start();
    bench_errors = 0;
    checking = 0;
    core_reset_cycles = 0;
    outputs_stopped = 0;
    idle_run = 0;
    ring_abort = 0;
    wait_for_clear = 1;
    case_active = 0;
    lanes_running = 1;
    for (int p = 0; p < PORTS; p++) begin
      port_running[p] = 1;
      for (int l = 0; l < LANE_COUNT; l++) bad_headers[p][l] = 0;
    end
    clocks_ready = 0;
    capture_count = 0;
    ring_tag = 0;
    ring_timeout_cycles = RING_TIMEOUT_CYCLES;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    ring_in_data = '0;
    ring_in_frame = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.9771;
    ring_period = RING_PERIOD;
    core_half_fs = longint'(core_period * 1.0e6 / 2.0 + 0.5);
    core_half = real'(core_half_fs) / 1.0e6;
    set_clocks();
  endfunction
