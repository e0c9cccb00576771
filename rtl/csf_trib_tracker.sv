module csf_trib_tracker #(
  parameter int TRIBUTARIES = 80,
  parameter int ROW_WORDS   = 239,
  parameter int MULTIFRAME  = 80
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [639:0] slot_map,

  input  logic         b_valid,
  input  logic         b_overhead,
  input  logic         b_half,
  input  logic [3:0]   b_group,
  input  logic [1:0]   b_pass_low,
  input  logic [1:0]   b_pass_high,
  input  logic         b_pass_start,
  input  logic [1:0]   b_pass_new,
  input  logic         b_last_start,
  input  logic         b_boundary,
  input  logic         b_frame_start,
  input  logic [6:0]   b_omfi,
  input  logic         b_current,
  input  logic         rephase,

  input  logic         d_valid,
  input  logic         d_overhead,
  input  logic [1:0]   d_row,
  input  logic         d_half,
  input  logic [3:0]   d_group,
  input  logic [6:0]   d_omfi,
  input  logic         d_current,
  input  logic [127:0] d_data,

  input  logic         e_valid,
  input  logic         e_frame_start,
  input  logic         e_lost,
  input  logic         lost,
  input  logic         test_enable,

  output logic [15:0]  lane_used,
  output logic [47:0]  lane_action,
  output logic [15:0]  lane_data,
  output logic [223:0] lane_position,
  output logic [127:0] lane_mfas,

  output logic [7:0]   jc_first,
  output logic [7:0]   jc_second,
  output logic [7:0]   jc_third,
  output logic         jc_insert,
  output logic         jc_used,

  input  logic         param_valid,
  input  logic [6:0]   param_tributary,
  input  logic [2:0]   param_action,
  input  logic         param_jc_through,
  input  logic [3:0]   param_landing,
  input  logic [13:0]  param_cm,
  input  logic [13:0]  param_position,
  input  logic [7:0]   param_mfas,
  input  logic [6:0]   param_status_index,

  output logic         status_fail,
  output logic [2:0]   status_stat,
  output logic [13:0]  status_cm_in,
  output logic [13:0]  status_cm_in_next,
  output logic         status_next_seen,
  output logic [13:0]  status_cm_out,
  output logic [13:0]  status_position,
  output logic [7:0]   status_mfas,
  output logic [2:0]   status_action,
  output logic         status_dropped,
  output logic [3:0]   status_mf_count,
  output logic         status_near,

  input  logic [6:0]   trib_index,
  output logic [20:0]  trib_data,

  output logic [3:0]   mf_count,
  output logic         phase_event,
  output logic         dropped_event,
  output logic         jc_event
);

  localparam int T = TRIBUTARIES;
  localparam int SLOTS = 80;
  localparam int LANES = 16;
  localparam int ROW_BYTES = 16 * (ROW_WORDS - 1) - 8;
  localparam int PM = MULTIFRAME * ROW_BYTES / 20;
  localparam int MF_CYCLES = 5 * ROW_WORDS * MULTIFRAME;
  localparam int NEAR_CYCLES = 64;
  localparam logic [14:0] LO_BYTES = 15'd15296;

  localparam logic [1:0] LO_HUNT = 2'd0;
  localparam logic [1:0] LO_CONFIRM = 2'd1;
  localparam logic [1:0] LO_SYNC = 2'd2;

  function automatic logic slot_used(input logic [7:0] entry);
    return entry[7] && entry[6:0] < 7'(T);
  endfunction

  function automatic logic [9:0] group_select(input logic [3:0] group);
    logic [9:0] select;
    select = '0;
    for (int index = 0; index < 10; index++) begin
      select[index] = group == 4'(index);
    end
    return select;
  endfunction

  function automatic logic [14:0] lo_add(input logic [13:0] base, input logic [13:0] step);
    logic [14:0] sum;
    logic [14:0] less;
    sum = {1'b0, base} + {1'b0, step};
    less = sum - LO_BYTES;
    if (sum >= LO_BYTES) begin
      return {1'b1, less[13:0]};
    end
    return {1'b0, sum[13:0]};
  endfunction

  // CRC-8, x^8 + x^3 + x^2 + 1, most significant bit first
  function automatic logic [7:0] jc_crc(input logic [15:0] value);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int index = 15; index >= 0; index--) begin
      feedback = crc[7] ^ value[index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h0D : 8'h00);
    end
    return crc;
  endfunction

  // engine bus inputs
  logic        p_valid;
  logic [6:0]  p_trib;
  logic [2:0]  p_action;
  logic        p_through;
  logic [3:0]  p_landing;
  logic [13:0] p_cm;
  logic [13:0] p_position;
  logic [7:0]  p_mfas;
  logic [6:0]  st_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_trib <= '0;
      p_action <= '0;
      p_through <= 1'b0;
      p_landing <= '0;
      p_cm <= '0;
      p_position <= '0;
      p_mfas <= '0;
      st_index <= '0;
    end else begin
      p_valid <= param_valid;
      p_trib <= param_tributary;
      p_action <= param_action;
      p_through <= param_jc_through;
      p_landing <= param_landing;
      p_cm <= param_cm;
      p_position <= param_position;
      p_mfas <= param_mfas;
      st_index <= param_status_index;
    end
  end

  // An update lands on the next boundary only. One that meets the boundary
  // cycle itself is late, as is any other landing count.
  logic        accept;
  logic [13:0] accept_cm;

  assign accept = p_valid && p_landing == mf_count + 4'd1 && p_trib < 7'(T) && !b_boundary;
  assign accept_cm = (p_cm > 14'(PM)) ? 14'(PM) : p_cm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
    end else begin
      dropped_event <= p_valid && !accept;
    end
  end

  // slot scan
  logic         group_write;
  logic [3:0]   group_index;
  logic [55:0]  group_rank;
  logic [55:0]  group_count;
  logic [7:0]   group_highest;
  logic [T-1:0] trib_used;

  csf_slot_scan #(
    .TRIBUTARIES (T)
  ) u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_map      (slot_map),
    .group_write   (group_write),
    .group_index   (group_index),
    .group_rank    (group_rank),
    .group_count   (group_count),
    .group_highest (group_highest),
    .trib_used     (trib_used)
  );

  // After the flywheel moves, the slots of a tributary may have taken a pass
  // step more or less than each other. Their updates stop until the first
  // pass of the new phase, where every slot restarts from position 0.
  logic hold;
  logic restart;

  assign restart = hold && b_pass_start && b_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (rephase) begin
      hold <= 1'b1;
    end else if (restart) begin
      hold <= 1'b0;
    end
  end

  // A map change reaches the slot counts one group at a time, so the slots of
  // a tributary step their copies of the position by different counts for a
  // while. Once the scan has gone 128 cycles without a change, each such
  // tributary of two or more slots restarts all of them from position 0 in
  // one pass and hunts its LO frame again. A single slot always agrees with
  // itself and keeps its position. The pass must start with the low half of a
  // word, or the word would also carry slots of the pass before.
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_changed;
  logic [SLOTS-1:0] slot_resync;
  logic [SLOTS-1:0] resync;
  logic [7:0]       settle;
  logic             resync_valid;
  logic [6:0]       resync_trib;
  logic             resync_now;
  logic [6:0]       resync_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= '0;
    end else begin
      resync <= slot_live & (slot_changed | (resync & ~(resync_now ? slot_resync : '0)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 8'd0;
    end else if (slot_changed != '0) begin
      settle <= 8'd0;
    end else if (!settle[7]) begin
      settle <= settle + 8'd1;
    end
  end

  always_comb begin
    resync_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (resync[slot]) begin
        resync_pick = slot_map[8*slot +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_valid <= 1'b0;
      resync_trib <= '0;
    end else begin
      resync_valid <= resync != '0 && settle[7] && !resync_now;
      resync_trib <= resync_pick;
    end
  end

  assign resync_now = resync_valid && !hold && b_pass_start && b_current && b_pass_new == b_pass_low;

  // slots latch their phase a cycle after the boundary
  logic latch_now;
  logic latch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_now <= 1'b0;
    end else begin
      latch_now <= b_boundary;
    end
  end

  csf_clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (latch_now || !rst_n),
    .test_enable (test_enable),
    .gclk        (latch_clk)
  );

  // Static slot fields, one clock gate for each group of eight slots. A reset
  // opens the gates while the scan gives zero.
  logic [9:0] static_clk;

  for (genvar group = 0; group < 10; group++) begin : g_static
    csf_clock_gate u_static_gate (
      .clk         (clk),
      .enable      ((group_write && group_index == 4'(group)) || !rst_n),
      .test_enable (test_enable),
      .gclk        (static_clk[group])
    );
  end

  // lane write-back
  logic        wb_write [LANES];
  logic [9:0]  wb_select [LANES];
  logic [13:0] wb_in [LANES];
  logic [13:0] wb_out [LANES];
  logic [7:0]  wb_mfas [LANES];

  // slot state
  logic [13:0] slot_in [SLOTS];
  logic [13:0] slot_out [SLOTS];
  logic [7:0]  slot_mfas [SLOTS];
  logic [2:0]  slot_action [SLOTS];
  logic [6:0]  slot_rank [SLOTS];
  logic [6:0]  slot_count [SLOTS];
  logic        slot_highest [SLOTS];
  logic [13:0] slot_latch_position [SLOTS];
  logic [7:0]  slot_latch_mfas [SLOTS];
  logic        slot_mismatch [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int LOW = slot % 8;
    localparam int HIGH = slot % 8 + 8;
    localparam int GROUP = slot / 8;

    assign slot_live[slot] = slot_used(slot_map[8*slot +: 8]);
    assign slot_changed[slot] = group_write && group_index == 4'(GROUP)
                                && group_count[7*(slot%8) +: 7] != slot_count[slot]
                                && group_count[7*(slot%8) +: 7] > 7'd1;
    assign slot_resync[slot] = slot_map[8*slot +: 8] == {1'b1, resync_trib};

    csf_slot_state u_state (
      .clk               (clk),
      .rst_n             (rst_n),
      .boundary          (b_boundary),
      .latch_clk         (latch_clk),
      .static_clk        (static_clk[GROUP]),
      .restart           (restart || (resync_now && slot_resync[slot])),
      .low_write         (wb_write[LOW] && wb_select[LOW][GROUP] && !hold),
      .low_position_in   (wb_in[LOW]),
      .low_position_out  (wb_out[LOW]),
      .low_mfas          (wb_mfas[LOW]),
      .high_write        (wb_write[HIGH] && wb_select[HIGH][GROUP] && !hold),
      .high_position_in  (wb_in[HIGH]),
      .high_position_out (wb_out[HIGH]),
      .high_mfas         (wb_mfas[HIGH]),
      .scan_rank         (group_rank[7*(slot%8) +: 7]),
      .scan_count        (group_count[7*(slot%8) +: 7]),
      .scan_highest      (group_highest[slot%8]),
      .accept            (accept && slot_map[8*slot +: 8] == {1'b1, p_trib}),
      .accept_action     (p_action),
      .accept_through    (p_through),
      .accept_position   (p_position),
      .accept_mfas       (p_mfas),
      .position_in       (slot_in[slot]),
      .position_out      (slot_out[slot]),
      .mfas              (slot_mfas[slot]),
      .action            (slot_action[slot]),
      .rank              (slot_rank[slot]),
      .count             (slot_count[slot]),
      .highest           (slot_highest[slot]),
      .latch_position    (slot_latch_position[slot]),
      .latch_mfas        (slot_latch_mfas[slot]),
      .mismatch          (slot_mismatch[slot])
    );
  end

  logic any_mismatch;

  always_comb begin
    any_mismatch = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      any_mismatch |= slot_mismatch[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_event <= 1'b0;
    end else begin
      phase_event <= any_mismatch;
    end
  end

  // per-tributary state
  logic [13:0] cm_in [T];
  logic [13:0] cm_in_next [T];
  logic [13:0] cm_out [T];
  logic [13:0] cm_out_next [T];
  logic [13:0] pend_cm [T];
  logic        pend_valid [T];
  logic [2:0]  pend_action [T];
  logic        pend_through [T];
  logic [2:0]  action [T];
  logic        through [T];
  logic        next_seen [T];
  logic        dropped [T];
  logic        generated [T];
  logic [2:0]  stat [T];
  logic [1:0]  lo_state [T];
  logic [2:0]  lo_misses [T];
  logic        lo_bad [T];

  // Cm in force after the boundary, the one this port announced or else the
  // incoming one
  logic [14*T-1:0] cm_in_flat;
  logic [14*T-1:0] cm_in_first_flat;
  logic [14*T-1:0] cm_out_flat;
  logic [14*T-1:0] cm_out_first_flat;
  logic [13:0]     cm_out_first [T];

  always_comb begin
    for (int trib = 0; trib < T; trib++) begin
      if (action[trib] != 3'd0 && !through[trib]) begin
        cm_out_first[trib] = cm_out_next[trib];
      end else if (generated[trib]) begin
        cm_out_first[trib] = cm_out[trib];
      end else begin
        cm_out_first[trib] = cm_in_next[trib];
      end
      cm_in_flat[14*trib +: 14] = cm_in[trib];
      cm_in_first_flat[14*trib +: 14] = cm_in_next[trib];
      cm_out_flat[14*trib +: 14] = cm_out[trib];
      cm_out_first_flat[14*trib +: 14] = cm_out_first[trib];
    end
  end

  // GMP data flags of the current and the next pass
  logic [T-1:0] data_in_even;
  logic [T-1:0] data_in_odd;
  logic [T-1:0] data_out_even;
  logic [T-1:0] data_out_odd;

  csf_gmp_sweep #(
    .TRIBUTARIES (T),
    .PM          (PM)
  ) u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .pass_start    (b_pass_start),
    .pass_new      (b_pass_new),
    .last_start    (b_last_start),
    .cm_in         (cm_in_flat),
    .cm_in_first   (cm_in_first_flat),
    .cm_out        (cm_out_flat),
    .cm_out_first  (cm_out_first_flat),
    .data_in_even  (data_in_even),
    .data_in_odd   (data_in_odd),
    .data_out_even (data_out_even),
    .data_out_odd  (data_out_odd)
  );

  // flags of the pass of each half of the word
  logic [T-1:0] data_in_low;
  logic [T-1:0] data_in_high;
  logic [T-1:0] data_out_low;
  logic [T-1:0] data_out_high;

  assign data_in_low = b_pass_low[0] ? data_in_odd : data_in_even;
  assign data_in_high = b_pass_high[0] ? data_in_odd : data_in_even;
  assign data_out_low = b_pass_low[0] ? data_out_odd : data_out_even;
  assign data_out_high = b_pass_high[0] ? data_out_odd : data_out_even;

  // correction of one tributary's slots during one whole pass
  localparam logic [1:0] FIX_IDLE = 2'd0;
  localparam logic [1:0] FIX_ARMED = 2'd1;
  localparam logic [1:0] FIX_ACTIVE = 2'd2;
  localparam logic [1:0] FIX_DRAIN = 2'd3;

  logic [1:0]  fix_state;
  logic [6:0]  fix_trib;
  logic [1:0]  fix_pass;
  logic        fix_position;
  logic        fix_mfas;
  logic [13:0] fix_stuff;
  logic [13:0] fix_data;
  logic [7:0]  fix_mfas_delta;
  logic        fix_active_now;
  logic [1:0]  fix_pass_now;
  logic        fix_load_hunt;
  logic        fix_load_mfas;

  assign fix_active_now = fix_state == FIX_ACTIVE || (fix_state == FIX_ARMED && b_pass_start);
  assign fix_pass_now = (fix_state == FIX_ACTIVE) ? fix_pass : b_pass_new;

  // lanes
  logic [9:0] select_low;
  logic [9:0] select_high;

  assign select_low = group_select(b_group);
  assign select_high = group_select((b_group == 4'd9) ? 4'd0 : b_group + 4'd1);

  logic [15:0]  d_used;
  logic [111:0] d_trib;
  logic [15:0]  d_data_in;
  logic [223:0] d_position_in;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [79:0]  pair_entry;
    logic [139:0] pair_in;
    logic [139:0] pair_out;
    logic [79:0]  pair_mfas;
    logic [29:0]  pair_action;
    logic [69:0]  pair_rank;
    logic [69:0]  pair_count;

    for (genvar group = 0; group < 10; group++) begin : g_pick
      assign pair_entry[8*group +: 8] = slot_map[8*(8*group + lane % 8) +: 8];
      assign pair_in[14*group +: 14] = slot_in[8*group + lane % 8];
      assign pair_out[14*group +: 14] = slot_out[8*group + lane % 8];
      assign pair_mfas[8*group +: 8] = slot_mfas[8*group + lane % 8];
      assign pair_action[3*group +: 3] = slot_action[8*group + lane % 8];
      assign pair_rank[7*group +: 7] = slot_rank[8*group + lane % 8];
      assign pair_count[7*group +: 7] = slot_count[8*group + lane % 8];
    end

    csf_lane_tag #(
      .TRIBUTARIES (T)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .b_live          (b_valid && !b_overhead && !(b_half && lane >= 8)),
      .b_restart       (restart),
      .b_resync        (resync_now),
      .b_resync_trib   (resync_trib),
      .b_select        ((lane < 8) ? select_low : select_high),
      .b_pass          ((lane < 8) ? b_pass_low : b_pass_high),
      .slot_entry      (pair_entry),
      .slot_in         (pair_in),
      .slot_out        (pair_out),
      .slot_mfas       (pair_mfas),
      .slot_action     (pair_action),
      .slot_rank       (pair_rank),
      .slot_count      (pair_count),
      .fix_active      (fix_active_now),
      .fix_trib        (fix_trib),
      .fix_pass        (fix_pass_now),
      .fix_position    (fix_position),
      .fix_mfas        (fix_mfas),
      .fix_stuff       (fix_stuff),
      .fix_data        (fix_data),
      .fix_mfas_delta  (fix_mfas_delta),
      .data_in_pass    ((lane < 8) ? data_in_low : data_in_high),
      .data_out_pass   ((lane < 8) ? data_out_low : data_out_high),
      .wb_write        (wb_write[lane]),
      .wb_select       (wb_select[lane]),
      .wb_position_in  (wb_in[lane]),
      .wb_position_out (wb_out[lane]),
      .wb_mfas         (wb_mfas[lane]),
      .d_used          (d_used[lane]),
      .d_trib          (d_trib[7*lane +: 7]),
      .d_action        (lane_action[3*lane +: 3]),
      .d_data_in       (d_data_in[lane]),
      .d_data_out      (lane_data[lane]),
      .d_position_in   (d_position_in[14*lane +: 14]),
      .d_position_out  (lane_position[14*lane +: 14]),
      .d_mfas          (lane_mfas[8*lane +: 8])
    );
  end

  assign lane_used = d_used;

  // incoming checks at stage D, against the aligned word
  logic        d_ok;
  logic [15:0] d_live;

  assign d_ok = d_valid && !lost && d_current;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d_live[lane] = !d_overhead && !(d_half && lane >= 8);
    end
  end

  logic [15:0] fas_check;
  logic [15:0] fas_bad;
  logic [15:0] fas_end;
  logic [15:0] mfas_hit;
  logic [15:0] stat_hit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fas_check[lane] = d_ok && d_live[lane] && d_used[lane] && d_data_in[lane]
                        && d_position_in[14*lane +: 14] < 14'd6;
      fas_bad[lane] = fas_check[lane]
                      && d_data[8*lane +: 8] != ((d_position_in[14*lane +: 14] < 14'd3) ? 8'hF6 : 8'h28);
      fas_end[lane] = fas_check[lane] && d_position_in[14*lane +: 14] == 14'd5;
      mfas_hit[lane] = d_ok && d_live[lane] && d_used[lane] && d_data_in[lane]
                       && lane_action[3*lane +: 3] == 3'd0 && d_position_in[14*lane +: 14] == 14'd6;
      stat_hit[lane] = d_ok && d_live[lane] && d_used[lane] && d_data_in[lane]
                       && d_position_in[14*lane +: 14] == 14'd7659;
    end
  end

  // one MFAS byte and one STAT byte a word, lanes taken in turn
  logic [3:0] turn;
  logic       mfas_pick;
  logic [3:0] mfas_lane;
  logic       stat_pick;
  logic [3:0] stat_lane;

  always_comb begin
    mfas_pick = 1'b0;
    mfas_lane = 4'd0;
    stat_pick = 1'b0;
    stat_lane = 4'd0;
    for (int step = 15; step >= 0; step--) begin
      if (mfas_hit[4'(step) + turn]) begin
        mfas_pick = 1'b1;
        mfas_lane = 4'(step) + turn;
      end
      if (stat_hit[4'(step) + turn]) begin
        stat_pick = 1'b1;
        stat_lane = 4'(step) + turn;
      end
    end
  end

  logic [15:0] e_fas_bad;
  logic [15:0] e_fas_end;
  logic [6:0]  e_trib [LANES];
  logic        e_mfas_valid;
  logic [6:0]  e_mfas_trib;
  logic [7:0]  e_mfas_delta;
  logic        e_stat_valid;
  logic [6:0]  e_stat_trib;
  logic [2:0]  e_stat_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 4'd0;
      e_fas_bad <= '0;
      e_fas_end <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        e_trib[lane] <= '0;
      end
      e_mfas_valid <= 1'b0;
      e_mfas_trib <= '0;
      e_mfas_delta <= '0;
      e_stat_valid <= 1'b0;
      e_stat_trib <= '0;
      e_stat_value <= '0;
    end else begin
      turn <= turn + 4'd1;
      e_fas_bad <= fas_bad;
      e_fas_end <= fas_end;
      for (int lane = 0; lane < LANES; lane++) begin
        e_trib[lane] <= d_trib[7*lane +: 7];
      end
      e_mfas_valid <= mfas_pick && d_data[8*mfas_lane +: 8] != lane_mfas[8*mfas_lane +: 8];
      e_mfas_trib <= d_trib[7*mfas_lane +: 7];
      e_mfas_delta <= d_data[8*mfas_lane +: 8] - lane_mfas[8*mfas_lane +: 8];
      e_stat_valid <= stat_pick;
      e_stat_trib <= d_trib[7*stat_lane +: 7];
      e_stat_value <= d_data[8*stat_lane +: 3];
    end
  end

  // per-tributary FAS results of the word
  logic [T-1:0] word_bad;
  logic [T-1:0] word_end;

  always_comb begin
    word_bad = '0;
    word_end = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      word_bad |= e_fas_bad[lane] ? T'(1) << e_trib[lane] : '0;
      word_end |= e_fas_end[lane] ? T'(1) << e_trib[lane] : '0;
    end
  end

  // hunters, each over one tributary in HUNTERS
  localparam int HUNTERS = 4;

  logic [T-1:0]  hunting;
  logic [HUNTERS-1:0] hunt_found;
  logic [HUNTERS-1:0] hunt_taken;
  logic [6:0]    hunt_trib [HUNTERS];
  logic [13:0]   hunt_position [HUNTERS];
  logic [6:0]    hunt_slot [HUNTERS];

  always_comb begin
    for (int trib = 0; trib < T; trib++) begin
      hunting[trib] = lo_state[trib] == LO_HUNT && trib_used[trib] && cm_in[trib] != '0;
    end
  end

  for (genvar hunter = 0; hunter < HUNTERS; hunter++) begin : g_hunter
    csf_lo_hunter #(
      .TRIBUTARIES (T),
      .FIRST       (hunter),
      .STRIDE      (HUNTERS)
    ) u_hunter (
      .clk            (clk),
      .rst_n          (rst_n),
      .hunting        (hunting),
      .d_enable       (d_ok),
      .d_live         (d_live),
      .d_used         (d_used),
      .d_trib         (d_trib),
      .d_data_in      (d_data_in),
      .d_position_in  (d_position_in),
      .d_bytes        (d_data),
      .d_group        (d_group),
      .found          (hunt_found[hunter]),
      .found_trib     (hunt_trib[hunter]),
      .found_position (hunt_position[hunter]),
      .found_slot     (hunt_slot[hunter]),
      .taken          (hunt_taken[hunter])
    );
  end

  // offsets for a found FAS, whose sixth byte is at position 5
  logic        found_valid;
  logic [6:0]  found_slot_count;
  logic [6:0]  found_trib;
  logic [13:0] found_stuff;
  logic [6:0]  found_count;
  logic        take_found;
  logic [1:0]  take_hunter;

  always_comb begin
    take_found = 1'b0;
    take_hunter = 2'd0;
    for (int hunter = HUNTERS - 1; hunter >= 0; hunter--) begin
      if (hunt_found[hunter]) begin
        take_found = fix_state == FIX_IDLE && !found_valid;
        take_hunter = 2'(hunter);
      end
    end
    for (int hunter = 0; hunter < HUNTERS; hunter++) begin
      hunt_taken[hunter] = take_found && take_hunter == 2'(hunter);
    end
    found_slot_count = (hunt_slot[take_hunter] < 7'(SLOTS)) ? slot_count[hunt_slot[take_hunter]] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_trib <= '0;
      found_stuff <= '0;
      found_count <= '0;
    end else begin
      found_valid <= take_found;
      found_trib <= hunt_trib[take_hunter];
      found_stuff <= (hunt_position[take_hunter] <= 14'd5) ? 14'd5 - hunt_position[take_hunter]
                     : 14'd15301 - hunt_position[take_hunter];
      found_count <= found_slot_count;
    end
  end

  logic [14:0] found_data;

  assign found_data = lo_add(found_stuff, {7'd0, found_count});

  logic mfas_request;

  assign mfas_request = e_mfas_valid && e_mfas_trib < 7'(T) && lo_state[e_mfas_trib] != LO_HUNT;
  assign fix_load_hunt = found_valid && fix_state == FIX_IDLE;
  assign fix_load_mfas = mfas_request && fix_state == FIX_IDLE && !found_valid && hunt_found == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_state <= FIX_IDLE;
      fix_trib <= '0;
      fix_pass <= '0;
      fix_position <= 1'b0;
      fix_mfas <= 1'b0;
      fix_stuff <= '0;
      fix_data <= '0;
      fix_mfas_delta <= '0;
    end else begin
      case (fix_state)
        FIX_IDLE: begin
          if (fix_load_hunt) begin
            fix_state <= FIX_ARMED;
            fix_trib <= found_trib;
            fix_position <= 1'b1;
            fix_mfas <= 1'b0;
            fix_stuff <= found_stuff;
            fix_data <= found_data[13:0];
          end else if (fix_load_mfas) begin
            fix_state <= FIX_ARMED;
            fix_trib <= e_mfas_trib;
            fix_position <= 1'b0;
            fix_mfas <= 1'b1;
            fix_mfas_delta <= e_mfas_delta;
          end
        end
        FIX_ARMED: begin
          if (b_pass_start) begin
            fix_state <= FIX_ACTIVE;
            fix_pass <= b_pass_new;
          end
        end
        FIX_ACTIVE: begin
          if (b_pass_start) begin
            fix_state <= FIX_DRAIN;
          end
        end
        default: begin
          fix_state <= FIX_IDLE;
        end
      endcase
    end
  end

  // justification control received in the overhead of the slot named by OMFI
  logic       rx_target_valid;
  logic [6:0] rx_target;
  logic [7:0] rx_first;
  logic [7:0] rx_second;
  logic [7:0] rx_third;
  logic       rx_decode;
  logic       jc_capture;
  logic [7:0] rx_entry;

  assign jc_capture = d_ok && d_overhead && d_row != 2'd3;
  logic rx_highest;

  assign rx_entry = (d_omfi < 7'(SLOTS)) ? slot_map[8*d_omfi +: 8] : 8'h00;
  assign rx_highest = d_omfi < 7'(SLOTS) && slot_highest[d_omfi];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_target_valid <= 1'b0;
      rx_target <= '0;
      rx_first <= '0;
      rx_second <= '0;
      rx_third <= '0;
      rx_decode <= 1'b0;
    end else begin
      rx_decode <= jc_capture && d_row == 2'd2;
      if (jc_capture) begin
        case (d_row)
          2'd0: begin
            rx_first <= d_data[127:120];
            rx_target <= rx_entry[6:0];
            rx_target_valid <= slot_used(rx_entry) && rx_highest;
          end
          2'd1: rx_second <= d_data[127:120];
          default: rx_third <= d_data[127:120];
        endcase
      end
    end
  end

  logic [13:0] rx_value;
  logic        rx_error;
  logic [13:0] rx_cm;

  // Increment and decrement carry the old Cm with alternate bits inverted. A
  // JC in error leaves the announced Cm alone, and it equals the Cm in force
  // until the tributary's one JC of the multiframe is written.
  assign rx_value = {rx_first, rx_second[7:2]};

  always_comb begin
    rx_error = jc_crc({rx_first, rx_second}) != rx_third || (rx_second[1] && rx_second[0]);
    if (rx_second[1]) begin
      rx_cm = (rx_value ^ 14'h2AAA) + 14'd1;
    end else if (rx_second[0]) begin
      rx_cm = (rx_value ^ 14'h1555) - 14'd1;
    end else begin
      rx_cm = rx_value;
    end
    if (rx_cm > 14'(PM)) begin
      rx_error = 1'b1;
    end
  end

  logic        jc_write;
  logic        jc_write_error;
  logic [6:0]  jc_write_trib;
  logic [13:0] jc_write_cm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc_write <= 1'b0;
      jc_write_error <= 1'b0;
      jc_write_trib <= '0;
      jc_write_cm <= '0;
      jc_event <= 1'b0;
    end else begin
      jc_write <= rx_decode && rx_target_valid;
      jc_write_error <= rx_error;
      jc_write_trib <= rx_target;
      jc_write_cm <= rx_cm;
      jc_event <= rx_decode && rx_target_valid && rx_error;
    end
  end

  // Justification control sent. The slot of the frame is read at stage B, its
  // tributary at C and the bytes formed at D.
  logic       tx_frame_c;
  logic       tx_used_c;
  logic       tx_highest_c;
  logic [6:0] tx_trib_c;
  logic [7:0] tx_entry;

  logic tx_highest;

  assign tx_entry = (b_omfi < 7'(SLOTS)) ? slot_map[8*b_omfi +: 8] : 8'h00;
  assign tx_highest = b_omfi < 7'(SLOTS) && slot_highest[b_omfi];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frame_c <= 1'b0;
      tx_used_c <= 1'b0;
      tx_highest_c <= 1'b0;
      tx_trib_c <= '0;
    end else begin
      tx_frame_c <= b_valid && b_frame_start;
      if (b_valid && b_frame_start) begin
        tx_used_c <= slot_used(tx_entry);
        tx_highest_c <= tx_highest;
        tx_trib_c <= tx_entry[6:0];
      end
    end
  end

  logic        tx_pick_inserting;
  logic [13:0] tx_pick_now;
  logic [13:0] tx_pick_next;

  logic tx_pick_valid;

  assign tx_pick_valid = tx_trib_c < 7'(T);
  assign tx_pick_inserting = tx_pick_valid && action[tx_trib_c] != 3'd0 && !through[tx_trib_c];
  assign tx_pick_now = tx_pick_valid ? cm_out[tx_trib_c] : '0;
  assign tx_pick_next = tx_pick_valid ? cm_out_next[tx_trib_c] : '0;

  logic        tx_frame_d;
  logic        tx_used_d;
  logic        tx_highest_d;
  logic [6:0]  tx_trib_d;
  logic        tx_inserting_d;
  logic [13:0] tx_now_d;
  logic [13:0] tx_next_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_frame_d <= 1'b0;
      tx_used_d <= 1'b0;
      tx_highest_d <= 1'b0;
      tx_trib_d <= '0;
      tx_inserting_d <= 1'b0;
      tx_now_d <= '0;
      tx_next_d <= '0;
    end else begin
      tx_frame_d <= tx_frame_c;
      if (tx_frame_c) begin
        tx_used_d <= tx_used_c;
        tx_highest_d <= tx_highest_c;
        tx_trib_d <= tx_trib_c;
        tx_inserting_d <= tx_pick_inserting;
        tx_now_d <= tx_pick_now;
        tx_next_d <= tx_pick_inserting ? tx_pick_next : tx_pick_now;
      end
    end
  end

  logic        tx_increment;
  logic        tx_decrement;
  logic [13:0] tx_value;

  assign tx_increment = tx_next_d == tx_now_d + 14'd1;
  assign tx_decrement = tx_next_d == tx_now_d - 14'd1;
  assign tx_value = tx_increment ? tx_now_d ^ 14'h2AAA : (tx_decrement ? tx_now_d ^ 14'h1555 : tx_next_d);

  logic       tx_highest_e;
  logic [6:0] tx_trib_e;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc_first <= '0;
      jc_second <= '0;
      jc_insert <= 1'b0;
      jc_used <= 1'b0;
      tx_highest_e <= 1'b0;
      tx_trib_e <= '0;
    end else if (tx_frame_d) begin
      jc_first <= tx_value[13:6];
      jc_second <= {tx_value[5:0], tx_increment, tx_decrement};
      jc_insert <= tx_used_d && tx_highest_d && tx_inserting_d;
      jc_used <= tx_used_d && tx_highest_d;
      tx_highest_e <= tx_highest_d;
      tx_trib_e <= tx_trib_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc_third <= '0;
    end else begin
      jc_third <= jc_crc({jc_first, jc_second});
    end
  end

  logic generate_mark;

  assign generate_mark = e_valid && e_frame_start && e_lost && jc_used && tx_highest_e;

  // Per-tributary registers. Those written at the boundary share one clock
  // gate, so they hold their value without a feedback mux. The rest take
  // plain enables, since a gate for each tributary slows simulation far more
  // than it saves area. A reset opens the gate and the enables, and every
  // register holds zero from the third reset cycle.
  logic boundary_open;
  logic boundary_clk;

  assign boundary_open = b_boundary || !rst_n;

  csf_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary_open),
    .test_enable (test_enable),
    .gclk        (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    for (int trib = 0; trib < T; trib++) begin
      cm_in[trib] <= cm_in_next[trib];
      cm_out[trib] <= cm_out_first[trib];
      if (pend_valid[trib]) begin
        cm_out_next[trib] <= pend_cm[trib];
        action[trib] <= pend_action[trib];
        through[trib] <= pend_through[trib];
      end else begin
        cm_out_next[trib] <= cm_out_first[trib];
        action[trib] <= (through[trib] || !rst_n) ? 3'd0 : action[trib];
        through[trib] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int trib = 0; trib < T; trib++) begin
      if ((accept && !b_boundary && p_trib == 7'(trib)) || !rst_n) begin
        pend_action[trib] <= p_action;
        pend_through[trib] <= p_through;
        pend_cm[trib] <= accept_cm;
      end
      if ((jc_write && !jc_write_error && !b_boundary && jc_write_trib == 7'(trib)) || !rst_n) begin
        cm_in_next[trib] <= jc_write_cm;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int trib = 0; trib < T; trib++) begin
        pend_valid[trib] <= 1'b0;
        next_seen[trib] <= 1'b0;
        dropped[trib] <= 1'b0;
        generated[trib] <= 1'b0;
        stat[trib] <= '0;
      end
    end else begin
      for (int trib = 0; trib < T; trib++) begin
        if (b_boundary) begin
          next_seen[trib] <= 1'b0;
          generated[trib] <= 1'b0;
          pend_valid[trib] <= 1'b0;
        end else begin
          if (accept && p_trib == 7'(trib)) begin
            pend_valid[trib] <= 1'b1;
          end
          if (jc_write && jc_write_trib == 7'(trib)) begin
            next_seen[trib] <= !jc_write_error;
          end
          if (generate_mark && tx_trib_e == 7'(trib)) begin
            generated[trib] <= 1'b1;
          end
        end
        if (p_valid && p_trib == 7'(trib)) begin
          dropped[trib] <= !accept;
        end
        if (e_stat_valid && e_stat_trib == 7'(trib) && lo_state[trib] == LO_SYNC) begin
          stat[trib] <= e_stat_value;
        end
      end
    end
  end

  // LO frame alignment, lost after five missing FAS and regained by a found
  // FAS and the next one at its place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int trib = 0; trib < T; trib++) begin
        lo_state[trib] <= LO_HUNT;
        lo_misses[trib] <= '0;
        lo_bad[trib] <= 1'b0;
      end
    end else begin
      for (int trib = 0; trib < T; trib++) begin
        if (rephase) begin
          lo_state[trib] <= LO_HUNT;
          lo_misses[trib] <= '0;
          lo_bad[trib] <= 1'b0;
        end else if (resync_now && resync_trib == 7'(trib)) begin
          lo_state[trib] <= LO_HUNT;
          lo_misses[trib] <= '0;
          lo_bad[trib] <= 1'b0;
        end else if (fix_load_hunt && found_trib == 7'(trib)) begin
          lo_state[trib] <= LO_CONFIRM;
          lo_misses[trib] <= '0;
          lo_bad[trib] <= 1'b0;
        end else if (lo_state[trib] != LO_HUNT) begin
          if (word_end[trib]) begin
            lo_bad[trib] <= 1'b0;
            if (lo_bad[trib] || word_bad[trib]) begin
              if (lo_state[trib] == LO_CONFIRM || lo_misses[trib] == 3'd4) begin
                lo_state[trib] <= LO_HUNT;
                lo_misses[trib] <= '0;
              end else begin
                lo_misses[trib] <= lo_misses[trib] + 3'd1;
              end
            end else begin
              lo_state[trib] <= LO_SYNC;
              lo_misses[trib] <= '0;
            end
          end else begin
            lo_bad[trib] <= lo_bad[trib] || word_bad[trib];
          end
        end
      end
    end
  end

  // A tributary is tracked once a whole multiframe has passed in frame with
  // no jump of its position, so that the phase latched at the boundary is
  // real. Until then status_next_seen stays low and the engine enters
  // nothing.
  logic [T-1:0] jumped;
  logic [T-1:0] steady;
  logic [T-1:0] tracked;

  always_comb begin
    jumped = {T{lost || rephase || hold}};
    jumped |= fix_load_hunt ? T'(1) << found_trib : '0;
    jumped |= fix_load_mfas ? T'(1) << e_mfas_trib : '0;
    jumped |= resync_now ? T'(1) << resync_trib : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steady <= '0;
      tracked <= '0;
    end else if (b_boundary) begin
      steady <= ~jumped;
      tracked <= steady & ~jumped;
    end else begin
      steady <= steady & ~jumped;
      tracked <= tracked & ~jumped;
    end
  end

  // Multiframe count and cycles to the boundary at stage B. An update at the
  // pins is late one cycle before that, and the near flag reaches the pins
  // three cycles after it is formed, hence the four cycles added to
  // NEAR_CYCLES.
  logic [16:0] to_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_count <= '0;
      to_boundary <= 17'(MF_CYCLES - 3);
    end else if (b_boundary) begin
      mf_count <= mf_count + 4'd1;
      to_boundary <= 17'(MF_CYCLES - 1);
    end else if (to_boundary != '0) begin
      to_boundary <= to_boundary - 17'd1;
    end
  end

  // The count and the near flag take the same three stages as the phase that
  // the slots latch a cycle after the boundary. A status that showed the new
  // count with the other fields still of the multiframe before would let a
  // visit just after the boundary decide on them.
  logic [3:0] mf_late [2];
  logic       near_late [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_late[0] <= '0;
      mf_late[1] <= '0;
      near_late[0] <= 1'b0;
      near_late[1] <= 1'b0;
    end else begin
      mf_late[0] <= mf_count;
      mf_late[1] <= mf_late[0];
      near_late[0] <= to_boundary <= 17'(NEAR_CYCLES + 4);
      near_late[1] <= near_late[0];
    end
  end

  // status of the indexed tributary, three cycles from the pins
  logic [13:0] st_latch_position;
  logic [7:0]  st_latch_mfas;

  always_comb begin
    st_latch_position = '0;
    st_latch_mfas = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_map[8*slot +: 8] == {1'b1, st_index} && slot_rank[slot] == 7'd0) begin
        st_latch_position |= slot_latch_position[slot];
        st_latch_mfas |= slot_latch_mfas[slot];
      end
    end
  end

  logic        pick_lo_lost;
  logic [2:0]  pick_stat;
  logic [13:0] pick_cm_in;
  logic [13:0] pick_cm_in_next;
  logic        pick_next_seen;
  logic [13:0] pick_cm_out;
  logic [2:0]  pick_action;
  logic        pick_dropped;
  logic        pick_valid;

  assign pick_valid = st_index < 7'(T);

  always_comb begin
    pick_lo_lost = 1'b0;
    pick_stat = '0;
    pick_cm_in = '0;
    pick_cm_in_next = '0;
    pick_next_seen = 1'b0;
    pick_cm_out = '0;
    pick_action = '0;
    pick_dropped = 1'b0;
    if (pick_valid) begin
      pick_lo_lost = lo_state[st_index] != LO_SYNC;
      pick_stat = stat[st_index];
      pick_cm_in = cm_in[st_index];
      pick_cm_in_next = cm_in_next[st_index];
      pick_next_seen = next_seen[st_index] && tracked[st_index];
      pick_cm_out = cm_out[st_index];
      pick_action = action[st_index];
      pick_dropped = dropped[st_index];
    end
  end

  logic        st_lo_lost;
  logic [2:0]  st_stat;
  logic [13:0] st_cm_in;
  logic [13:0] st_cm_in_next;
  logic        st_next_seen;
  logic [13:0] st_cm_out;
  logic [13:0] st_position;
  logic [7:0]  st_mfas;
  logic [2:0]  st_action;
  logic        st_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_lo_lost <= 1'b1;
      st_stat <= '0;
      st_cm_in <= '0;
      st_cm_in_next <= '0;
      st_next_seen <= 1'b0;
      st_cm_out <= '0;
      st_position <= '0;
      st_mfas <= '0;
      st_action <= '0;
      st_dropped <= 1'b0;
    end else begin
      st_lo_lost <= pick_lo_lost || st_index >= 7'(T);
      st_stat <= pick_stat;
      st_cm_in <= pick_cm_in;
      st_cm_in_next <= pick_cm_in_next;
      st_next_seen <= pick_next_seen;
      st_cm_out <= pick_cm_out;
      st_position <= st_latch_position;
      st_mfas <= st_latch_mfas;
      st_action <= pick_action;
      st_dropped <= pick_dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_fail <= 1'b1;
      status_stat <= '0;
      status_cm_in <= '0;
      status_cm_in_next <= '0;
      status_next_seen <= 1'b0;
      status_cm_out <= '0;
      status_position <= '0;
      status_mfas <= '0;
      status_action <= '0;
      status_dropped <= 1'b0;
      status_mf_count <= '0;
      status_near <= 1'b0;
    end else begin
      status_fail <= st_lo_lost || lost;
      status_stat <= st_stat;
      status_cm_in <= st_cm_in;
      status_cm_in_next <= st_cm_in_next;
      status_next_seen <= st_next_seen;
      status_cm_out <= st_cm_out;
      status_position <= st_position;
      status_mfas <= st_mfas;
      status_action <= st_action;
      status_dropped <= st_dropped;
      status_mf_count <= mf_late[1];
      status_near <= near_late[1];
    end
  end

  // register read port, three cycles from the index
  logic [6:0]  reg_index;
  logic [20:0] reg_pick;
  logic [20:0] reg_read;

  always_comb begin
    reg_pick = '0;
    if (reg_index < 7'(T)) begin
      reg_pick = {action[reg_index], lo_state[reg_index] == LO_SYNC, stat[reg_index], cm_in[reg_index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_index <= '0;
      reg_read <= '0;
      trib_data <= '0;
    end else begin
      reg_index <= trib_index;
      reg_read <= reg_pick;
      trib_data <= reg_read;
    end
  end

endmodule
