`timescale 1ns / 1ps

module csf_port_tb;

  localparam int ROW_WORDS = 24;
  localparam int MULTIFRAME = 80;
  localparam int TRIBUTARIES = 80;

  localparam int R = ROW_WORDS;
  localparam int MF = MULTIFRAME;
  localparam int FRAME_WORDS = 4 * R;
  localparam int ROW_BYTES = 16 * (R - 1) - 8;
  localparam int PASSES = 4 * ROW_BYTES / 80;
  localparam int PM = MF * PASSES;
  localparam int LO_BYTES = 15296;
  localparam int LO_ROW = 3824;
  // PSI, the PM byte with STAT in bits 2 to 0, and the PM & TCM byte
  localparam int PSI_POSITION = 3 * LO_ROW + 14;
  localparam int PM_STAT_POSITION = 2 * LO_ROW + 11;
  localparam int PM_TCM_POSITION = LO_ROW + 2;
  localparam int TRIBS = 3;
  localparam int FIRST_OMFI = 66;
  localparam int FIRST_WORD = 37;
  localparam int NONE = 0;
  localparam int AIS = 1;
  localparam int LCK = 3;
  localparam int FAULT = 4;
  localparam int NOS = 5;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;
  always #1.17 lane_clk = !lane_clk;

  // sources read by the stubs
  logic [127:0] feed_data = '0;
  logic         feed_valid = 1'b0;
  logic         feed_aligned = 1'b0;
  logic         feed_locked = 1'b1;
  logic [639:0] slot_map = '0;
  logic [6:0]   reg_index = '0;

  // engine bus
  logic        param_valid = 1'b0;
  logic [6:0]  param_tributary = '0;
  logic [2:0]  param_action = '0;
  logic        param_jc_through = 1'b0;
  logic [3:0]  param_landing = '0;
  logic [13:0] param_cm = '0;
  logic [13:0] param_position = '0;
  logic [7:0]  param_mfas = '0;
  logic [6:0]  param_status_index = '0;

  logic         status_fail;
  logic [2:0]   status_stat;
  logic [13:0]  status_cm_in;
  logic [13:0]  status_cm_in_next;
  logic         status_next_seen;
  logic [13:0]  status_cm_out;
  logic [13:0]  status_position;
  logic [7:0]   status_mfas;
  logic [2:0]   status_action;
  logic         status_dropped;
  logic [3:0]   status_mf_count;
  logic         status_near;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_frame;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic [3:0]   scan_out;

  csf_port #(
    .TRIBUTARIES (TRIBUTARIES),
    .ROW_WORDS   (ROW_WORDS),
    .MULTIFRAME  (MULTIFRAME),
    .AM_PERIOD   (64)
  ) dut (
    .lane0_clk          (lane_clk),
    .lane1_clk          (lane_clk),
    .lane2_clk          (lane_clk),
    .lane3_clk          (lane_clk),
    .lane0_rst_n        (1'b1),
    .lane1_rst_n        (1'b1),
    .lane2_rst_n        (1'b1),
    .lane3_rst_n        (1'b1),
    .lane0_data         (66'd0),
    .lane1_data         (66'd0),
    .lane2_data         (66'd0),
    .lane3_data         (66'd0),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (1'b1),
    .ring_in_data       (16'd0),
    .ring_in_frame      (1'b0),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .tx_data            (tx_data),
    .tx_valid           (tx_valid),
    .tx_frame           (tx_frame),
    .param_valid        (param_valid),
    .param_tributary    (param_tributary),
    .param_action       (param_action),
    .param_jc_through   (param_jc_through),
    .param_landing      (param_landing),
    .param_cm           (param_cm),
    .param_position     (param_position),
    .param_mfas         (param_mfas),
    .param_status_index (param_status_index),
    .status_fail        (status_fail),
    .status_stat        (status_stat),
    .status_cm_in       (status_cm_in),
    .status_cm_in_next  (status_cm_in_next),
    .status_next_seen   (status_next_seen),
    .status_cm_out      (status_cm_out),
    .status_position    (status_position),
    .status_mfas        (status_mfas),
    .status_action      (status_action),
    .status_dropped     (status_dropped),
    .status_mf_count    (status_mf_count),
    .status_near        (status_near),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  bit checking = 1'b0;
  int errors = 0;
  int checked = 0;
  int broken = 0;
  int replaced_bytes = 0;
  int inserted_jc = 0;
  // PSI[2] bytes of a client replacement checked
  int csf_checked = 0;
  int lost_checked = 0;
  int lost_jc = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endfunction

  // tributaries of the bench: an ODU0 on one slot, an ODU2 on eight slots
  // (above 40, and across the row end between slots 39 and 40), and a second
  // ODU0 on the last slot
  int trib_number [TRIBS] = '{3, 9, 20};
  int trib_width [TRIBS];
  int trib_highest [TRIBS];
  int owner [80];

  function automatic void take_slot(input int t, input int slot);
    owner[slot] = t;
    trib_width[t]++;
    if (slot > trib_highest[t]) begin
      trib_highest[t] = slot;
    end
    slot_map[8*slot +: 8] = {1'b1, 7'(trib_number[t])};
  endfunction

  function automatic logic [7:0] msi(input int slot);
    if (owner[slot] < 0) begin
      return 8'h00;
    end
    return {1'b1, 7'(trib_number[owner[slot]])};
  endfunction

  function automatic int cm_of(input int t, input int mf);
    case (t)
      0: return 1376 + ((mf + 1) % 2);
      1: return 1388;
      default: return 1420 + ((mf / 3) % 3);
    endcase
  endfunction

  function automatic bit gmp(input int pass_number, input int cm);
    return (longint'(pass_number) * longint'(cm)) % PM < cm;
  endfunction

  function automatic logic [7:0] filler(input int a, input int b);
    int value;
    value = a * 37 + b * 101 + 17;
    return 8'(value ^ (value >> 7) ^ (a >> 3));
  endfunction

  function automatic logic [7:0] lo_byte(input int t, input int position, input int frame);
    int row;
    int column;
    row = position / LO_ROW;
    column = position % LO_ROW + 1;
    if (row == 0 && column <= 3) return 8'hF6;
    if (row == 0 && column <= 6) return 8'h28;
    if (row == 0 && column == 7) return 8'(frame);
    if (position == PM_STAT_POSITION) return 8'(8'h40 + t + 1);
    if (position == PM_TCM_POSITION) return 8'((8'h40 + t + 1) ^ 7);
    return 8'(position + 3 * frame + 29 * t + 1);
  endfunction

  function automatic logic [7:0] replacement(input int mode, input int position, input int mfas);
    int row;
    int column;
    int offset;
    row = position / LO_ROW;
    column = position % LO_ROW + 1;
    if (row == 0 && column <= 3) return 8'hF6;
    if (row == 0 && column <= 6) return 8'h28;
    if (row == 0 && column == 7) return 8'(mfas);
    if (mode <= LCK) begin
      if (row == 0 && column <= 14) return 8'h00;
      if (mode == AIS) return 8'hFF;
      if (mode == 2) return 8'h66;
      return 8'h55;
    end
    if (column <= 16) begin
      if (row == 3 && column == 15 && mfas % 256 == 0) return (mode == FAULT) ? 8'h07 : 8'h05;
      if (row == 3 && column == 15 && mfas % 256 == 2) return 8'h80;
      return 8'h00;
    end
    offset = 3808 * row + column - 17;
    if (mode == FAULT) begin
      if (offset % 8 == 0) return 8'h4B;
      if (offset % 8 == 3) return 8'h01;
      return 8'h00;
    end
    case (offset % 4)
      0: return 8'hBC;
      1: return 8'h55;
      2: return 8'hBF;
      default: return 8'h45;
    endcase
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] value);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 15; index >= 0; index--) begin
      feedback = crc[7] ^ value[index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  // {JC3, JC2, JC1}
  function automatic logic [23:0] jc_encode(input int cm_now, input int cm_next);
    logic [13:0] value;
    logic        up;
    logic        down;
    up = cm_next == cm_now + 1;
    down = cm_next == cm_now - 1;
    if (up) value = 14'(cm_now) ^ 14'h2AAA;
    else if (down) value = 14'(cm_now) ^ 14'h1555;
    else value = 14'(cm_next);
    return {crc8({value[13:6], value[5:0], up, down}), value[5:0], up, down, value[13:6]};
  endfunction

  // stream and model state
  int gen_word = FIRST_WORD;
  int gen_frame = 0;
  int gen_omfi = FIRST_OMFI;
  int gen_mfas = 200;
  int gen_mf = 0;
  bit gen_boundary = 1'b0;
  int p_in [TRIBS] = '{13275, 3000, 11036};
  int f_in [TRIBS] = '{10, 100, 200};

  int act [TRIBS];
  bit thr [TRIBS];
  int cm_out [TRIBS];
  int cm_out_next [TRIBS];
  int p_out [TRIBS];
  int mfas_out [TRIBS];
  int latch_p [TRIBS];
  int latch_f [TRIBS];
  bit jc_lost [TRIBS];
  int upd_mf [TRIBS];
  int upd_action [TRIBS];
  bit upd_through [TRIBS];
  int upd_cm [TRIBS];
  int upd_position [TRIBS];
  int upd_mfas [TRIBS];

  int shift = 5;
  int shift_from = -100;
  int restart_frame = -100;
  int bad_fas_from = -100;
  int lost_from = -100;
  int broken_frame = -1;

  function automatic void step_in(input int t);
    p_in[t]++;
    if (p_in[t] == LO_BYTES) begin
      p_in[t] = 0;
      f_in[t]++;
    end
  endfunction

  function automatic void step_out(input int t);
    p_out[t]++;
    if (p_out[t] == LO_BYTES) begin
      p_out[t] = 0;
      mfas_out[t] = (mfas_out[t] + 1) % 256;
    end
  endfunction

  function automatic void multiframe_start();
    int new_cm;
    for (int t = 0; t < TRIBS; t++) begin
      if (act[t] != NONE && !thr[t]) begin
        new_cm = cm_out_next[t];
      end else if (jc_lost[t]) begin
        new_cm = cm_out[t];
      end else begin
        new_cm = cm_of(t, gen_mf);
      end
      if (upd_mf[t] == gen_mf) begin
        act[t] = upd_action[t];
        thr[t] = upd_through[t];
        cm_out_next[t] = upd_cm[t];
        if (act[t] != NONE) begin
          p_out[t] = upd_position[t];
          mfas_out[t] = upd_mfas[t];
        end
        upd_mf[t] = -1;
      end else begin
        if (thr[t]) begin
          act[t] = NONE;
          thr[t] = 1'b0;
        end
        cm_out_next[t] = new_cm;
      end
      cm_out[t] = new_cm;
      if (act[t] == NONE) begin
        p_out[t] = p_in[t];
        mfas_out[t] = f_in[t] % 256;
      end
      latch_p[t] = p_out[t];
      latch_f[t] = mfas_out[t];
      jc_lost[t] = 1'b0;
    end
  endfunction

  // next aligned word of the stream, with its expected output in frame and
  // while the frame is lost
  function automatic void next_aligned(output logic [127:0] stream, output logic [127:0] normal,
                                       output logic [127:0] lost, output bit frame_start,
                                       output bit lost_word);
    int row;
    int in_row;
    int slot;
    int t;
    int payload;
    int pass_number;
    int position;
    int frame;
    bit data_in;
    bit data_out;
    logic [7:0] value;
    logic [23:0] jc_in;
    logic [23:0] jc_inserted;
    logic [23:0] jc_made;
    bit jc_here;
    bit inserting;
    int announce;

    if (gen_boundary) begin
      multiframe_start();
      gen_boundary = 1'b0;
    end
    if (gen_frame == restart_frame && gen_word == 6) begin
      for (int trib = 0; trib < TRIBS; trib++) begin
        if (act[trib] != NONE) begin
          p_out[trib] = 0;
          mfas_out[trib] = 0;
        end
      end
    end
    row = gen_word / R;
    in_row = gen_word % R;
    frame_start = gen_word == 0;
    lost_word = gen_frame >= lost_from && gen_frame < lost_from + 2;
    stream = '0;
    normal = '0;
    lost = '0;

    if (in_row == 0) begin
      slot = gen_omfi;
      t = (slot < 80) ? owner[slot] : -1;
      jc_here = t >= 0 && slot == trib_highest[t];
      jc_in = jc_here ? jc_encode(cm_of(t, gen_mf), cm_of(t, gen_mf + 1)) : '0;
      inserting = jc_here && act[t] != NONE && !thr[t];
      jc_inserted = inserting ? jc_encode(cm_out[t], cm_out_next[t]) : '0;
      announce = (t >= 0 && act[t] != NONE && !thr[t]) ? cm_out_next[t] : ((t >= 0) ? cm_out[t] : 0);
      jc_made = (t >= 0) ? jc_encode(cm_out[t], announce) : '0;
      if (inserting && checking) inserted_jc++;
      if (lost_word && jc_here) begin
        jc_lost[t] = 1'b1;
        if (checking) lost_jc++;
      end
      for (int lane = 0; lane < 16; lane++) begin
        value = filler(gen_frame * FRAME_WORDS + gen_word, lane);
        if (row == 0 && lane < 6) value = (lane < 3) ? 8'hF6 : 8'h28;
        if (row == 0 && lane == 2 && gen_frame >= bad_fas_from && gen_frame < bad_fas_from + 5) value = 8'h00;
        if (row == 0 && lane == 6) value = 8'(gen_mfas);
        if (row < 3 && lane == 14 && jc_here) value = 8'(8'h11 * (row + 1));
        if (row < 3 && lane == 15 && jc_here) value = jc_in[8*row +: 8];
        if (row == 3 && lane == 14) begin
          if (gen_mfas == 0) value = 8'h21;
          else if (gen_mfas == 1) value = 8'h00;
          else if (gen_mfas < 82) value = msi(gen_mfas - 2);
        end
        if (row == 3 && lane == 15) value = 8'(gen_omfi);
        stream[8*lane +: 8] = value;
        normal[8*lane +: 8] = value;
        if (inserting && row < 3 && lane == 14) normal[8*lane +: 8] = 8'h00;
        if (inserting && row < 3 && lane == 15) normal[8*lane +: 8] = jc_inserted[8*row +: 8];
        value = 8'h00;
        if (row == 0 && lane < 6) value = (lane < 3) ? 8'hF6 : 8'h28;
        if (row == 0 && lane == 6) value = 8'(gen_mfas);
        if (row < 3 && lane == 15 && jc_here) value = jc_made[8*row +: 8];
        if (row == 3 && lane == 14) begin
          if (gen_mfas == 0) value = 8'h21;
          else if (gen_mfas >= 2 && gen_mfas < 82) value = msi(gen_mfas - 2);
        end
        if (row == 3 && lane == 15) value = 8'(gen_omfi);
        lost[8*lane +: 8] = value;
      end
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        payload = 16 * (in_row - 1) + lane;
        value = filler(gen_frame * FRAME_WORDS + gen_word, lane + 16);
        if (payload >= ROW_BYTES) begin
          stream[8*lane +: 8] = value;
          normal[8*lane +: 8] = value;
          lost[8*lane +: 8] = 8'h00;
          continue;
        end
        slot = (row * ROW_BYTES + payload) % 80;
        pass_number = gen_omfi * PASSES + (row * ROW_BYTES + payload) / 80 + 1;
        t = owner[slot];
        if (t < 0) begin
          stream[8*lane +: 8] = value;
          normal[8*lane +: 8] = value;
          lost[8*lane +: 8] = 8'h00;
          continue;
        end
        data_in = gmp(pass_number, cm_of(t, gen_mf));
        position = p_in[t];
        frame = f_in[t];
        value = data_in ? lo_byte(t, position, frame) : 8'hA5;
        if (data_in) begin
          step_in(t);
        end
        stream[8*lane +: 8] = value;
        if (act[t] != NONE) begin
          data_out = gmp(pass_number, cm_out[t]);
          value = data_out ? replacement(act[t], p_out[t], mfas_out[t]) : 8'h00;
          if (data_out && checking && act[t] >= FAULT && p_out[t] == PSI_POSITION && mfas_out[t] == 2) begin
            csf_checked++;
          end
          if (data_out) begin
            step_out(t);
          end
          normal[8*lane +: 8] = value;
          lost[8*lane +: 8] = value;
          if (checking) replaced_bytes++;
        end else begin
          normal[8*lane +: 8] = value;
          lost[8*lane +: 8] = data_in ? replacement(AIS, position, frame % 256) : 8'h00;
          p_out[t] = p_in[t];
          mfas_out[t] = f_in[t] % 256;
        end
      end
    end

    if (gen_frame == broken_frame && gen_word == 30) begin
      stream[71:64] = ~stream[71:64];
    end

    gen_word++;
    if (gen_word == FRAME_WORDS) begin
      gen_word = 0;
      gen_frame++;
      gen_mfas = (gen_mfas + 1) % 256;
      gen_omfi++;
      if (gen_omfi == MF) begin
        gen_omfi = 0;
        gen_mf++;
        gen_boundary = 1'b1;
      end
    end
  endfunction

  // word source: the deskewed word n holds aligned words n - 1 and n
  typedef struct {
    logic [127:0] normal;
    logic [127:0] lost;
    bit           frame_start;
    bit           lost_word;
    bit           check;
  } expect_t;

  expect_t      expected [$];
  logic [127:0] previous = '0;

  always @(posedge core_clk) begin
    logic [127:0] stream;
    expect_t      entry;
    if (dut.take) begin
      next_aligned(stream, entry.normal, entry.lost, entry.frame_start, entry.lost_word);
      entry.check = checking;
      expected.push_back(entry);
      if (gen_frame == shift_from && gen_word == 1) shift = 11;
      feed_data <= (stream << (8 * shift)) | (previous >> (8 * (16 - shift)));
      feed_valid <= 1'b1;
      previous = stream;
    end else begin
      feed_valid <= 1'b0;
    end
  end

  // output check: a take is answered on tx four cycles later
  logic [3:0] take_history = '0;
  expect_t    head;
  bit         head_known = 1'b0;

  always @(posedge core_clk) begin
    logic [127:0] want;
    take_history <= {take_history[2:0], dut.take};
    if (take_history[3]) begin
      if (head_known) begin
        want = head.lost_word ? head.lost : head.normal;
        if (head.check) begin
          checked++;
          if (head.lost_word) lost_checked++;
          if (tx_data !== want) begin
            fail($sformatf("word %0d: got %032h, expected %032h%s", checked, tx_data, want,
                           head.lost_word ? " (frame lost)" : ""));
          end
          if (tx_frame !== head.frame_start) begin
            fail($sformatf("word %0d: tx_frame %0b, expected %0b", checked, tx_frame, head.frame_start));
          end
        end
      end
      head = expected.pop_front();
      head_known = 1'b1;
    end
    if (checking && tx_valid !== take_history[3]) begin
      fail("tx_valid out of step with the word requests");
    end
  end

  // status_near rises when 64 cycles remain before the cycle in which an
  // update at the pins is already late, one before the boundary at stage B
  longint cycle_count = 0;
  longint near_rise = -1;
  bit     near_before = 1'b0;
  int     near_checked = 0;

  always @(posedge core_clk) begin
    cycle_count++;
    if (status_near && !near_before) near_rise = cycle_count;
    near_before = status_near;
    if (dut.u_trib.b_boundary && checking && gen_mf > 2) begin
      near_checked++;
      if (cycle_count - near_rise != 65) fail($sformatf("status_near rose %0d cycles before the boundary", cycle_count - near_rise));
    end
  end

  // alarm counts
  int phase_alarms = 0;
  int dropped_alarms = 0;
  int jc_alarms = 0;
  int frame_alarms = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      phase_alarms += int'(dut.alarm_events[10]);
      dropped_alarms += int'(dut.alarm_events[11]);
      jc_alarms += int'(dut.alarm_events[12]);
      frame_alarms += int'(dut.alarm_events[9]);
    end
  end

  // engine side
  task automatic read_status(input int t);
    @(negedge core_clk);
    param_status_index = 7'(trib_number[t]);
    repeat (3) @(posedge core_clk);
    #0.1;
  endtask

  task automatic send_update(input int t, input int action, input bit through, input int landing,
                             input int cm, input int position, input int mfas);
    @(negedge core_clk);
    param_valid = 1'b1;
    param_tributary = 7'(trib_number[t]);
    param_action = 3'(action);
    param_jc_through = through;
    param_landing = 4'(landing);
    param_cm = 14'(cm);
    param_position = 14'(position);
    param_mfas = 8'(mfas);
    @(negedge core_clk);
    param_valid = 1'b0;
  endtask

  task automatic wait_frame(input int omfi);
    while (gen_omfi == omfi) @(negedge core_clk);
    while (gen_omfi != omfi) @(negedge core_clk);
  endtask

  function automatic bit status_matches(input int t, input bit verbose, input bit with_mfas);
    bit good;
    good = 1'b1;
    if (status_position !== 14'(latch_p[t]) || (with_mfas && status_mfas !== 8'(latch_f[t]))) begin
      good = 1'b0;
      if (verbose) fail($sformatf("tributary %0d: latched position %0d MFAS %0d, expected %0d %0d",
                                  trib_number[t], status_position, status_mfas, latch_p[t], latch_f[t]));
    end
    if (status_cm_out !== 14'(cm_out[t]) || status_action !== 3'(act[t])) begin
      good = 1'b0;
      if (verbose) fail($sformatf("tributary %0d: Cm out %0d action %0d, expected %0d %0d",
                                  trib_number[t], status_cm_out, status_action, cm_out[t], act[t]));
    end
    if (status_cm_in !== 14'(cm_of(t, gen_mf))) begin
      good = 1'b0;
      if (verbose) fail($sformatf("tributary %0d: Cm in %0d, expected %0d", trib_number[t], status_cm_in,
                                  cm_of(t, gen_mf)));
    end
    return good;
  endfunction

  // landing phase from the status, as the engine computes it
  int land_position;
  int land_mfas;

  task automatic landing_phase(input int t);
    longint reach;
    read_status(t);
    reach = longint'(status_position) + longint'(trib_width[t]) * longint'(status_cm_out);
    land_position = int'(reach % LO_BYTES);
    land_mfas = int'((longint'(status_mfas) + reach / LO_BYTES) % 256);
  endtask

  // An update held on the param port through an eight-cycle core reset, and
  // with first_cycle set also in the first cycle after it. Its landing count
  // names no coming boundary, so an update the port takes is dropped and
  // counted on alarm bit 11. Breaks 3 and 4 end it a cycle early or late.
  task automatic update_at_reset(input bit first_cycle);
    int held;
    int alarms_before;
    held = 8 + int'(first_cycle);
    if (broken == 3) held--;
    if (broken == 4) held++;
    alarms_before = dropped_alarms;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    param_valid = 1'b1;
    param_tributary = 7'(trib_number[0]);
    param_action = 3'(AIS);
    param_landing = 4'd9;
    for (int cycle = 1; cycle <= 10; cycle++) begin
      @(negedge core_clk);
      if (cycle == 8) core_rst_n = 1'b1;
      if (cycle == held) param_valid = 1'b0;
    end
    repeat (20) @(posedge core_clk);
    $display("update held %0d cycles from the core reset: %0d dropped-update alarms", held,
             dropped_alarms - alarms_before);
    if (dropped_alarms - alarms_before != int'(first_cycle))
      fail($sformatf("update held %0d cycles from the core reset: %0d dropped-update alarms, expected %0d",
                     held, dropped_alarms - alarms_before, first_cycle));
  endtask

  int first_mf;
  int landed_mf;
  int count_at;
  bit all_known;

  initial begin
    if (!$value$plusargs("break=%d", broken)) broken = 0;
    for (int slot = 0; slot < 80; slot++) owner[slot] = -1;
    for (int t = 0; t < TRIBS; t++) begin
      trib_width[t] = 0;
      trib_highest[t] = -1;
      act[t] = NONE;
      thr[t] = 1'b0;
      cm_out[t] = cm_of(t, 0);
      cm_out_next[t] = cm_of(t, 0);
      p_out[t] = p_in[t];
      mfas_out[t] = f_in[t];
      upd_mf[t] = -1;
      jc_lost[t] = 1'b0;
    end
    take_slot(0, 12);
    take_slot(1, 6);
    take_slot(1, 21);
    take_slot(1, 38);
    take_slot(1, 39);
    take_slot(1, 40);
    take_slot(1, 41);
    take_slot(1, 62);
    take_slot(1, 77);
    take_slot(2, 79);

    // reset, then the output cadence from the first cycle
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge core_clk);
      #0.1;
      if (tx_valid !== (cycle % 5 != 4)) fail($sformatf("tx_valid %0b in cycle %0d after reset", tx_valid, cycle));
      if (cycle == 0 && (tx_frame !== 1'b1 || tx_data[47:0] !== 48'h282828F6F6F6)) fail("no generated FAS word first");
      if (cycle == 20) feed_aligned = 1'b1;
    end

    // passing traffic, checked word by word once the frame is found
    while (gen_frame < 6) @(negedge core_clk);
    checking = 1'b1;
    if (broken == 1) broken_frame = gen_frame + 3;

    // The first JC of the ODU0 after reset announces 1,377 in increment
    // coding from 1,376 in the C bits. The frame was found inside the
    // multiframe before, so status_next_seen stays low for a multiframe.
    first_mf = gen_mf + 1;
    wait_frame(20);
    if (gen_mf != first_mf || cm_of(0, gen_mf + 1) != cm_of(0, gen_mf) + 1) fail("first JC case not reached");
    read_status(0);
    if (status_cm_in_next !== 14'(cm_of(0, gen_mf + 1)))
      fail($sformatf("tributary 3: first JC, in increment coding, read as %0d", status_cm_in_next));
    if (status_next_seen !== 1'b0) fail("tributary 3: next Cm seen before a whole multiframe in frame");
    wait_frame(10);
    reg_index = 7'(trib_number[0]);
    repeat (4) @(posedge core_clk);
    #0.1;
    if (dut.trib_data[13:0] !== 14'(cm_of(0, gen_mf))) fail($sformatf("tributary 3: register reads Cm %0d", dut.trib_data[13:0]));

    // every tributary's latched phase once its FAS has been found; the MFAS
    // of an ODU0 follows one LO frame later
    all_known = 1'b0;
    while (!all_known && gen_mf < first_mf + 10) begin
      wait_frame(40);
      all_known = 1'b1;
      for (int t = 0; t < TRIBS; t++) begin
        read_status(t);
        all_known &= status_matches(t, 1'b0, t == 1);
      end
    end
    for (int t = 0; t < TRIBS; t++) begin
      read_status(t);
      void'(status_matches(t, 1'b1, t == 1));
      if (status_dropped !== 1'b0) fail("dropped set without an update");
    end
    $display("phases known in multiframe %0d", gen_mf);

    // tracked over the whole multiframe before, so the next Cm is seen
    wait_frame(40);
    read_status(0);
    if (status_next_seen !== 1'b1 || status_cm_in_next !== 14'(cm_of(0, gen_mf + 1)))
      fail("tributary 3: Cm announced for the next multiframe not in status");

    // LF on the ODU0 and LCK on the ODU2 from the next boundary
    count_at = int'(status_mf_count);
    landed_mf = gen_mf + 1;
    landing_phase(0);
    if (broken == 2) land_position = (land_position + 1) % LO_BYTES;
    send_update(0, FAULT, 1'b0, count_at + 1, cm_of(0, landed_mf) - 1, land_position, land_mfas);
    if (broken == 2) land_position = (land_position + LO_BYTES - 1) % LO_BYTES;
    upd_mf[0] = landed_mf;
    upd_action[0] = FAULT;
    upd_through[0] = 1'b0;
    upd_cm[0] = cm_of(0, landed_mf) - 1;
    upd_position[0] = land_position;
    upd_mfas[0] = land_mfas;
    wait_frame(78);
    read_status(1);
    if (status_next_seen !== 1'b1 || status_cm_in_next !== 14'(cm_of(1, landed_mf)))
      fail("tributary 9: Cm announced for the landing multiframe not in status");
    landing_phase(1);
    send_update(1, LCK, 1'b0, count_at + 1, cm_of(1, landed_mf) + 1, land_position, land_mfas);
    upd_mf[1] = landed_mf;
    upd_action[1] = LCK;
    upd_through[1] = 1'b0;
    upd_cm[1] = cm_of(1, landed_mf) + 1;
    upd_position[1] = land_position;
    upd_mfas[1] = land_mfas;

    // inserting: the status returns the landed phase
    wait_frame(40);
    if (gen_mf != landed_mf) fail("landing multiframe passed");
    for (int t = 0; t < TRIBS; t++) begin
      read_status(t);
      void'(status_matches(t, 1'b1, t < 2));
    end
    read_status(1);
    if (status_fail !== 1'b0 || status_stat !== 3'd2) fail("tributary 9: LO frame or STAT not in status");

    // ODU2 back to traffic through a multiframe with the incoming JC, and
    // the ODU0 from LF to NOS
    wait_frame(40);
    count_at = int'(status_mf_count);
    landing_phase(1);
    send_update(1, LCK, 1'b1, count_at + 1, cm_out[1], land_position, land_mfas);
    upd_mf[1] = gen_mf + 1;
    upd_action[1] = LCK;
    upd_through[1] = 1'b1;
    upd_cm[1] = cm_out[1];
    upd_position[1] = land_position;
    upd_mfas[1] = land_mfas;
    landing_phase(0);
    send_update(0, NOS, 1'b0, count_at + 1, cm_out[0], land_position, land_mfas);
    upd_mf[0] = gen_mf + 1;
    upd_action[0] = NOS;
    upd_through[0] = 1'b0;
    upd_cm[0] = cm_out[0];
    upd_position[0] = land_position;
    upd_mfas[0] = land_mfas;

    // lost frame: five bad FAS, two frames generated, then in frame again
    wait_frame(30);
    bad_fas_from = gen_frame + 4;
    lost_from = bad_fas_from + 4;
    wait_frame(40);
    for (int t = 0; t < TRIBS; t++) begin
      read_status(t);
      void'(status_matches(t, 1'b1, t < 2));
    end

    // an update for a boundary other than the next is dropped
    count_at = int'(status_mf_count);
    send_update(2, AIS, 1'b0, count_at + 2, 1420, 0, 0);
    read_status(2);
    if (status_dropped !== 1'b1) fail("late update not flagged as dropped");
    wait_frame(20);
    wait_frame(20);
    read_status(2);
    if (status_action !== 3'(NONE)) fail("dropped update took effect");

    // the second ODU0 in frame, with its MFAS from the incoming LO frame
    while (gen_mf < first_mf + 20) begin
      wait_frame(40);
      read_status(2);
      if (status_matches(2, 1'b0, 1'b1) && status_fail === 1'b0 && status_stat === 3'd3) break;
    end
    read_status(2);
    void'(status_matches(2, 1'b1, 1'b1));
    if (status_fail !== 1'b0 || status_stat !== 3'd3) fail($sformatf("tributary 20: fail %0b STAT %0d in status", status_fail, status_stat));

    // OCI on the last slot, its JC in the last frame of the multiframe
    count_at = int'(status_mf_count);
    landing_phase(2);
    send_update(2, 2, 1'b0, count_at + 1, cm_of(2, gen_mf + 1), land_position, land_mfas);
    upd_mf[2] = gen_mf + 1;
    upd_action[2] = 2;
    upd_through[2] = 1'b0;
    upd_cm[2] = cm_of(2, gen_mf + 1);
    upd_position[2] = land_position;
    upd_mfas[2] = land_mfas;
    wait_frame(40);
    wait_frame(10);
    read_status(2);
    void'(status_matches(2, 1'b1, 1'b1));

    // lost again over slots 76 and 77, so that the highest slot of the ODU2
    // carries the generated JC and its Cm is held at the next boundary
    wait_frame(68);
    bad_fas_from = gen_frame + 4;
    lost_from = bad_fas_from + 4;
    wait_frame(10);
    for (int t = 0; t < TRIBS; t++) begin
      read_status(t);
      void'(status_matches(t, 1'b1, t < 2));
    end

    // the stream moves by six bytes: five FAS missed, two frames to find it
    // again at the new phase, every slot position restarted at the first
    // pass of the new phase, and the tributaries hunted again
    wait_frame(40);
    checking = 1'b0;
    shift_from = gen_frame + 2;
    restart_frame = shift_from + 6;
    while (gen_frame < restart_frame + 1) @(negedge core_clk);
    checking = 1'b1;
    first_mf = gen_mf;
    all_known = 1'b0;
    while (!all_known && gen_mf < first_mf + 6) begin
      wait_frame(30);
      read_status(1);
      all_known = status_matches(1, 1'b0, 1'b1);
    end
    for (int t = 0; t < TRIBS; t++) begin
      read_status(t);
      void'(status_matches(t, 1'b1, t == 1 || act[t] != NONE));
    end
    $display("found again in multiframe %0d", gen_mf);

    checking = 1'b0;
    repeat (20) @(posedge core_clk);
    if (phase_alarms != ((broken == 2) ? 1 : 0)) fail($sformatf("%0d phase alarms", phase_alarms));
    if (dropped_alarms != 1) fail($sformatf("%0d dropped-update alarms", dropped_alarms));
    if (jc_alarms != 0) fail($sformatf("%0d JC alarms", jc_alarms));
    if (frame_alarms != 3) fail($sformatf("%0d out-of-frame alarms", frame_alarms));
    if (replaced_bytes < 10000 || inserted_jc < 6 || lost_checked != 4 * FRAME_WORDS || lost_jc < 1 || csf_checked == 0)
      fail("a case was not reached");
    $display("csf_port_tb: %0d words checked (%0d while lost), %0d bytes replaced, %0d JC words inserted",
             checked, lost_checked, replaced_bytes, inserted_jc);
    $display("csf_port_tb: %0d PSI[2] bytes of a client replacement checked", csf_checked);
    if (near_checked < 10) fail("status_near not checked");
    $display("csf_port_tb: alarms: %0d phase, %0d dropped update, %0d JC, %0d out of frame",
             phase_alarms, dropped_alarms, jc_alarms, frame_alarms);

    // param port in and just after a core reset
    update_at_reset(1'b0);
    update_at_reset(1'b1);

    $display("csf_port_tb: %0d errors, multiframe %0d", errors, gen_mf);
    if (errors != 0) $fatal(1, "csf_port_tb failed");
    $finish;
  end

endmodule
