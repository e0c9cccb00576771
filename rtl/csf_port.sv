module csf_port #(
  parameter int TRIBUTARIES = csf_config_pkg::TRIBUTARIES,
  parameter int ROW_WORDS   = csf_config_pkg::ROW_WORDS,
  parameter int MULTIFRAME  = csf_config_pkg::MULTIFRAME,
  parameter int AM_PERIOD   = csf_config_pkg::AM_PERIOD
) (
  input  logic         lane0_clk,
  input  logic         lane1_clk,
  input  logic         lane2_clk,
  input  logic         lane3_clk,
  input  logic         lane0_rst_n,
  input  logic         lane1_rst_n,
  input  logic         lane2_rst_n,
  input  logic         lane3_rst_n,
  input  logic [65:0]  lane0_data,
  input  logic [65:0]  lane1_data,
  input  logic [65:0]  lane2_data,
  input  logic [65:0]  lane3_data,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic         tx_frame,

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

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  // lane path
  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_async_n;
  logic [65:0]  lane_data [4];
  logic [3:0]   lane_rst_n;
  logic [3:0]   block_valid;
  logic [63:0]  block_data [4];
  logic [3:0]   block_marker;
  logic [3:0]   lane_locked;
  logic [3:0]   read_enable;
  logic [255:0] read_data;
  logic [3:0]   read_marker;
  logic [19:0]  read_level;
  logic [3:0]   overflow;
  logic [3:0]   underflow;

  assign lane_clk = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
  assign lane_rst_async_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_data[2] = lane2_data;
  assign lane_data[3] = lane3_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    csf_reset_sync u_reset (
      .clk         (lane_clk[lane]),
      .rst_n_async (lane_rst_async_n[lane]),
      .scan_mode   (scan_mode),
      .rst_n       (lane_rst_n[lane])
    );

    csf_lane_rx #(
      .LANE (lane)
    ) u_rx (
      .clk          (lane_clk[lane]),
      .rst_n        (lane_rst_n[lane]),
      .data         (lane_data[lane]),
      .block_valid  (block_valid[lane]),
      .block_data   (block_data[lane]),
      .block_marker (block_marker[lane]),
      .locked       (lane_locked[lane]),
      .errored      ()
    );

    csf_elastic_buffer u_buffer (
      .write_clk    (lane_clk[lane]),
      .write_rst_n  (lane_rst_n[lane]),
      .write_enable (block_valid[lane]),
      .write_data   (block_data[lane]),
      .write_marker (block_marker[lane]),
      .test_enable  (scan_en),
      .read_clk     (core_clk),
      .read_rst_n   (core_rst_n),
      .read_enable  (read_enable[lane]),
      .read_data    (read_data[64*lane +: 64]),
      .read_marker  (read_marker[lane]),
      .read_level   (read_level[5*lane +: 5]),
      .overflow     (overflow[lane]),
      .underflow    (underflow[lane])
    );
  end

  logic [3:0] locked;

  csf_sync #(
    .WIDTH (4)
  ) u_locked_sync (
    .clk (core_clk),
    .d   (lane_locked),
    .q   (locked)
  );

  logic         take;
  logic [127:0] word_data;
  logic         word_valid;
  logic         aligned;
  logic         deskew_error;

  csf_deskew u_deskew (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lane_locked  (locked),
    .read_data    (read_data),
    .read_marker  (read_marker),
    .read_level   (read_level),
    .read_enable  (read_enable),
    .take         (take),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .aligned      (aligned),
    .deskew_error (deskew_error)
  );

  // frame
  logic         link_up;
  logic [127:0] d_data;
  logic [127:0] e_data;
  logic         b_valid;
  logic         b_overhead;
  logic         b_half;
  logic [3:0]   b_group;
  logic [1:0]   b_pass_low;
  logic [1:0]   b_pass_high;
  logic         b_pass_start;
  logic [1:0]   b_pass_new;
  logic         b_last_start;
  logic         b_boundary;
  logic         b_frame_start;
  logic [6:0]   b_omfi;
  logic         d_valid;
  logic         d_overhead;
  logic [1:0]   d_row;
  logic         d_half;
  logic [3:0]   d_group;
  logic [6:0]   d_omfi;
  logic [7:0]   d_mfas;
  logic         d_current;
  logic         e_valid;
  logic         e_overhead;
  logic [1:0]   e_row;
  logic         e_half;
  logic         e_frame_start;
  logic [6:0]   e_omfi;
  logic [7:0]   e_mfas;
  logic         e_lost;
  logic         b_current;
  logic         in_frame;
  logic         lost;
  logic         oof_event;
  logic         rephase_event;

  // the words are only usable with every lane locked and the lanes aligned,
  // and a word the deskew did not deliver loses the frame
  logic answer_due;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      answer_due <= 1'b0;
    end else begin
      answer_due <= take;
    end
  end

  assign link_up = &locked && aligned && !(answer_due && !word_valid);

  csf_frame_tracker #(
    .ROW_WORDS  (ROW_WORDS),
    .MULTIFRAME (MULTIFRAME)
  ) u_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .take          (take),
    .word_data     (word_data),
    .link_up       (link_up),
    .d_data        (d_data),
    .e_data        (e_data),
    .b_valid       (b_valid),
    .b_overhead    (b_overhead),
    .b_half        (b_half),
    .b_group       (b_group),
    .b_pass_low    (b_pass_low),
    .b_pass_high   (b_pass_high),
    .b_pass_start  (b_pass_start),
    .b_pass_new    (b_pass_new),
    .b_last_start  (b_last_start),
    .b_boundary    (b_boundary),
    .b_frame_start (b_frame_start),
    .b_omfi        (b_omfi),
    .b_current     (b_current),
    .d_valid       (d_valid),
    .d_overhead    (d_overhead),
    .d_row         (d_row),
    .d_half        (d_half),
    .d_group       (d_group),
    .d_omfi        (d_omfi),
    .d_mfas        (d_mfas),
    .d_current     (d_current),
    .e_valid       (e_valid),
    .e_overhead    (e_overhead),
    .e_row         (e_row),
    .e_half        (e_half),
    .e_frame_start (e_frame_start),
    .e_omfi        (e_omfi),
    .e_mfas        (e_mfas),
    .e_lost        (e_lost),
    .in_frame      (in_frame),
    .lost          (lost),
    .oof_event     (oof_event),
    .rephase_event (rephase_event)
  );

  // tributaries
  logic [639:0] slot_map;
  logic [15:0]  lane_used;
  logic [47:0]  lane_action;
  logic [15:0]  lane_flag;
  logic [223:0] lane_position;
  logic [127:0] lane_mfas;
  logic [7:0]   jc_first;
  logic [7:0]   jc_second;
  logic [7:0]   jc_third;
  logic         jc_insert;
  logic         jc_used;
  logic [6:0]   trib_index;
  logic [20:0]  trib_data;
  logic [3:0]   mf_count;
  logic         phase_event;
  logic         dropped_event;
  logic         jc_event;

  csf_trib_tracker #(
    .TRIBUTARIES (TRIBUTARIES),
    .ROW_WORDS   (ROW_WORDS),
    .MULTIFRAME  (MULTIFRAME)
  ) u_trib (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .slot_map           (slot_map),
    .b_valid            (b_valid),
    .b_overhead         (b_overhead),
    .b_half             (b_half),
    .b_group            (b_group),
    .b_pass_low         (b_pass_low),
    .b_pass_high        (b_pass_high),
    .b_pass_start       (b_pass_start),
    .b_pass_new         (b_pass_new),
    .b_last_start       (b_last_start),
    .b_boundary         (b_boundary),
    .b_frame_start      (b_frame_start),
    .b_omfi             (b_omfi),
    .b_current          (b_current),
    .rephase            (rephase_event),
    .d_valid            (d_valid),
    .d_overhead         (d_overhead),
    .d_row              (d_row),
    .d_half             (d_half),
    .d_group            (d_group),
    .d_omfi             (d_omfi),
    .d_current          (d_current),
    .d_data             (d_data),
    .e_valid            (e_valid),
    .e_frame_start      (e_frame_start),
    .e_lost             (e_lost),
    .lost               (lost),
    .test_enable        (scan_en),
    .lane_used          (lane_used),
    .lane_action        (lane_action),
    .lane_data          (lane_flag),
    .lane_position      (lane_position),
    .lane_mfas          (lane_mfas),
    .jc_first           (jc_first),
    .jc_second          (jc_second),
    .jc_third           (jc_third),
    .jc_insert          (jc_insert),
    .jc_used            (jc_used),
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
    .trib_index         (trib_index),
    .trib_data          (trib_data),
    .mf_count           (mf_count),
    .phase_event        (phase_event),
    .dropped_event      (dropped_event),
    .jc_event           (jc_event)
  );

  // output
  csf_insert u_insert (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .slot_map      (slot_map),
    .d_mfas_valid  (d_valid),
    .d_mfas        (d_mfas),
    .lane_used     (lane_used),
    .lane_action   (lane_action),
    .lane_data     (lane_flag),
    .lane_position (lane_position),
    .lane_mfas     (lane_mfas),
    .e_valid       (e_valid),
    .e_overhead    (e_overhead),
    .e_row         (e_row),
    .e_half        (e_half),
    .e_frame_start (e_frame_start),
    .e_omfi        (e_omfi),
    .e_mfas        (e_mfas),
    .e_lost        (e_lost),
    .e_data        (e_data),
    .jc_first      (jc_first),
    .jc_second     (jc_second),
    .jc_third      (jc_third),
    .jc_insert     (jc_insert),
    .jc_used       (jc_used),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_frame      (tx_frame)
  );

  // alarms and live state for the registers
  logic [3:0]  locked_before;
  logic [12:0] alarm_events;
  logic [9:0]  state_live;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      locked_before <= 4'd0;
      alarm_events <= '0;
    end else begin
      locked_before <= locked;
      alarm_events <= {jc_event, dropped_event, phase_event, oof_event, deskew_error,
                       overflow | underflow, locked_before & ~locked};
    end
  end

  assign state_live = {mf_count, in_frame, aligned, locked};

  csf_port_regs #(
    .TRIBUTARIES (TRIBUTARIES)
  ) u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .slot_map       (slot_map),
    .alarm_events   (alarm_events),
    .state_live     (state_live),
    .trib_index     (trib_index),
    .trib_data      (trib_data)
  );

endmodule
