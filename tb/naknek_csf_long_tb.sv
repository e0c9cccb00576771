`timescale 1ns/1fs

module naknek_csf_long_tb;

  import csf_bench_pkg::*;

  localparam int PORTS = 8;
  localparam int LANE_COUNT = 4;
  localparam int ROW_WORDS = 239;
  localparam int MULTIFRAME = 80;
  localparam int AM_PERIOD = 4096;
  localparam real WATCHDOG_US = 400.0;
  localparam real CONFIG_RING_PERIOD = 2.0;

  string test_name;

`include "tb/csf_bench_harness.svh"

`include "tb/csf_bench_dut.svh"

  // Port 0 alone carries traffic: a run of three multiframes with every port
  // in traffic takes longer than the mutant check allows. The action
  // tributaries send no LO FAS, so the design counts their positions from 0
  // when the frame is found and never moves them. Their channels lie in all
  // five SRAM instances and share LO hunter 0, which they keep busy, so the
  // healthy tributaries have hunters of their own. Tributary 6 is healthy and
  // locked: its LO frame is found in the first whole multiframe, which moves
  // its position, so it is tracked only from the third boundary.
  //
  // Tributary 44 owns slot 79, so its JC comes in the last frame. Its channel
  // number puts one sweep visit just ahead of that JC and the next inside the
  // NEAR window, so only the engine's revisit can enter its action at the
  // third boundary. Tributary 48 spans twelve slots. Tributary 64 is
  // configured with a nominal Cm 40 below its incoming rate, so its
  // replacement steps down in every multiframe. Tributary 52 runs at a Cm of
  // 10,000 and is released before its LCK lands; its incoming JC after the
  // third boundary carries a CRC error.
  localparam int ACTIONS = 7;
  int action_index [ACTIONS] = '{0, 16, 32, 48, 64, 44, 52};
  int action_mode [ACTIONS] = '{MODE_LOCAL_FAULT, MODE_NOS, MODE_AIS, MODE_LCK, MODE_OCI, MODE_AIS, MODE_LCK};
  int healthy_index [3] = '{5, 6, 2};
  localparam int NOMINAL_BELOW = 40;

  function automatic void build_port0(int first_omfi);
    int slots[$];
    csf_tributary made;
    layout = new(ROW_WORDS, MULTIFRAME, AM_PERIOD);
    sources[0] = new(layout, first_omfi);
    slots = '{79};
    made = tributary(sources[0], 44, slots, 15000.5, 2000, 200);
    slots.delete();
    slot_range(slots, 0, 7);
    made = tributary(sources[0], 5, slots, 14650.6, 300, 250);
    slots.delete();
    slot_range(slots, 60, 73);
    made = tributary(sources[0], 6, slots, 15050.25, 7000, 90);
    slots = '{74};
    made = tributary(sources[0], 2, slots, 14528.0, 9000, 17);
    slots = '{28, 78};
    made = tributary(sources[0], 0, slots, 14528.0 * (1.0 + 20.0e-6), 100, 3);
    made.client_type = 1;
    slots = '{39, 40, 75};
    made = tributary(sources[0], 16, slots, 15000.5, 2000, 200);
    made.client_type = 2;
    slots = '{9};
    made = tributary(sources[0], 32, slots, 14528.0, 500, 8);
    slots.delete();
    slot_range(slots, 41, 51);
    slots.push_back(77);
    made = tributary(sources[0], 48, slots, 15190.0, 4000, 40);
    slots = '{76};
    made = tributary(sources[0], 64, slots, 14528.0 * (1.0 - 20.0e-6), 1200, 60);
    made.nominal_integer -= NOMINAL_BELOW;
    made.nominal_fraction = 0;
    slots = '{14};
    made = tributary(sources[0], 52, slots, 10000.0, 700, 30);
    made.jc_error_multiframe = sources[0].first_multiframe + 3;
    foreach (action_index[i]) sources[0].owner_of[action_index[i]].broken_fas_from = 0;
    lanes[0] = new(sources[0], LANE_PERIOD, core_period, 0.0);
    lanes[0].lane_skew[0] = 0.0;
    lanes[0].lane_skew[1] = 4.0 * LANE_PERIOD;
    lanes[0].lane_skew[2] = 1.0 * LANE_PERIOD;
    lanes[0].lane_skew[3] = 3.0 * LANE_PERIOD;
    checkers[0] = new("port 0", sources[0]);
    checkers[0].verbose = $test$plusargs("verbose");
    for (int p = 1; p < PORTS; p++) port_running[p] = 0;
  endfunction

  task automatic wait_boundary(int number);
    while (checkers[0].multiframes < number) begin
      wait_frames(1);
      stop_on_failure();
    end
  endtask

  // a run that has failed stops at its next check
  task automatic stop_on_failure();
    if (bench_errors + checker_errors() > 0) finish_run();
  endtask

  // LO bytes that the design has counted for a tributary without an LO frame:
  // M times the Cm in force of every multiframe since the frame was found
  function automatic int counted_bytes(int index);
    int total;
    total = checkers[0].cm_force[index];
    foreach (checkers[0].log_tributary[i]) begin
      if (checkers[0].log_tributary[i] != index) continue;
      total += checkers[0].log_cm[i];
    end
    return total * sources[0].owner_of[index].width;
  endfunction

  // The first landings after reset. No update may land before the design has
  // tracked a whole multiframe, so every tributary carries traffic through the
  // second boundary. The actions land at the third, each at the LO position
  // and MFAS latched at the second plus M times the Cm in force since.
  task automatic run_landing();
    int bytes [ACTIONS];
    int landed_cm [ACTIONS];
    int mf_count;
    bit [63:0] value;
    build_port0(MULTIFRAME - 10);
    ring_period = CONFIG_RING_PERIOD;
    power_up();
    foreach (action_index[i]) begin
      map_tributary(0, action_index[i]);
      set_channel(0, action_index[i], 1, action_mode[i] == MODE_LCK, action_mode[i] == MODE_OCI);
    end
    foreach (healthy_index[i]) map_tributary(0, healthy_index[i]);
    set_channel(0, 6, 1, 1, 0);
    wait_normal(0, 0, 1, 6);
    strict(0, 0, 1);
    ring_write(0, 16'h0100, 64'h1FFF);

    // the last frame before the third boundary: every JC of the actions is
    // in, and the phase words hold the updates that land there
    wait_boundary(2);
    ring_read(0, 16'h0101, value);
    mf_count = int'(value[9:6]);
    while (checkers[0].frame_omfi != MULTIFRAME - 1) wait_frames(1);
    wait_frame_place(0, MULTIFRAME - 1, 0);
    foreach (action_index[i]) begin
      bytes[i] = counted_bytes(action_index[i]);
      checkers[0].allowed[action_index[i]] = 1 << action_mode[i];
      checkers[0].landing_position[action_index[i]] = bytes[i] % LO_FRAME_BYTES;
      checkers[0].landing_mfas[action_index[i]] = (bytes[i] / LO_FRAME_BYTES) % 256;
    end
    foreach (action_index[i]) begin
      if (sources[0].owner_of[action_index[i]].highest != MULTIFRAME - 1)
        check_landing(action_index[i], bytes[i], mf_count, landed_cm[i]);
    end
    set_channel(0, 52, 0, 0, 0);
    stop_on_failure();

    // the update that only a revisit can send, once the boundary has passed
    wait_boundary(3);
    foreach (action_index[i]) begin
      if (sources[0].owner_of[action_index[i]].highest == MULTIFRAME - 1)
        check_landing(action_index[i], bytes[i], mf_count, landed_cm[i]);
    end

    // long enough for the replacement FAS of every action tributary
    wait_frames(10);
    foreach (action_index[i]) begin
      if (action_index[i] == 64) check_step(action_index[i], landed_cm[i], mf_count);
    end
    foreach (action_index[i]) expect_mode(0, action_index[i], action_mode[i]);
    expect_mode(0, 6, MODE_TRAFFIC);
    check_alarms(0, 13'h1FFF, 13'h0);
    check_port_state(0, 10'h03F, 10'h03F);
    foreach (action_index[i]) check_tributary(0, action_index[i], action_mode[i]);
    foreach (healthy_index[i]) check_tributary(0, healthy_index[i], MODE_TRAFFIC);
    check_lo_frame(0, 5);
    check_lo_frame(0, 6);
    stop_on_failure();

    // Locked tributary 6 enters its LCK at the fourth boundary, at the phase
    // of its incoming LO frame. Released tributary 52 keeps its LCK through
    // that boundary, since no JC came in for the engine to switch back on.
    // Once the next JC is in, its output Cm in force equals the incoming Cm,
    // so the update passes the incoming JC through.
    checkers[0].allowed[6] = 1 << MODE_LCK;
    wait_boundary(4);
    wait_frame_place(0, 16, 0, 20);
    expect_mode(0, 6, MODE_LCK);
    check_release(52, 10000, (mf_count + 3) % 16);

    // An HO rephase: one stripe of 32 bytes dropped from the stream brings the
    // FAS two words early, so the frame is lost after five missing FAS and
    // found again at the new phase, where every LO frame is searched again.
    // Two LO frames of tributaries 5 and 6 take longer than the check.
    checkers[0].allow_lost = 1;
    checkers[0].allow_mixed = 1;
    lanes[0].slip_stripes = 1;
    wait_in_frame(0, 0);
    wait_in_frame(0, 1);
    for (int i = 0; i < 2; i++) begin
      ring_read(0, 16'h0200 + 16'(healthy_index[i]), value);
      if (value[17]) bench_fail($sformatf("tributary %0d: LO frame kept through an HO rephase", healthy_index[i]));
    end
    check_alarms(0, 13'h0FFF, 13'h0200);
  endtask

  // The update that lands at the next boundary, in the phase word: its phase
  // as counted, and a Cm one step from the incoming Cm of the landing
  // multiframe. A port that has already landed it has sent the next, for the
  // boundary after, whose phase is a multiframe further at that incoming Cm,
  // and whose Cm is one step further.
  task automatic check_landing(input int index, input int bytes, input int mf_count, output int cm);
    bit [63:0] value;
    int incoming;
    int landing;
    csf_tributary made;
    made = sources[0].owner_of[index];
    ring_read(4, 16'h0400 + 16'(8 * index), value);
    if (checkers[0].verbose) $display("tributary %0d: phase word %h", index, value);
    incoming = made.cm_of(sources[0].first_multiframe + 3);
    landing = (int'(value[40:37]) - mf_count + 16) % 16;
    if (landing == 2) bytes += made.width * incoming;
    else if (landing != 1) bench_fail($sformatf("tributary %0d: update for multiframe count %0d in multiframe %0d", index, value[40:37], mf_count));
    if (int'(value[13:0]) < incoming - landing || int'(value[13:0]) > incoming + landing)
      bench_fail($sformatf("phase word of tributary %0d reads %h, incoming Cm %0d", index, value, incoming));
    if (int'(value[27:14]) != bytes % LO_FRAME_BYTES || int'(value[35:28]) != (bytes / LO_FRAME_BYTES) % 256)
      bench_fail($sformatf("tributary %0d lands at LO position %0d, MFAS %0d, after %0d bytes counted",
                           index, value[27:14], value[35:28], bytes));
    cm = int'(value[13:0]);
  endtask

  // A multiframe after the landing, the update for the boundary after the
  // next announces one step further toward the nominal Cm.
  task automatic check_step(int index, int landed_cm, int mf_count);
    bit [63:0] value;
    int expected;
    ring_read(4, 16'h0400 + 16'(8 * index), value);
    expected = landed_cm - 1;
    if (int'(value[40:37]) != (mf_count + 2) % 16 || int'(value[13:0]) != expected)
      bench_fail($sformatf("tributary %0d: phase word %h a multiframe after its landing, expected Cm %0d for multiframe count %0d",
                           index, value, expected, (mf_count + 2) % 16));
  endtask

  // phase word of a released tributary: an update for the given boundary that
  // keeps the action in force, announces the incoming Cm and passes the
  // incoming JC through
  task automatic check_release(int index, int cm, int landing);
    bit [63:0] value;
    ring_read(4, 16'h0400 + 16'(8 * index), value);
    if (!value[36] || int'(value[40:37]) != landing || !value[44] || int'(value[13:0]) != cm)
      bench_fail($sformatf("tributary %0d: phase word %h after its release, expected Cm %0d passed through at multiframe count %0d",
                           index, value, cm, landing));
  endtask

  // poll the port's state register until HO in frame has the given value
  task automatic wait_in_frame(int port, bit in_frame);
    bit [63:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      ring_read(hop_of(port), 16'h0101, value);
      if (value[5] == in_frame) return;
    end
    bench_fail($sformatf("port %0d: HO in frame never %0d after the slip", port, in_frame));
  endtask

  task automatic check_lo_frame(int port, int index);
    bit [63:0] value;
    ring_read(hop_of(port), 16'h0200 + 16'(index), value);
    if (!value[17] || int'(value[16:14]) != sources[port].owner_of[index].stat)
      bench_fail($sformatf("port %0d tributary %0d: LO frame %0d, STAT %0d", port, index, value[17], value[16:14]));
  endtask

  initial begin
    harness_start();
    if (!$value$plusargs("test=%s", test_name)) test_name = "landing";
    $display("test %s, core period %0.4f ns", test_name, core_period);
    case (test_name)
      "landing": run_landing();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
