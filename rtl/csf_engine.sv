module csf_engine #(
  parameter int TRIBUTARIES = 80,
  parameter int STATUS_LATENCY = 7
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [63:0]  reg_wdata,
  output logic         reg_done,
  output logic         reg_error,
  output logic [63:0]  reg_rdata,
  output logic [7:0]   param_valid,
  output logic [6:0]   param_tributary,
  output logic [2:0]   param_action,
  output logic         param_jc_through,
  output logic [3:0]   param_landing,
  output logic [13:0]  param_cm,
  output logic [13:0]  param_position,
  output logic [7:0]   param_mfas,
  output logic [6:0]   param_status_index,
  input  logic [7:0]   status_fail,
  input  logic [23:0]  status_stat,
  input  logic [111:0] status_cm_in,
  input  logic [111:0] status_cm_in_next,
  input  logic [7:0]   status_next_seen,
  input  logic [111:0] status_cm_out,
  input  logic [111:0] status_position,
  input  logic [63:0]  status_mfas,
  input  logic [23:0]  status_action,
  input  logic [7:0]   status_dropped,
  input  logic [31:0]  status_mf_count,
  input  logic [7:0]   status_near
);

  localparam int CHANNELS = 8 * TRIBUTARIES;
  localparam int RAMS = 5;

  // Stages are counted from the cycle after a slot is planned. The status
  // is taken two cycles ahead of the read, because the phase residues need
  // four cycles before the slot count comes out of the SRAM.
  localparam int ARRIVE = STATUS_LATENCY + 1;
  localparam int READ = ARRIVE + 2;
  localparam int DATA = READ + 1;
  localparam int DECIDE = DATA + 1;

  localparam logic [63:0] STATE_SWEEP_MASK = {30'h3fff_ffff, 34'd0};
  localparam logic [63:0] STATE_RING_MASK = {30'd0, 34'h3_ffff_ffff};

  // SRAM clear after reset
  logic [7:0] clear_count;
  logic       clear_done;

  assign clear_done = clear_count[7];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count <= 8'd0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 8'd1;
    end
  end

  // ring requests
  logic       address_state;
  logic       address_phase;
  logic       address_clear;
  logic       ring_pending;
  logic       ring_scheduled;
  logic       ring_write;
  logic       ring_phase;
  logic [9:0] ring_channel;
  logic       take_ring;
  logic       take_watch;

  assign address_state = reg_address[15:10] == 6'd0 && reg_address[9:0] < 10'(CHANNELS);
  assign address_phase = reg_address[15:10] == 6'd1 && reg_address[9:0] < 10'(CHANNELS);
  assign address_clear = reg_address == 16'h0800;
  assign take_ring = ring_pending && !ring_scheduled && !take_watch;

  // schedule: one channel per cycle, or a cycle yielded to the ring or to a
  // revisit
  logic [9:0]      sweep_channel;
  logic [DECIDE:1] slot_sweep;
  logic [DECIDE:1] slot_ring;
  logic [DECIDE:1] slot_watch;
  logic [9:0]      slot_channel [1:DECIDE];
  logic            sweep_step;
  logic [9:0]      watch_channel;

  assign sweep_step = clear_done && !take_ring && !take_watch;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_channel <= 10'd0;
      param_status_index <= 7'd0;
      slot_sweep <= '0;
      slot_ring <= '0;
      slot_watch <= '0;
      for (int k = 1; k <= DECIDE; k++) begin
        slot_channel[k] <= 10'd0;
      end
    end else begin
      slot_sweep <= {slot_sweep[DECIDE-1:1], sweep_step};
      slot_ring <= {slot_ring[DECIDE-1:1], clear_done && take_ring};
      slot_watch <= {slot_watch[DECIDE-1:1], take_watch};
      if (take_watch) begin
        slot_channel[1] <= watch_channel;
      end else if (take_ring) begin
        slot_channel[1] <= ring_channel;
      end else begin
        slot_channel[1] <= sweep_channel;
      end
      for (int k = 2; k <= DECIDE; k++) begin
        slot_channel[k] <= slot_channel[k - 1];
      end
      if (take_watch) begin
        param_status_index <= watch_channel[9:3];
      end else if (sweep_step) begin
        param_status_index <= sweep_channel[9:3];
      end
      if (sweep_step) begin
        sweep_channel <= sweep_channel == 10'(CHANNELS - 1) ? 10'd0 : sweep_channel + 10'd1;
      end
    end
  end

  logic [9:0] arrive_channel;
  logic       decide_valid;
  logic [9:0] decide_channel;

  assign arrive_channel = slot_channel[ARRIVE];
  assign decide_valid = slot_sweep[DECIDE] || slot_watch[DECIDE];
  assign decide_channel = slot_channel[DECIDE];

  // status of the arriving channel's port
  logic [2:0]  arrive_port;
  logic [13:0] arrive_cm_out;
  logic [13:0] arrive_position;
  logic [7:0]  arrive_mfas;
  logic [52:0] arrive_status;

  assign arrive_port = arrive_channel[2:0];
  assign arrive_cm_out = status_cm_out[arrive_port * 14 +: 14];
  assign arrive_position = status_position[arrive_port * 14 +: 14];
  assign arrive_mfas = status_mfas[arrive_port * 8 +: 8];
  assign arrive_status = {
    status_fail[arrive_port],
    status_cm_in[arrive_port * 14 +: 14],
    status_cm_in_next[arrive_port * 14 +: 14],
    status_next_seen[arrive_port],
    arrive_cm_out,
    status_action[arrive_port * 3 +: 3],
    status_dropped[arrive_port],
    status_mf_count[arrive_port * 4 +: 4],
    status_near[arrive_port]
  };

  logic [52:0] status_delay [DECIDE - ARRIVE];

  always_ff @(posedge core_clk) begin
    status_delay[0] <= arrive_status;
    for (int k = 1; k < DECIDE - ARRIVE; k++) begin
      status_delay[k] <= status_delay[k - 1];
    end
  end

  logic        decide_fail;
  logic [13:0] decide_cm_in;
  logic [13:0] decide_cm_in_next;
  logic        decide_next_seen;
  logic [13:0] decide_cm_out;
  logic [2:0]  decide_action;
  logic        decide_dropped;
  logic [3:0]  decide_mf_count;
  logic        decide_near;

  assign {
    decide_fail,
    decide_cm_in,
    decide_cm_in_next,
    decide_next_seen,
    decide_cm_out,
    decide_action,
    decide_dropped,
    decide_mf_count,
    decide_near
  } = status_delay[DECIDE - ARRIVE - 1];

  // SRAM read
  logic [2:0]      read_instance;
  logic            read_visit;
  logic            read_state;
  logic            read_phase;
  logic [RAMS-1:0] state_read_enable;
  logic [RAMS-1:0] phase_read_enable;
  logic [6:0]      read_address;
  logic [63:0]     state_read_data [RAMS];
  logic [63:0]     phase_read_data [RAMS];

  assign read_instance = slot_channel[READ][9:7];
  assign read_address = slot_channel[READ][6:0];
  assign read_visit = slot_sweep[READ] || slot_watch[READ];
  assign read_state = read_visit || (slot_ring[READ] && !ring_write && !ring_phase);
  assign read_phase = read_visit || (slot_ring[READ] && !ring_write && ring_phase);

  always_comb begin
    for (int i = 0; i < RAMS; i++) begin
      state_read_enable[i] = read_state && read_instance == 3'(i);
      phase_read_enable[i] = read_phase && read_instance == 3'(i);
    end
  end

  // read data registered before any decision
  logic [2:0]  data_instance;
  logic [63:0] state_word;
  logic [63:0] phase_word;

  assign data_instance = slot_channel[DATA][9:7];

  always_ff @(posedge core_clk) begin
    case (data_instance)
      3'd1: state_word <= state_read_data[1];
      3'd2: state_word <= state_read_data[2];
      3'd3: state_word <= state_read_data[3];
      3'd4: state_word <= state_read_data[4];
      default: state_word <= state_read_data[0];
    endcase
    case (data_instance)
      3'd1: phase_word <= phase_read_data[1];
      3'd2: phase_word <= phase_read_data[2];
      3'd3: phase_word <= phase_read_data[3];
      3'd4: phase_word <= phase_read_data[4];
      default: phase_word <= phase_read_data[0];
    endcase
  end

  // decision and landing phase
  logic [29:0] state_engine;
  logic [27:0] phase_engine;
  logic        send;
  logic [2:0]  update_action;
  logic        update_jc_through;
  logic [3:0]  update_landing;
  logic [13:0] update_cm;
  logic [13:0] landing_position;
  logic [7:0]  landing_mfas;
  logic        awaiting;

  csf_engine_decide u_decide (
    .state_word        (state_word),
    .phase_word        (phase_word),
    .fail              (decide_fail),
    .cm_in             (decide_cm_in),
    .cm_in_next        (decide_cm_in_next),
    .next_seen         (decide_next_seen),
    .cm_out            (decide_cm_out),
    .action_now        (decide_action),
    .dropped           (decide_dropped),
    .mf_count          (decide_mf_count),
    .near              (decide_near),
    .revisit           (slot_watch[DECIDE]),
    .state_engine      (state_engine),
    .phase_engine      (phase_engine),
    .send              (send),
    .update_action     (update_action),
    .update_jc_through (update_jc_through),
    .update_landing    (update_landing),
    .update_cm         (update_cm),
    .awaiting          (awaiting)
  );

  csf_engine_phase u_phase (
    .clk              (core_clk),
    .cm               (arrive_cm_out),
    .position         (arrive_position),
    .mfas             (arrive_mfas),
    .slots            (state_word[11:5]),
    .landing_position (landing_position),
    .landing_mfas     (landing_mfas)
  );

  // write stage: the clear, the sweep's own fields, or a ring write of the
  // configuration in the write cycle that its yielded slot left free
  logic [RAMS-1:0] write_state_enable;
  logic [RAMS-1:0] write_phase_enable;
  logic [6:0]      write_address;
  logic [63:0]     write_state_data;
  logic [63:0]     write_state_mask;
  logic [27:0]     write_phase_engine;
  logic [13:0]     write_phase_cm;
  logic            write_phase_low;
  logic            write_clear;
  logic [RAMS-1:0] decide_instance;

  always_comb begin
    for (int i = 0; i < RAMS; i++) begin
      decide_instance[i] = decide_channel[9:7] == 3'(i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_state_enable <= '0;
      write_phase_enable <= '0;
      write_clear <= 1'b0;
    end else begin
      write_clear <= !clear_done;
      if (!clear_done) begin
        write_state_enable <= '1;
        write_phase_enable <= '1;
      end else if (decide_valid) begin
        write_state_enable <= decide_instance;
        write_phase_enable <= decide_instance;
      end else if (slot_ring[DECIDE] && ring_write) begin
        write_state_enable <= decide_instance;
        write_phase_enable <= '0;
      end else begin
        write_state_enable <= '0;
        write_phase_enable <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!clear_done) begin
      write_address <= clear_count[6:0];
      write_state_data <= 64'd0;
      write_state_mask <= '1;
      write_phase_engine <= 28'd0;
      write_phase_cm <= 14'd0;
      write_phase_low <= 1'b1;
    end else begin
      write_address <= decide_channel[6:0];
      write_phase_engine <= phase_engine;
      write_phase_cm <= update_cm;
      write_phase_low <= send;
      if (slot_ring[DECIDE]) begin
        write_state_data <= {30'd0, reg_wdata[33:0]};
        write_state_mask <= STATE_RING_MASK;
      end else begin
        write_state_data <= {state_engine, 34'd0};
        write_state_mask <= STATE_SWEEP_MASK;
      end
    end
  end

  // The landing phase joins the phase word in the write cycle itself, which
  // leaves its reduction the whole cycle before the macro's setup.
  logic [63:0] write_phase_data;
  logic [63:0] write_phase_mask;

  assign write_phase_data = {
    write_phase_engine,
    landing_mfas & {8{!write_clear}},
    landing_position & {14{!write_clear}},
    write_phase_cm
  };
  assign write_phase_mask = {28'hfff_ffff, {36{write_phase_low}}};

  // SRAMs, channel c in instance c / 128 at word c mod 128
  csf_sram_128x64 u_state_ram0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (state_read_enable[0]),
    .read_address  (read_address),
    .read_data     (state_read_data[0]),
    .write_enable  (write_state_enable[0]),
    .write_address (write_address),
    .write_data    (write_state_data),
    .write_mask    (write_state_mask)
  );

  csf_sram_128x64 u_state_ram1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (state_read_enable[1]),
    .read_address  (read_address),
    .read_data     (state_read_data[1]),
    .write_enable  (write_state_enable[1]),
    .write_address (write_address),
    .write_data    (write_state_data),
    .write_mask    (write_state_mask)
  );

  csf_sram_128x64 u_state_ram2 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (state_read_enable[2]),
    .read_address  (read_address),
    .read_data     (state_read_data[2]),
    .write_enable  (write_state_enable[2]),
    .write_address (write_address),
    .write_data    (write_state_data),
    .write_mask    (write_state_mask)
  );

  csf_sram_128x64 u_state_ram3 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (state_read_enable[3]),
    .read_address  (read_address),
    .read_data     (state_read_data[3]),
    .write_enable  (write_state_enable[3]),
    .write_address (write_address),
    .write_data    (write_state_data),
    .write_mask    (write_state_mask)
  );

  csf_sram_128x64 u_state_ram4 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (state_read_enable[4]),
    .read_address  (read_address),
    .read_data     (state_read_data[4]),
    .write_enable  (write_state_enable[4]),
    .write_address (write_address),
    .write_data    (write_state_data),
    .write_mask    (write_state_mask)
  );

  csf_sram_128x64 u_phase_ram0 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (phase_read_enable[0]),
    .read_address  (read_address),
    .read_data     (phase_read_data[0]),
    .write_enable  (write_phase_enable[0]),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .write_mask    (write_phase_mask)
  );

  csf_sram_128x64 u_phase_ram1 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (phase_read_enable[1]),
    .read_address  (read_address),
    .read_data     (phase_read_data[1]),
    .write_enable  (write_phase_enable[1]),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .write_mask    (write_phase_mask)
  );

  csf_sram_128x64 u_phase_ram2 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (phase_read_enable[2]),
    .read_address  (read_address),
    .read_data     (phase_read_data[2]),
    .write_enable  (write_phase_enable[2]),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .write_mask    (write_phase_mask)
  );

  csf_sram_128x64 u_phase_ram3 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (phase_read_enable[3]),
    .read_address  (read_address),
    .read_data     (phase_read_data[3]),
    .write_enable  (write_phase_enable[3]),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .write_mask    (write_phase_mask)
  );

  csf_sram_128x64 u_phase_ram4 (
    .clk           (core_clk),
    .scan_mode     (scan_mode),
    .read_enable   (phase_read_enable[4]),
    .read_address  (read_address),
    .read_data     (phase_read_data[4]),
    .write_enable  (write_phase_enable[4]),
    .write_address (write_address),
    .write_data    (write_phase_data),
    .write_mask    (write_phase_mask)
  );

  // Revisits. A tributary whose JC comes late in the multiframe can see its
  // last visit before the NEAR window fall ahead of the JC. A sweep visit
  // that would enter or switch back but for the JC, within WINDOW cycles of
  // the revisit point, holds the channel, and every held channel is visited
  // once more before its port's NEAR window. The revisits start LEAD cycles,
  // plus one for each channel held on any port, ahead of the window, so the
  // last of them still sees it clear. LEAD holds a cycle for each port, which
  // the pick can lose as it moves from one port to the next.
  localparam int LEAD = ARRIVE + 4 + 8;
  localparam int WINDOW = CHANNELS + CHANNELS / 4;

  // multiframe timing of each port, from the status as it arrives, counted
  // from its first boundary after reset
  logic [3:0]  last_mf_count [8];
  logic [7:0]  last_near;
  logic [16:0] since [8];
  logic [7:0]  since_valid;
  logic [7:0]  port_boundary;
  logic [7:0]  near_rise;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_boundary[p] = status_mf_count[p * 4 +: 4] != last_mf_count[p];
      near_rise[p] = status_near[p] && !last_near[p] && since_valid[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_near <= 8'd0;
      since_valid <= 8'd0;
      for (int p = 0; p < 8; p++) begin
        last_mf_count[p] <= 4'd0;
        since[p] <= 17'd0;
      end
    end else begin
      last_near <= status_near;
      for (int p = 0; p < 8; p++) begin
        last_mf_count[p] <= status_mf_count[p * 4 +: 4];
        if (port_boundary[p]) begin
          since[p] <= 17'd0;
          since_valid[p] <= 1'b1;
        end else if (since[p] != '1) begin
          since[p] <= since[p] + 17'd1;
        end
      end
    end
  end

  // held channels, counted by port
  logic [TRIBUTARIES-1:0] held [8];
  logic [6:0]             held_count [8];
  logic [9:0]             held_total;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_total <= 10'd0;
    end else begin
      held_total <= 10'(held_count[0]) + 10'(held_count[1]) + 10'(held_count[2]) + 10'(held_count[3])
                  + 10'(held_count[4]) + 10'(held_count[5]) + 10'(held_count[6]) + 10'(held_count[7]);
    end
  end

  // Offset of the NEAR window from the boundary, as last seen on any port.
  // It is a constant of the partition, and a multiframe cut short by a
  // re-phase has no NEAR window at all.
  logic        rise_valid;
  logic [16:0] rise_since;
  logic [16:0] near_at;
  logic        near_known;
  logic [16:0] due_lead;
  logic [16:0] due_from;
  logic [16:0] window_from;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rise_valid <= 1'b0;
      rise_since <= 17'd0;
      near_at <= 17'd0;
      near_known <= 1'b0;
      due_lead <= 17'(LEAD);
      due_from <= 17'd0;
      window_from <= 17'd0;
    end else begin
      rise_valid <= near_rise != 8'd0;
      rise_since <= since[0];
      for (int p = 7; p >= 0; p--) begin
        if (near_rise[p]) begin
          rise_since <= since[p];
        end
      end
      if (rise_valid) begin
        near_at <= rise_since;
      end
      near_known <= near_at > 17'(LEAD);
      due_lead <= 17'(LEAD) + 17'(held_total);
      due_from <= near_at > due_lead ? near_at - due_lead : 17'd0;
      window_from <= due_from > 17'(WINDOW) ? due_from - 17'(WINDOW) : 17'd0;
    end
  end

  logic [7:0] port_due;
  logic [7:0] port_window;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_due <= 8'd0;
      port_window <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_due[p] <= near_known && !port_boundary[p] && since[p] >= due_from;
        port_window[p] <= near_known && !port_boundary[p] && since[p] >= window_from;
      end
    end
  end

  // sweep visit outcome, a cycle after the decision
  logic       seen_valid;
  logic       seen_awaiting;
  logic [9:0] seen_channel;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= slot_sweep[DECIDE];
    end
  end

  always_ff @(posedge core_clk) begin
    seen_awaiting <= awaiting;
    seen_channel <= decide_channel;
  end

  logic [2:0] seen_port;
  logic [6:0] seen_tributary;
  logic       seen_held;
  logic       seen_hold;
  logic       seen_free;

  assign seen_port = seen_channel[2:0];
  assign seen_tributary = seen_channel[9:3];
  assign seen_held = seen_tributary < 7'(TRIBUTARIES) && held[seen_port][seen_tributary];
  assign seen_hold = seen_valid && seen_awaiting && port_window[seen_port];
  assign seen_free = seen_valid && !seen_awaiting;

  // The port is chosen a cycle ahead, the lowest due port with a held
  // channel, to keep the pick within one cycle. Its lowest held channel is
  // then picked a cycle ahead of its slot and its flag cleared. A channel
  // whose sweep outcome arrives in the same cycle is left to the next pick,
  // so a flag never takes two updates at once.
  logic                   choose_valid;
  logic [2:0]             choose_port;
  logic                   pick_due;
  logic [2:0]             pick_port;
  logic [7:0]             pick_select;
  logic                   pick_valid;
  logic [6:0]             pick_tributary;
  logic [TRIBUTARIES-1:0] seen_mask;
  logic [TRIBUTARIES-1:0] pick_flags;
  logic [TRIBUTARIES-1:0] pick_first;

  always_comb begin
    choose_valid = 1'b0;
    choose_port = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (port_due[p] && held[p] != '0) begin
        choose_valid = 1'b1;
        choose_port = 3'(p);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pick_due <= 1'b0;
      pick_port <= 3'd0;
      pick_select <= 8'd0;
    end else begin
      pick_due <= choose_valid;
      pick_port <= choose_port;
      pick_select <= choose_valid ? 8'd1 << choose_port : 8'd0;
    end
  end

  always_comb begin
    seen_mask = (seen_valid && seen_port == pick_port) ? TRIBUTARIES'(1) << seen_tributary : '0;
    pick_flags = '0;
    for (int p = 0; p < 8; p++) begin
      pick_flags |= pick_select[p] ? held[p] : '0;
    end
    pick_flags &= ~seen_mask;
    pick_first = pick_flags & (~pick_flags + TRIBUTARIES'(1));
    pick_valid = clear_done && pick_due && port_due[pick_port] && !port_boundary[pick_port] && pick_flags != '0;
    pick_tributary = 7'd0;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      pick_tributary |= pick_first[t] ? 7'(t) : 7'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        held[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (port_boundary[p]) begin
          held[p] <= '0;
        end else begin
          for (int t = 0; t < TRIBUTARIES; t++) begin
            if (pick_valid && pick_port == 3'(p) && pick_first[t]) begin
              held[p][t] <= 1'b0;
            end else if (seen_port == 3'(p) && seen_tributary == 7'(t)) begin
              if (seen_hold) begin
                held[p][t] <= 1'b1;
              end else if (seen_free) begin
                held[p][t] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // The counts follow the flags a cycle later. A boundary clears the count
  // with the flags, and the changes of its own cycle are then dropped.
  logic [7:0] count_up;
  logic [7:0] count_free;
  logic [7:0] count_pick;
  logic [7:0] count_boundary;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_up <= 8'd0;
      count_free <= 8'd0;
      count_pick <= 8'd0;
      count_boundary <= 8'd0;
      for (int p = 0; p < 8; p++) begin
        held_count[p] <= 7'd0;
      end
    end else begin
      count_boundary <= port_boundary;
      for (int p = 0; p < 8; p++) begin
        count_up[p] <= seen_hold && seen_port == 3'(p) && !seen_held;
        count_free[p] <= seen_free && seen_port == 3'(p) && seen_held;
        count_pick[p] <= pick_valid && pick_port == 3'(p);
        if (port_boundary[p]) begin
          held_count[p] <= 7'd0;
        end else if (!count_boundary[p]) begin
          held_count[p] <= held_count[p] + 7'(count_up[p]) - 7'(count_free[p]) - 7'(count_pick[p]);
        end
      end
    end
  end

  logic       candidate_valid;
  logic [2:0] candidate_port;
  logic [6:0] candidate_tributary;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
      candidate_port <= 3'd0;
      candidate_tributary <= 7'd0;
    end else begin
      candidate_valid <= pick_valid;
      candidate_port <= pick_port;
      candidate_tributary <= pick_tributary;
    end
  end

  // A revisit within three slots of a sweep visit of the same channel would
  // read the word before that visit writes it. The sweep visit is as late as
  // the revisit would be, so the revisit is dropped instead, as it is when
  // the port's boundary has come meanwhile.
  logic              candidate_live;
  logic signed [11:0] candidate_distance;
  logic              candidate_close;

  assign watch_channel = {candidate_tributary, candidate_port};
  assign candidate_live = candidate_valid && !port_boundary[candidate_port];
  assign candidate_distance = 12'(watch_channel) - 12'(sweep_channel);
  assign candidate_close = (candidate_distance >= -12'sd3 && candidate_distance <= 12'sd2)
                        || candidate_distance >= 12'(CHANNELS - 3)
                        || candidate_distance <= -12'(CHANNELS - 2);
  assign take_watch = clear_done && candidate_live && !candidate_close;

  // updates leave the cycle after the write
  logic        update_valid;
  logic [2:0]  update_port;
  logic [6:0]  update_tributary;
  logic [2:0]  update_action_q;
  logic        update_jc_through_q;
  logic [3:0]  update_landing_q;
  logic [13:0] update_cm_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= decide_valid && send;
    end
  end

  always_ff @(posedge core_clk) begin
    update_port <= decide_channel[2:0];
    update_tributary <= decide_channel[9:3];
    update_action_q <= update_action;
    update_jc_through_q <= update_jc_through;
    update_landing_q <= update_landing;
    update_cm_q <= update_cm;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      param_valid <= 8'd0;
      param_tributary <= 7'd0;
      param_action <= 3'd0;
      param_jc_through <= 1'b0;
      param_landing <= 4'd0;
      param_cm <= 14'd0;
      param_position <= 14'd0;
      param_mfas <= 8'd0;
    end else begin
      param_valid <= update_valid ? 8'd1 << update_port : 8'd0;
      if (update_valid) begin
        param_tributary <= update_tributary;
        param_action <= update_action_q;
        param_jc_through <= update_jc_through_q;
        param_landing <= update_landing_q;
        param_cm <= update_cm_q;
        param_position <= landing_position;
        param_mfas <= landing_mfas;
      end
    end
  end

  // ring requests and answers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_pending <= 1'b0;
      ring_scheduled <= 1'b0;
      ring_write <= 1'b0;
      ring_phase <= 1'b0;
      ring_channel <= 10'd0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 64'd0;
    end else begin
      reg_done <= 1'b0;
      if (reg_request) begin
        if (address_clear && !reg_write) begin
          reg_done <= 1'b1;
          reg_error <= 1'b0;
          reg_rdata <= {63'd0, clear_done};
        end else if (clear_done && (address_state || (address_phase && !reg_write))) begin
          ring_pending <= 1'b1;
          ring_write <= reg_write;
          ring_phase <= address_phase;
          ring_channel <= reg_address[9:0];
        end else begin
          reg_done <= 1'b1;
          reg_error <= 1'b1;
          reg_rdata <= 64'd0;
        end
      end
      if (take_ring && clear_done) begin
        ring_scheduled <= 1'b1;
      end
      if (slot_ring[DECIDE]) begin
        ring_pending <= 1'b0;
        ring_scheduled <= 1'b0;
        reg_done <= 1'b1;
        reg_error <= 1'b0;
        reg_rdata <= ring_write ? 64'd0 : ring_phase ? phase_word : state_word;
      end
    end
  end

endmodule
