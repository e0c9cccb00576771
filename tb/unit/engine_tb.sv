`timescale 1ns / 1ps

module engine_tb;

  localparam int TRIBUTARIES = 80;
  localparam int STATUS_LATENCY = 7;
  localparam int CHANNELS = 8 * TRIBUTARIES;
  localparam int FRAME = 15296;
  localparam int NEAR_CYCLES = 64;
  localparam int SEEN_AT = 1000;
  localparam int DECIDE = STATUS_LATENCY + 5;

  // the partition model registers the index and answers from a snapshot two
  // cycles before the engine's input, and sees an update three cycles after
  // the engine sends it
  localparam int STATUS_PIPE = 2;
  localparam int PARAM_DELAY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // bad inputs, for showing that the checks fail
  string bad = "";
  int trace = -1;
  int index_tap = STATUS_LATENCY - STATUS_PIPE;

  initial begin
    if ($value$plusargs("bad=%s", bad)) begin
      $display("engine_tb: bad input '%s'", bad);
    end
    if ($value$plusargs("trace=%d", trace)) begin
      $display("engine_tb: tracing channel %0d", trace);
    end
    if (bad == "latency") begin
      index_tap = STATUS_LATENCY - STATUS_PIPE + 1;
    end
  end

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // engine
  logic         reg_request = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_address = 16'd0;
  logic [63:0]  reg_wdata = 64'd0;
  logic         reg_done;
  logic         reg_error;
  logic [63:0]  reg_rdata;
  logic [7:0]   param_valid;
  logic [6:0]   param_tributary;
  logic [2:0]   param_action;
  logic         param_jc_through;
  logic [3:0]   param_landing;
  logic [13:0]  param_cm;
  logic [13:0]  param_position;
  logic [7:0]   param_mfas;
  logic [6:0]   param_status_index;
  logic [7:0]   status_fail;
  logic [23:0]  status_stat;
  logic [111:0] status_cm_in;
  logic [111:0] status_cm_in_next;
  logic [7:0]   status_next_seen;
  logic [111:0] status_cm_out;
  logic [111:0] status_position;
  logic [63:0]  status_mfas;
  logic [23:0]  status_action;
  logic [7:0]   status_dropped;
  logic [31:0]  status_mf_count;
  logic [7:0]   status_near;

  csf_engine #(
    .TRIBUTARIES    (TRIBUTARIES),
    .STATUS_LATENCY (STATUS_LATENCY)
  ) dut (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .scan_mode          (1'b0),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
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
    .status_near        (status_near)
  );

  // partition model
  typedef struct packed {
    logic        fail;
    logic [13:0] cm_in;
    logic [13:0] cm_in_next;
    logic        next_seen;
    logic [13:0] cm_out;
    logic [13:0] position;
    logic [7:0]  mfas;
    logic [2:0]  action;
    logic        dropped;
    logic [3:0]  mf_count;
    logic        near;
  } port_status_t;

  port_status_t snapshot_pipe [STATUS_PIPE][8];
  int           tag_pipe [STATUS_PIPE];
  int           left_pipe [STATUS_PIPE][8];
  int           index_history [16];

  // multiframe length and the cycle of each tributary's JC in it
  int multiframe_cycles = 3333;
  int seen_at [8][TRIBUTARIES];

  // configuration the model shares with the engine
  int slots [8][TRIBUTARIES];
  int incoming_whole [8][TRIBUTARIES];
  int incoming_fraction [8][TRIBUTARIES];
  bit fail [8][TRIBUTARIES];

  // tributary state
  int incoming_accumulator [8][TRIBUTARIES];
  int cm_in [8][TRIBUTARIES];
  int cm_in_next [8][TRIBUTARIES];
  bit next_seen [8][TRIBUTARIES];
  int action [8][TRIBUTARIES];
  bit passing [8][TRIBUTARIES];
  int cm_out [8][TRIBUTARIES];
  int cm_announced [8][TRIBUTARIES];
  int position [8][TRIBUTARIES];
  int mfas [8][TRIBUTARIES];
  bit dropped [8][TRIBUTARIES];
  int updates_this_multiframe [8][TRIBUTARIES];

  bit pending [8][TRIBUTARIES];
  int pending_action [8][TRIBUTARIES];
  bit pending_through [8][TRIBUTARIES];
  int pending_cm [8][TRIBUTARIES];
  int pending_position [8][TRIBUTARIES];
  int pending_mfas [8][TRIBUTARIES];
  int pending_incoming [8][TRIBUTARIES];

  // port state
  int mf_count [8];
  int cycles_left [8];
  int since_boundary [8];

  // counters for the tests
  int cm_history [8][TRIBUTARIES][64];
  int cm_history_count [8][TRIBUTARIES];
  int accepted_count [8][TRIBUTARIES];
  int dropped_count [8][TRIBUTARIES];
  int landed_count [8][TRIBUTARIES];
  int through_count [8][TRIBUTARIES];
  int entered_count [8][TRIBUTARIES];
  int phase_checks = 0;
  int step_checks = 0;
  int switch_checks = 0;
  int updates_seen = 0;
  bit expect_drop [8][TRIBUTARIES];
  bit watched [8][TRIBUTARIES];
  int watched_multiframes = 0;
  bit force_late [8][TRIBUTARIES];

  // status the engine used for each channel, recorded as it arrives
  bit used_fail [CHANNELS];
  bit used_near [CHANNELS];
  bit used_seen [CHANNELS];
  int used_left [CHANNELS];
  int hook_left = 0;

  function automatic int next_incoming(input int p, input int t);
    int carry;
    incoming_accumulator[p][t] += incoming_fraction[p][t];
    carry = incoming_accumulator[p][t] >> 16;
    incoming_accumulator[p][t] &= 16'hffff;
    return incoming_whole[p][t] + carry;
  endfunction

  task automatic model_reset();
    for (int p = 0; p < 8; p++) begin
      mf_count[p] = 0;
      cycles_left[p] = 200 + 397 * p;
      since_boundary[p] = 0;
      for (int t = 0; t < TRIBUTARIES; t++) begin
        fail[p][t] = 1'b0;
        incoming_accumulator[p][t] = 0;
        cm_in[p][t] = next_incoming(p, t);
        cm_in_next[p][t] = next_incoming(p, t);
        next_seen[p][t] = 1'b0;
        action[p][t] = 0;
        passing[p][t] = 1'b0;
        cm_out[p][t] = cm_in[p][t];
        cm_announced[p][t] = cm_in_next[p][t];
        position[p][t] = (p * 1237 + t * 4001) % FRAME;
        mfas[p][t] = (p * 31 + t * 7) % 256;
        dropped[p][t] = 1'b0;
        updates_this_multiframe[p][t] = 0;
        pending[p][t] = 1'b0;
        cm_history_count[p][t] = 0;
        expect_drop[p][t] = 1'b0;
        force_late[p][t] = 1'b0;
      end
    end
  endtask

  // one tributary at its port's multiframe boundary
  task automatic tributary_boundary(input int p, input int t);
    longint total;
    int new_position;
    int new_mfas;
    int in_force;
    int new_cm_in;
    int difference;
    if (watched[p][t] && action[p][t] != 0 && !passing[p][t]) begin
      watched_multiframes++;
      if (updates_this_multiframe[p][t] == 0) begin
        fail_check($sformatf("channel %0d: no update in multiframe %0d while inserting", 8 * t + p, mf_count[p]));
      end
    end
    if (8 * t + p == trace) begin
      $display("trace %0d: boundary to %0d, action %0d passing %0d pending %0d, out %0d announced %0d, in %0d next %0d, fail %0d",
               cycle, (mf_count[p] + 1) % 16, action[p][t], passing[p][t], pending[p][t], cm_out[p][t],
               cm_announced[p][t], cm_in[p][t], cm_in_next[p][t], fail[p][t]);
    end
    total = longint'(position[p][t]) + longint'(slots[p][t]) * longint'(cm_out[p][t]);
    new_position = int'(total % FRAME);
    new_mfas = int'((mfas[p][t] + total / FRAME) % 256);
    in_force = (action[p][t] == 0 || passing[p][t]) ? cm_in_next[p][t] : cm_announced[p][t];
    new_cm_in = cm_in_next[p][t];
    if (action[p][t] != 0 && passing[p][t]) begin
      if (pending[p][t]) begin
        fail_check($sformatf("port %0d tributary %0d: update pending while returning to traffic", p, t));
      end
      action[p][t] = 0;
      passing[p][t] = 1'b0;
      pending[p][t] = 1'b0;
    end else if (pending[p][t]) begin
      phase_checks++;
      if (pending_position[p][t] != new_position || pending_mfas[p][t] != new_mfas) begin
        fail_check($sformatf("port %0d tributary %0d: landing phase %0d/%0d, running %0d/%0d",
                             p, t, pending_position[p][t], pending_mfas[p][t], new_position, new_mfas));
      end
      if (action[p][t] == 0 && pending_action[p][t] != 0) begin
        entered_count[p][t]++;
      end
      if (pending_through[p][t]) begin
        switch_checks++;
        through_count[p][t]++;
        if (in_force != new_cm_in) begin
          fail_check($sformatf("port %0d tributary %0d: JC passed through with output Cm %0d against incoming %0d",
                               p, t, in_force, new_cm_in));
        end
        passing[p][t] = 1'b1;
      end else begin
        // one step toward nominal, or the incoming Cm in force while
        // switching back
        step_checks++;
        difference = pending_cm[p][t] - in_force;
        if ((difference > 1 || difference < -1) && pending_cm[p][t] != pending_incoming[p][t]) begin
          fail_check($sformatf("port %0d tributary %0d: announced Cm %0d is more than one step from %0d",
                               p, t, pending_cm[p][t], in_force));
        end
        cm_announced[p][t] = pending_cm[p][t];
      end
      action[p][t] = pending_action[p][t];
      pending[p][t] = 1'b0;
      landed_count[p][t]++;
    end else if (action[p][t] != 0) begin
      cm_announced[p][t] = in_force;
    end
    cm_out[p][t] = in_force;
    cm_in[p][t] = new_cm_in;
    cm_in_next[p][t] = next_incoming(p, t);
    next_seen[p][t] = 1'b0;
    position[p][t] = new_position;
    mfas[p][t] = new_mfas;
    updates_this_multiframe[p][t] = 0;
    cm_history[p][t][cm_history_count[p][t] % 64] = cm_out[p][t];
    cm_history_count[p][t]++;
  endtask

  task automatic port_boundary(input int p);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      tributary_boundary(p, t);
    end
    mf_count[p] = (mf_count[p] + 1) % 16;
    since_boundary[p] = 0;
    cycles_left[p] = multiframe_cycles;
  endtask

  task automatic take_update(input int p, input int t, input int update_action, input bit through,
                             input int landing, input int cm, input int landing_position,
                             input int landing_mfas);
    int c;
    c = 8 * t + p;
    updates_seen++;
    if (c == trace) begin
      $display("trace %0d: update action %0d through %0d landing %0d cm %0d phase %0d/%0d, count %0d, action %0d, out %0d, in %0d next %0d",
               cycle, update_action, through, landing, cm, landing_position, landing_mfas, mf_count[p], action[p][t],
               cm_out[p][t], cm_in[p][t], cm_in_next[p][t]);
    end
    if (force_late[p][t]) begin
      force_late[p][t] = 1'b0;
      expect_drop[p][t] = 1'b1;
      port_boundary(p);
    end
    if (used_near[c] && bad != "near") begin
      fail_check($sformatf("channel %0d: update sent from a visit that saw the boundary near", c));
    end
    if (landing == (mf_count[p] + 1) % 16) begin
      pending[p][t] = 1'b1;
      pending_action[p][t] = update_action;
      pending_through[p][t] = through;
      pending_cm[p][t] = cm;
      pending_position[p][t] = landing_position;
      pending_mfas[p][t] = landing_mfas;
      pending_incoming[p][t] = cm_in[p][t];
      dropped[p][t] = 1'b0;
      accepted_count[p][t]++;
      updates_this_multiframe[p][t]++;
      if (updates_this_multiframe[p][t] > 1) begin
        fail_check($sformatf("channel %0d: second update in one multiframe", c));
      end
      if (action[p][t] == 0 && !used_seen[c]) begin
        fail_check($sformatf("channel %0d: entered before the incoming Cm was seen", c));
      end
    end else begin
      dropped[p][t] = 1'b1;
      dropped_count[p][t]++;
      if (!expect_drop[p][t]) begin
        fail_check($sformatf("channel %0d: update for multiframe %0d dropped at count %0d, %0d cycles left",
                             c, landing, mf_count[p], cycles_left[p]));
      end
      expect_drop[p][t] = 1'b0;
    end
  endtask

  function automatic port_status_t status_of(input int p, input int t);
    port_status_t s;
    s.fail = fail[p][t];
    s.cm_in = 14'(cm_in[p][t]);
    s.cm_in_next = next_seen[p][t] ? 14'(cm_in_next[p][t]) : 14'(cm_in_next[p][t] + 5);
    s.next_seen = next_seen[p][t];
    s.cm_out = 14'(cm_out[p][t]);
    s.position = 14'(position[p][t]);
    s.mfas = 8'(mfas[p][t]);
    s.action = 3'(action[p][t]);
    s.dropped = dropped[p][t];
    s.mf_count = 4'(mf_count[p]);
    s.near = bad == "near" ? 1'b0 : cycles_left[p] <= NEAR_CYCLES;
    if (bad == "cm_in") begin
      s.cm_in = 14'(cm_in[p][t] + 1);
      s.cm_in_next = 14'(cm_in_next[p][t] + 1);
    end
    return s;
  endfunction

  // near-boundary test hook: force the port's next boundary a given number
  // of cycles after the channel's status is taken
  int  hook_port = -1;
  int  hook_tributary = -1;
  int  hook_cycles = 0;
  int  hook_stage = 0;
  longint hook_time = 0;

  logic [7:0]  param_valid_history [PARAM_DELAY];
  logic [6:0]  param_tributary_history [PARAM_DELAY];
  logic [2:0]  param_action_history [PARAM_DELAY];
  logic        param_through_history [PARAM_DELAY];
  logic [3:0]  param_landing_history [PARAM_DELAY];
  logic [13:0] param_cm_history [PARAM_DELAY];
  logic [13:0] param_position_history [PARAM_DELAY];
  logic [7:0]  param_mfas_history [PARAM_DELAY];

  always @(posedge clk) begin
    int index;
    int arrived_port;
    int arrived_tributary;
    if (!rst_n) begin
      model_reset();
      for (int k = 0; k < PARAM_DELAY; k++) begin
        param_valid_history[k] = 8'd0;
      end
      for (int k = 0; k < 16; k++) begin
        index_history[k] = 0;
      end
      hook_stage = 0;
    end else begin
      // boundaries first: an update arriving in a boundary's cycle is late
      for (int p = 0; p < 8; p++) begin
        cycles_left[p]--;
        since_boundary[p]++;
        if (cycles_left[p] == 0) begin
          port_boundary(p);
          if (hook_stage == 2 && p == hook_port) begin
            hook_stage = 3;
          end
          if (hook_stage == 5 && p == hook_port) begin
            hook_stage = 0;
          end
        end
        for (int t = 0; t < TRIBUTARIES; t++) begin
          if (since_boundary[p] == seen_at[p][t]) begin
            next_seen[p][t] = 1'b1;
          end
        end
      end

      // updates
      for (int k = PARAM_DELAY - 1; k > 0; k--) begin
        param_valid_history[k] = param_valid_history[k - 1];
        param_tributary_history[k] = param_tributary_history[k - 1];
        param_action_history[k] = param_action_history[k - 1];
        param_through_history[k] = param_through_history[k - 1];
        param_landing_history[k] = param_landing_history[k - 1];
        param_cm_history[k] = param_cm_history[k - 1];
        param_position_history[k] = param_position_history[k - 1];
        param_mfas_history[k] = param_mfas_history[k - 1];
      end
      param_valid_history[0] = param_valid;
      param_tributary_history[0] = param_tributary;
      param_action_history[0] = param_action;
      param_through_history[0] = param_jc_through;
      param_landing_history[0] = param_landing;
      param_cm_history[0] = param_cm;
      param_position_history[0] = param_position;
      param_mfas_history[0] = param_mfas;
      for (int p = 0; p < 8; p++) begin
        if (param_valid_history[PARAM_DELAY - 1][p]) begin
          arrived_port = p;
          arrived_tributary = int'(param_tributary_history[PARAM_DELAY - 1]);
          if (hook_stage == 2 && p == hook_port && arrived_tributary == hook_tributary && hook_cycles <= NEAR_CYCLES) begin
            fail_check($sformatf("update sent %0d cycles before a boundary", hook_cycles));
          end
          take_update(p, arrived_tributary,
                      int'(param_action_history[PARAM_DELAY - 1]),
                      param_through_history[PARAM_DELAY - 1],
                      int'(param_landing_history[PARAM_DELAY - 1]),
                      int'(param_cm_history[PARAM_DELAY - 1]),
                      int'(param_position_history[PARAM_DELAY - 1]),
                      int'(param_mfas_history[PARAM_DELAY - 1]));
          if (hook_stage == 4 && p == hook_port && arrived_tributary == hook_tributary) begin
            cycles_left[p] = 5;
            hook_stage = 5;
          end
        end
      end
      if (hook_stage == 4 && cycle > hook_time + 200) begin
        fail_check("no update on the first visit after the boundary");
        hook_stage = 0;
      end

      // status snapshot for the index the partitions got
      for (int k = 15; k > 0; k--) begin
        index_history[k] = index_history[k - 1];
      end
      index_history[0] = int'(param_status_index);
      index = index_history[index_tap];
      if (hook_stage == 1 && index == hook_tributary && index_history[index_tap + 1] != hook_tributary) begin
        cycles_left[hook_port] = hook_cycles + hook_port;
        hook_stage = 2;
      end
      if (hook_stage == 3 && index == hook_tributary && index_history[index_tap + 1] != hook_tributary) begin
        hook_stage = 4;
        hook_time = cycle;
      end
      for (int p = 0; p < 8; p++) begin
        snapshot_pipe[0][p] <= status_of(p, index);
      end
      tag_pipe[0] <= index;
      for (int k = 1; k < STATUS_PIPE; k++) begin
        snapshot_pipe[k] <= snapshot_pipe[k - 1];
        tag_pipe[k] <= tag_pipe[k - 1];
      end
      for (int p = 0; p < 8; p++) begin
        left_pipe[0][p] <= cycles_left[p];
      end
      for (int k = 1; k < STATUS_PIPE; k++) begin
        left_pipe[k] <= left_pipe[k - 1];
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_status
    assign status_fail[p] = snapshot_pipe[STATUS_PIPE - 1][p].fail;
    assign status_stat[p * 3 +: 3] = 3'd0;
    assign status_cm_in[p * 14 +: 14] = snapshot_pipe[STATUS_PIPE - 1][p].cm_in;
    assign status_cm_in_next[p * 14 +: 14] = snapshot_pipe[STATUS_PIPE - 1][p].cm_in_next;
    assign status_next_seen[p] = snapshot_pipe[STATUS_PIPE - 1][p].next_seen;
    assign status_cm_out[p * 14 +: 14] = snapshot_pipe[STATUS_PIPE - 1][p].cm_out;
    assign status_position[p * 14 +: 14] = snapshot_pipe[STATUS_PIPE - 1][p].position;
    assign status_mfas[p * 8 +: 8] = snapshot_pipe[STATUS_PIPE - 1][p].mfas;
    assign status_action[p * 3 +: 3] = snapshot_pipe[STATUS_PIPE - 1][p].action;
    assign status_dropped[p] = snapshot_pipe[STATUS_PIPE - 1][p].dropped;
    assign status_mf_count[p * 4 +: 4] = snapshot_pipe[STATUS_PIPE - 1][p].mf_count;
    assign status_near[p] = snapshot_pipe[STATUS_PIPE - 1][p].near;
  end

  // DR-9: the status the engine takes belongs to the channel it is for, and
  // the words it decides on belong to the same channel
  int  alignment_checks = 0;
  int  word_checks = 0;
  int  integration_checks = 0;
  int  revisits = 0;
  bit  mirror_integrated [CHANNELS];
  int  mirror_count [CHANNELS];
  logic [33:0] config_now [CHANNELS];
  logic [33:0] config_before [CHANNELS];
  longint config_written [CHANNELS];
  int  visits [CHANNELS];

  always @(posedge clk) begin
    int c;
    int p;
    bit expect_integrated;
    int expect_count;
    logic [33:0] expect_config;
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        mirror_integrated[k] = 1'b0;
        mirror_count[k] = 0;
        config_now[k] = 34'd0;
        config_before[k] = 34'd0;
        config_written[k] = 0;
        visits[k] = 0;
      end
    end else begin
      if (dut.slot_sweep[STATUS_LATENCY + 1] || dut.slot_watch[STATUS_LATENCY + 1]) begin
        c = int'(dut.arrive_channel);
        p = c % 8;
        alignment_checks++;
        if (tag_pipe[STATUS_PIPE - 1] != c / 8) begin
          fail_check($sformatf("status of tributary %0d taken for channel %0d", tag_pipe[STATUS_PIPE - 1], c));
        end
        used_fail[c] = status_fail[p];
        used_near[c] = status_near[p];
        used_seen[c] = status_next_seen[p];
        used_left[c] = left_pipe[STATUS_PIPE - 1][p];
        if ((hook_stage == 2 || hook_stage == 3) && hook_left < 0 && p == hook_port && c / 8 == hook_tributary) begin
          hook_left = used_left[c];
        end
      end

      // ring writes of the configuration, seen at the SRAM pins
      if (dut.write_state_enable != 0 && dut.write_state_mask == {30'd0, 34'h3_ffff_ffff}) begin
        for (int i = 0; i < 5; i++) begin
          if (dut.write_state_enable[i]) begin
            c = 128 * i + int'(dut.write_address);
            config_before[c] = config_now[c];
            config_now[c] = dut.write_state_data[33:0];
            config_written[c] = cycle;
          end
        end
      end

      if (dut.decide_valid) begin
        c = int'(dut.decide_channel);
        visits[c]++;
        word_checks++;
        // read two cycles before the decision, new only after the write cycle
        expect_config = cycle - 2 > config_written[c] ? config_now[c] : config_before[c];
        if (dut.state_word[33:0] !== expect_config) begin
          fail_check($sformatf("channel %0d decided on configuration %h, expected %h", c, dut.state_word[33:0], expect_config));
        end
        expect_integrated = mirror_integrated[c];
        expect_count = 0;
        if (dut.slot_watch[DECIDE]) begin
          expect_count = mirror_count[c];
          revisits++;
        end else if (!mirror_integrated[c] && used_fail[c]) begin
          if (mirror_count[c] == 2) begin
            expect_integrated = 1'b1;
          end else begin
            expect_count = mirror_count[c] + 1;
          end
        end else if (mirror_integrated[c] && !used_fail[c]) begin
          if (mirror_count[c] == 7) begin
            expect_integrated = 1'b0;
          end else begin
            expect_count = mirror_count[c] + 1;
          end
        end
        integration_checks++;
        if (dut.state_engine[2:0] !== 3'(expect_count) || dut.state_engine[3] !== expect_integrated) begin
          fail_check($sformatf("channel %0d integration %0d/%0d, expected %0d/%0d", c,
                               dut.state_engine[3], dut.state_engine[2:0], expect_integrated, expect_count));
        end
        mirror_integrated[c] = expect_integrated;
        mirror_count[c] = expect_count;
      end
    end
  end

  // no control output or SRAM enable is unknown once out of reset
  bit was_reset = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      was_reset <= 1'b1;
    end else if (was_reset) begin
      if ($isunknown({param_valid, param_status_index, reg_done, reg_error})) begin
        fail_check("control output unknown after reset");
      end
      if ($isunknown({dut.write_state_enable, dut.write_phase_enable, dut.state_read_enable, dut.phase_read_enable})) begin
        fail_check("SRAM enable unknown after reset");
      end
    end
  end

  // the phase arithmetic alone, against plain integer arithmetic
  logic [13:0] unit_cm = 14'd0;
  logic [13:0] unit_position = 14'd0;
  logic [7:0]  unit_mfas = 8'd0;
  logic [6:0]  unit_slots = 7'd0;
  logic [13:0] unit_landing_position;
  logic [7:0]  unit_landing_mfas;
  int unsigned unit_expect_position = 0;
  int unsigned unit_expect_mfas = 0;
  int unsigned unit_cm_history [8];
  int unsigned unit_position_history [8];
  int unsigned unit_mfas_history [8];
  int unit_checks = 0;

  csf_engine_phase u_phase_check (
    .clk              (clk),
    .cm               (unit_cm),
    .position         (unit_position),
    .mfas             (unit_mfas),
    .slots            (unit_slots),
    .landing_position (unit_landing_position),
    .landing_mfas     (unit_landing_mfas)
  );

  // inputs at cycle a, slot count at a + 4, result in the next cycle
  always @(posedge clk) begin
    longint total;
    if (cycle > 8) begin
      unit_checks++;
      if (unit_landing_position !== 14'(unit_expect_position) || unit_landing_mfas !== 8'(unit_expect_mfas)) begin
        fail_check($sformatf("phase unit: %0d/%0d, expected %0d/%0d",
                             unit_landing_position, unit_landing_mfas, unit_expect_position, unit_expect_mfas));
      end
    end
    for (int k = 7; k > 0; k--) begin
      unit_cm_history[k] = unit_cm_history[k - 1];
      unit_position_history[k] = unit_position_history[k - 1];
      unit_mfas_history[k] = unit_mfas_history[k - 1];
    end
    unit_cm_history[0] = unit_cm;
    unit_position_history[0] = unit_position;
    unit_mfas_history[0] = unit_mfas;
    // the slot count now meets the inputs of four cycles ago
    total = longint'(unit_position_history[4]) + longint'(unit_slots) * longint'(unit_cm_history[4]);
    unit_expect_position = 32'(total % FRAME);
    unit_expect_mfas = 32'((unit_mfas_history[4] + total / FRAME) % 256);
    case ($urandom % 4)
      0: unit_cm <= 14'($urandom);
      1: unit_cm <= 14'($urandom % 15201);
      2: unit_cm <= 14'(15190 + $urandom % 11);
      default: unit_cm <= 14'(16370 + $urandom % 14);
    endcase
    unit_position <= ($urandom % 2) != 0 ? 14'(15290 + $urandom % 6) : 14'($urandom % FRAME);
    unit_mfas <= 8'($urandom);
    unit_slots <= ($urandom % 3) == 0 ? 7'(120 + $urandom % 8) : 7'($urandom);
  end

  // ring port
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                             output bit error, output logic [63:0] rdata, input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(negedge clk);
    end
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_wdata = data;
    @(negedge clk);
    reg_request = 1'b0;
    waited = 0;
    while (!reg_done) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail_check($sformatf("ring access to %h never answered", address));
        break;
      end
    end
    error = reg_error;
    rdata = reg_rdata;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] data);
    bit error;
    logic [63:0] rdata;
    ring_access(1'b1, address, data, error, rdata);
    if (error) begin
      fail_check($sformatf("ring write to %h answered error", address));
    end
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] rdata);
    bit error;
    ring_access(1'b0, address, 64'd0, error, rdata);
    if (error) begin
      fail_check($sformatf("ring read of %h answered error", address));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input bit now = 1'b0);
    bit error;
    logic [63:0] rdata;
    ring_access(write, address, 64'h5a5a, error, rdata, now);
    if (!error) begin
      fail_check($sformatf("ring %s of %h did not answer error", write ? "write" : "read", address));
    end
  endtask

  function automatic logic [33:0] config_word(input bit enable, input int kind, input bit lock, input bit open,
                                              input int slot_count, input int nominal, input int fraction);
    return {8'(fraction), 14'(nominal), 7'(slot_count), open, lock, 2'(kind), enable};
  endfunction

  task automatic configure(input int c, input logic [33:0] value);
    slots[c % 8][c / 8] = int'(value[11:5]);
    ring_write(16'(c), {30'd0, value});
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_boundaries(input int p, input int n);
    int seen;
    int last;
    seen = 0;
    last = mf_count[p];
    while (seen < n) begin
      @(negedge clk);
      if (mf_count[p] != last) begin
        seen++;
        last = mf_count[p];
      end
    end
  endtask

  // reset released at a negedge, so a request raised with it is seen in
  // the first cycle out of reset
  task automatic reset_engine();
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
  endtask

  int  clear_cycles = 0;
  int  clear_length = 0;
  bit  clear_seen = 1'b0;
  int  since_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_cycles <= 0;
      clear_length <= 0;
      clear_seen <= 1'b0;
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;
      if (dut.write_state_enable == 5'h1f && dut.write_phase_enable == 5'h1f && dut.write_state_mask == '1) begin
        clear_cycles <= clear_cycles + 1;
      end
      if (dut.clear_done && !clear_seen) begin
        clear_seen <= 1'b1;
        clear_length <= since_reset;
      end
    end
  end

  // SRAM clear after a reset, and ring accesses around it
  task automatic check_clear(input string when);
    logic [63:0] rdata;
    // the first cycle after reset: the clear is running
    expect_error(1'b0, 16'h0000, 1'b1);
    expect_error(1'b1, 16'h0005);
    ring_read(16'h0800, rdata);
    if (rdata != 64'd0) begin
      fail_check("clear done read 1 during the clear");
    end
    while (!dut.clear_done) begin
      @(negedge clk);
    end
    // an access in the first cycle after the clear
    begin
      bit error;
      ring_access(1'b0, 16'h0003, 64'd0, error, rdata, 1'b1);
      if (error) begin
        fail_check("access in the first cycle after the clear answered error");
      end
    end
    if (clear_cycles != 128 || clear_length != 128) begin
      fail_check($sformatf("%s: clear wrote all ten SRAMs in %0d cycles and ended %0d cycles after reset",
                           when, clear_cycles, clear_length));
    end
    ring_read(16'h0800, rdata);
    if (rdata != 64'd1) begin
      fail_check("clear done not set after the clear");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ring_read(16'(c), rdata);
      if (rdata !== 64'd0) begin
        fail_check($sformatf("%s: state word %0d is %h after the clear", when, c, rdata));
      end
      ring_read(16'(16'h0400 + c), rdata);
      if (rdata !== 64'd0) begin
        fail_check($sformatf("%s: phase word %0d is %h after the clear", when, c, rdata));
      end
    end
    $display("%s: clear of all ten SRAMs in %0d cycles, errors before it, all %0d words zero after it",
             when, clear_cycles, 2 * CHANNELS);
  endtask

  // tests
  localparam int ODU2_NOMINAL = 14650;
  localparam int ODU2_FRACTION = 154;

  initial begin
    logic [63:0] rdata;
    int c;
    int p;
    int t;
    int sum;
    int start;
    int offsets_seen [int];
    real average;
    bit error;
    longint ring_slot_cycle;
    longint sweep_slot_cycle;

    for (int q = 0; q < 8; q++) begin
      for (int u = 0; u < TRIBUTARIES; u++) begin
        slots[q][u] = 1;
        incoming_whole[q][u] = 14000 + u;
        incoming_fraction[q][u] = 0;
        seen_at[q][u] = SEEN_AT;
        watched[q][u] = 1'b0;
      end
    end
    model_reset();
    wait_cycles(8);
    rst_n = 1'b1;

    // clear after the first reset
    check_clear("first reset");

    // register map
    ring_write(16'h0010, 64'hffff_ffff_ffff_ffff);
    ring_read(16'h0010, rdata);
    if (rdata[33:0] != 34'h3_ffff_ffff) begin
      fail_check($sformatf("configuration read back %h", rdata));
    end
    ring_write(16'h0010, 64'd0);
    expect_error(1'b1, 16'h0400);
    expect_error(1'b1, 16'h0800);
    expect_error(1'b0, 16'h0801);
    expect_error(1'b0, 16'(CHANNELS));
    expect_error(1'b0, 16'(16'h0400 + CHANNELS));
    expect_error(1'b0, 16'h1000);
    $display("register map checked");

    // DR-9: every channel gets its own configuration, then the sweep runs
    // with ring reads taking yielded cycles at random
    for (c = 0; c < CHANNELS; c++) begin
      configure(c, config_word(1'b0, 0, 1'b0, 1'b0, 1 + c % 80, c, c % 256));
    end
    for (int k = 0; k < 300; k++) begin
      ring_read(16'($urandom % CHANNELS) | (($urandom % 2) != 0 ? 16'h0400 : 16'h0000), rdata);
      wait_cycles($urandom % 6);
    end
    $display("alignment: %0d status arrivals and %0d decisions checked", alignment_checks, word_checks);

    // fail integration on every channel: fail comes and goes at random
    // while the channels stay disabled, the mirror checks every visit
    for (int k = 0; k < 24; k++) begin
      for (int q = 0; q < 8; q++) begin
        for (int u = 0; u < TRIBUTARIES; u++) begin
          if (($urandom % 4) == 0) begin
            fail[q][u] = !fail[q][u];
          end
        end
      end
      wait_cycles(640);
    end
    for (int q = 0; q < 8; q++) begin
      for (int u = 0; u < TRIBUTARIES; u++) begin
        fail[q][u] = 1'b0;
      end
    end
    wait_cycles(640 * 9);
    $display("integration: %0d visits checked", integration_checks);

    // ring write racing the sweep on one channel, whose fail toggles on
    // every visit so that the sweep writes its own fields each time
    c = 8 * 10 + 3;
    for (int d = -6; d <= 6; d++) begin
      logic [33:0] value;
      fail[c % 8][c / 8] = !fail[c % 8][c / 8];
      value = config_word(1'b0, 0, 1'b0, 1'b0, 1 + (d + 6) * 6, 1000 + d, 7 + d);
      while (int'(dut.sweep_channel) != (c - d + CHANNELS) % CHANNELS) begin
        @(negedge clk);
      end
      fork
        configure(c, value);
        begin
          ring_slot_cycle = 0;
          sweep_slot_cycle = 0;
          repeat (40) begin
            @(posedge clk);
            if (dut.slot_ring[DECIDE] && ring_slot_cycle == 0) begin
              ring_slot_cycle = cycle;
            end
            if (dut.decide_valid && dut.decide_channel == 10'(c) && sweep_slot_cycle == 0) begin
              sweep_slot_cycle = cycle;
            end
          end
        end
      join
      if (ring_slot_cycle != 0 && sweep_slot_cycle != 0) begin
        offsets_seen[int'(sweep_slot_cycle - ring_slot_cycle)] = 1;
      end
      wait_cycles(640 * 2);
      ring_read(16'(c), rdata);
      if (rdata[33:0] != value) begin
        fail_check($sformatf("race %0d: configuration %h after the write of %h", d, rdata[33:0], value));
      end
    end
    for (int d = -3; d <= 3; d++) begin
      if (d != 0 && !offsets_seen.exists(d)) begin
        fail_check($sformatf("race: no ring write %0d slots from the sweep's visit", d));
      end
    end
    fail[c % 8][c / 8] = 1'b0;
    $display("race: ring writes at sweep offsets %p checked", offsets_seen);

    reset_engine();
    check_clear("reset after configuration");
    for (int q = 0; q < 8; q++) begin
      for (int u = 0; u < TRIBUTARIES; u++) begin
        slots[q][u] = 1;
      end
    end

    // actions and their priority
    begin
      int ais_channel;
      int fault_channel;
      int nos_channel;
      ais_channel = 8 * 2 + 0;
      fault_channel = 8 * 3 + 1;
      nos_channel = 8 * 4 + 2;
      incoming_whole[0][2] = 1500;
      incoming_whole[1][3] = 3000;
      incoming_whole[2][4] = 12000;
      model_reset();
      configure(ais_channel, config_word(1'b1, 0, 1'b0, 1'b0, 10, 1500, 0));
      configure(fault_channel, config_word(1'b1, 1, 1'b0, 1'b0, 5, 3000, 64));
      configure(nos_channel, config_word(1'b1, 2, 1'b0, 1'b0, 1, 12000, 200));
      fail[0][2] = 1'b1;
      fail[1][3] = 1'b1;
      fail[2][4] = 1'b1;
      wait_boundaries(0, 3);
      if (action[0][2] != 1 || action[1][3] != 4 || action[2][4] != 5) begin
        fail_check($sformatf("failure actions %0d %0d %0d, expected 1 4 5", action[0][2], action[1][3], action[2][4]));
      end
      configure(ais_channel, config_word(1'b1, 0, 1'b0, 1'b1, 10, 1500, 0));
      wait_boundaries(0, 2);
      if (action[0][2] != 2) begin
        fail_check($sformatf("open over fail gave action %0d", action[0][2]));
      end
      configure(ais_channel, config_word(1'b1, 0, 1'b1, 1'b1, 10, 1500, 0));
      wait_boundaries(0, 2);
      if (action[0][2] != 3) begin
        fail_check($sformatf("lock over open gave action %0d", action[0][2]));
      end
      configure(ais_channel, config_word(1'b1, 0, 1'b0, 1'b0, 10, 1500, 0));
      wait_boundaries(0, 2);
      if (action[0][2] != 1) begin
        fail_check($sformatf("fail alone gave action %0d", action[0][2]));
      end
      configure(ais_channel, config_word(1'b0, 0, 1'b0, 1'b0, 10, 1500, 0));
      fail[1][3] = 1'b0;
      fail[2][4] = 1'b0;
      wait_boundaries(0, 6);
      if (action[0][2] != 0 || action[1][3] != 0 || action[2][4] != 0) begin
        fail_check($sformatf("after the actions ended: %0d %0d %0d", action[0][2], action[1][3], action[2][4]));
      end
      fail[0][2] = 1'b0;
      $display("actions: AIS, local fault, NOS, OCI over fail, LCK over OCI, and back to traffic");
    end

    // entering toward a fractional nominal Cm (ODU2 in ODTU4.8), from an
    // incoming Cm three below it and from one at -20 ppm
    begin
      int far_p;
      int far_t;
      int near_p;
      int near_t;
      int reached;
      int entered_far;
      int entered_near;
      far_p = 1;
      far_t = 20;
      near_p = 4;
      near_t = 33;
      incoming_whole[far_p][far_t] = ODU2_NOMINAL - 3;
      incoming_fraction[far_p][far_t] = 0;
      incoming_whole[near_p][near_t] = ODU2_NOMINAL;
      incoming_fraction[near_p][near_t] = 20316;
      cm_in[far_p][far_t] = ODU2_NOMINAL - 3;
      cm_in_next[far_p][far_t] = ODU2_NOMINAL - 3;
      configure(8 * far_t + far_p, config_word(1'b1, 0, 1'b0, 1'b0, 8, ODU2_NOMINAL, ODU2_FRACTION));
      configure(8 * near_t + near_p, config_word(1'b1, 0, 1'b0, 1'b0, 8, ODU2_NOMINAL, ODU2_FRACTION));
      wait_boundaries(far_p, 2);
      entered_far = cm_history_count[far_p][far_t];
      entered_near = cm_history_count[near_p][near_t];
      fail[far_p][far_t] = 1'b1;
      fail[near_p][near_t] = 1'b1;
      wait_boundaries(far_p, 4);
      if (action[far_p][far_t] != 1 || action[near_p][near_t] != 1) begin
        fail_check("ODU2 channels did not enter AIS");
      end
      for (int which = 0; which < 2; which++) begin
        p = which == 0 ? far_p : near_p;
        t = which == 0 ? far_t : near_t;
        reached = which == 0 ? entered_far : entered_near;
        while (cm_out[p][t] != ODU2_NOMINAL && cm_out[p][t] != ODU2_NOMINAL + 1) begin
          wait_boundaries(p, 1);
        end
        start = cm_history_count[p][t];
        wait_boundaries(p, 16);
        sum = 0;
        for (int k = start; k < start + 16; k++) begin
          sum += cm_history[p][t][k % 64];
        end
        average = real'(sum) / 16.0;
        $display("ODU2 port %0d tributary %0d: output Cm %0d %0d %0d %0d %0d %0d ..., average %0.4f over the 16 from multiframe %0d",
                 p, t, cm_history[p][t][reached % 64], cm_history[p][t][(reached + 1) % 64],
                 cm_history[p][t][(reached + 2) % 64], cm_history[p][t][(reached + 3) % 64],
                 cm_history[p][t][(reached + 4) % 64], cm_history[p][t][(reached + 5) % 64],
                 average, start - reached);
        if (average - 14650.6 > 0.1 || 14650.6 - average > 0.1) begin
          fail_check($sformatf("average Cm %0.4f is more than 0.1 from 14,650.6", average));
        end
      end
    end

    // no update near a boundary: the inserting channel's visit is put at
    // every distance from 1 to 80 cycles before its port's boundary
    begin
      int covered [int];
      int near_checks;
      hook_port = 1;
      hook_tributary = 20;
      c = 8 * hook_tributary + hook_port;
      near_checks = 0;
      for (int k = 1; k <= 80; k++) begin
        while (hook_stage != 0) begin
          @(negedge clk);
        end
        hook_cycles = k;
        hook_stage = 1;
        hook_left = -1;
        while (hook_stage != 0) begin
          @(negedge clk);
        end
        near_checks++;
        covered[hook_left] = 1;
        if (trace >= 0) begin
          $display("near boundary %0d: visit %0d cycles ahead", k, hook_left);
        end
      end
      for (int k = 1; k <= 80; k++) begin
        if (!covered.exists(k)) begin
          fail_check($sformatf("near boundary: no visit %0d cycles before a boundary", k));
        end
      end
      $display("near boundary: %0d forced boundaries, the visit 1 to 80 cycles ahead, the first visit after each sent",
               near_checks);
      hook_port = -1;
    end

    // a dropped update is sent again for a later boundary
    begin
      int drops_before;
      p = 4;
      t = 33;
      drops_before = dropped_count[p][t];
      force_late[p][t] = 1'b1;
      wait_boundaries(p, 3);
      if (dropped_count[p][t] != drops_before + 1) begin
        fail_check("forced late update was not dropped");
      end
      if (dropped[p][t] || action[p][t] != 1) begin
        fail_check("update not sent again after the drop");
      end
      $display("drop: late update dropped, sent again and landed");
    end

    // switch back: fail clears, the output Cm is brought to the incoming Cm
    // (constant 3 below nominal on one channel, alternating at +20 ppm on
    // another, whose incoming changes now) and the JC passes through once
    begin
      int rounds;
      incoming_whole[4][33] = ODU2_NOMINAL;
      incoming_fraction[4][33] = 58327;
      fail[1][20] = 1'b0;
      fail[4][33] = 1'b0;
      rounds = 0;
      while ((action[1][20] != 0 || action[4][33] != 0) && rounds < 20) begin
        wait_boundaries(1, 1);
        rounds++;
      end
      if (action[1][20] != 0 || action[4][33] != 0) begin
        fail_check("switch back did not complete");
      end
      if (through_count[1][20] != 1 || through_count[4][33] != 1) begin
        fail_check($sformatf("JC pass-through counts %0d and %0d", through_count[1][20], through_count[4][33]));
      end
      $display("switch back: both channels in traffic after %0d multiframes, %0d pass-through landings checked",
               rounds, switch_checks);
    end

    // many channels enter at once with random slot counts, Cm and phase
    begin
      int chosen [int];
      for (int k = 0; k < 60; k++) begin
        c = $urandom % CHANNELS;
        p = c % 8;
        t = c / 8;
        if (chosen.exists(c) || c == 8 * 20 + 1 || c == 8 * 33 + 4) begin
          continue;
        end
        chosen[c] = 1;
        incoming_whole[p][t] = $urandom % 15201;
        incoming_fraction[p][t] = $urandom % 65536;
        configure(c, config_word(1'b1, $urandom % 3, 1'b0, 1'b0, 1 + $urandom % 80,
                                 incoming_whole[p][t] + ($urandom % 5) - 2, $urandom % 256));
        fail[p][t] = 1'b1;
      end
      wait_boundaries(0, 4);
      foreach (chosen[k]) begin
        if (action[k % 8][k / 8] == 0) begin
          fail_check($sformatf("channel %0d did not enter", k));
        end
        fail[k % 8][k / 8] = 1'b0;
      end
      wait_boundaries(0, 14);
      foreach (chosen[k]) begin
        if (action[k % 8][k / 8] != 0) begin
          fail_check($sformatf("channel %0d did not return to traffic", k));
        end
      end
      $display("random channels: %0d entered and returned", chosen.size());
    end

    // core reset in mid traffic, with channels inserting and a ring read
    // outstanding
    for (int k = 0; k < 16; k++) begin
      c = 8 * (50 + k) + k % 8;
      configure(c, config_word(1'b1, 0, 1'b1, 1'b0, 3, 9000, 9));
    end
    wait_boundaries(0, 2);
    fork
      begin
        @(negedge clk);
        reg_request = 1'b1;
        reg_write = 1'b0;
        reg_address = 16'h0123;
        @(negedge clk);
        reg_request = 1'b0;
      end
    join
    wait_cycles(3);
    reset_engine();
    check_clear("reset in mid traffic");


    // Late JC in a multiframe of exactly three sweeps, so the sweep meets
    // each channel at the same point of every multiframe. Two tributaries of
    // each port have their JC 40 and 150 cycles before the NEAR window. Each
    // must enter, get an update in every multiframe while inserting, and
    // switch back.
    begin
      int late [8][2];
      int through_before [8][2];
      int rounds;
      bit all_back;
      multiframe_cycles = 3 * CHANNELS;
      for (int q = 0; q < 8; q++) begin
        late[q][0] = 40 + 3 * q;
        late[q][1] = 9 + 5 * q;
        seen_at[q][late[q][0]] = multiframe_cycles - NEAR_CYCLES - 40;
        seen_at[q][late[q][1]] = multiframe_cycles - NEAR_CYCLES - 150;
        for (int k = 0; k < 2; k++) begin
          incoming_whole[q][late[q][k]] = 6000 + 100 * q + k;
          incoming_fraction[q][late[q][k]] = 0;
        end
      end
      reset_engine();
      check_clear("reset for the short multiframe");
      revisits = 0;
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 2; k++) begin
          t = late[q][k];
          configure(8 * t + q, config_word(1'b1, 0, 1'b0, 1'b0, 3 + k, incoming_whole[q][t] + 2, 0));
          fail[q][t] = 1'b1;
          watched[q][t] = 1'b1;
          through_before[q][k] = through_count[q][t];
        end
      end
      wait_boundaries(0, 4);
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 2; k++) begin
          if (action[q][late[q][k]] == 0) begin
            fail_check($sformatf("late JC: channel %0d did not enter", 8 * late[q][k] + q));
          end
          fail[q][late[q][k]] = 1'b0;
        end
      end
      rounds = 0;
      all_back = 1'b0;
      while (!all_back && rounds < 8) begin
        wait_boundaries(0, 1);
        rounds++;
        all_back = 1'b1;
        for (int q = 0; q < 8; q++) begin
          for (int k = 0; k < 2; k++) begin
            all_back &= action[q][late[q][k]] == 0;
          end
        end
      end
      if (!all_back) begin
        fail_check("late JC: switch back did not complete in 8 multiframes");
      end
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 2; k++) begin
          if (through_count[q][late[q][k]] != through_before[q][k] + 1) begin
            fail_check($sformatf("late JC: channel %0d passed the JC %0d times", 8 * late[q][k] + q,
                                 through_count[q][late[q][k]] - through_before[q][k]));
          end
          watched[q][late[q][k]] = 1'b0;
        end
      end
      $display("late JC: 16 channels entered, updated in %0d inserting multiframes and back %0d multiframes after fail cleared, %0d revisits",
               watched_multiframes, rounds, revisits);
    end

    $display("checks: %0d alignment, %0d word, %0d integration, %0d phase unit, %0d landing phase, %0d Cm step, %0d switch back, %0d updates",
             alignment_checks, word_checks, integration_checks, unit_checks, phase_checks, step_checks, switch_checks, updates_seen);
    if (errors == 0) begin
      $display("engine_tb: PASS at cycle %0d", cycle);
    end else begin
      $display("engine_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("engine_tb: FAIL, timeout");
    $finish;
  end

endmodule
