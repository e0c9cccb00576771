module naknek_csf (
  input  logic         p0_lane0_clk,
  input  logic         p0_lane0_rst_n,
  input  logic [65:0]  p0_lane0_data,
  input  logic         p0_lane1_clk,
  input  logic         p0_lane1_rst_n,
  input  logic [65:0]  p0_lane1_data,
  input  logic         p0_lane2_clk,
  input  logic         p0_lane2_rst_n,
  input  logic [65:0]  p0_lane2_data,
  input  logic         p0_lane3_clk,
  input  logic         p0_lane3_rst_n,
  input  logic [65:0]  p0_lane3_data,

  input  logic         p1_lane0_clk,
  input  logic         p1_lane0_rst_n,
  input  logic [65:0]  p1_lane0_data,
  input  logic         p1_lane1_clk,
  input  logic         p1_lane1_rst_n,
  input  logic [65:0]  p1_lane1_data,
  input  logic         p1_lane2_clk,
  input  logic         p1_lane2_rst_n,
  input  logic [65:0]  p1_lane2_data,
  input  logic         p1_lane3_clk,
  input  logic         p1_lane3_rst_n,
  input  logic [65:0]  p1_lane3_data,

  input  logic         p2_lane0_clk,
  input  logic         p2_lane0_rst_n,
  input  logic [65:0]  p2_lane0_data,
  input  logic         p2_lane1_clk,
  input  logic         p2_lane1_rst_n,
  input  logic [65:0]  p2_lane1_data,
  input  logic         p2_lane2_clk,
  input  logic         p2_lane2_rst_n,
  input  logic [65:0]  p2_lane2_data,
  input  logic         p2_lane3_clk,
  input  logic         p2_lane3_rst_n,
  input  logic [65:0]  p2_lane3_data,

  input  logic         p3_lane0_clk,
  input  logic         p3_lane0_rst_n,
  input  logic [65:0]  p3_lane0_data,
  input  logic         p3_lane1_clk,
  input  logic         p3_lane1_rst_n,
  input  logic [65:0]  p3_lane1_data,
  input  logic         p3_lane2_clk,
  input  logic         p3_lane2_rst_n,
  input  logic [65:0]  p3_lane2_data,
  input  logic         p3_lane3_clk,
  input  logic         p3_lane3_rst_n,
  input  logic [65:0]  p3_lane3_data,

  input  logic         p4_lane0_clk,
  input  logic         p4_lane0_rst_n,
  input  logic [65:0]  p4_lane0_data,
  input  logic         p4_lane1_clk,
  input  logic         p4_lane1_rst_n,
  input  logic [65:0]  p4_lane1_data,
  input  logic         p4_lane2_clk,
  input  logic         p4_lane2_rst_n,
  input  logic [65:0]  p4_lane2_data,
  input  logic         p4_lane3_clk,
  input  logic         p4_lane3_rst_n,
  input  logic [65:0]  p4_lane3_data,

  input  logic         p5_lane0_clk,
  input  logic         p5_lane0_rst_n,
  input  logic [65:0]  p5_lane0_data,
  input  logic         p5_lane1_clk,
  input  logic         p5_lane1_rst_n,
  input  logic [65:0]  p5_lane1_data,
  input  logic         p5_lane2_clk,
  input  logic         p5_lane2_rst_n,
  input  logic [65:0]  p5_lane2_data,
  input  logic         p5_lane3_clk,
  input  logic         p5_lane3_rst_n,
  input  logic [65:0]  p5_lane3_data,

  input  logic         p6_lane0_clk,
  input  logic         p6_lane0_rst_n,
  input  logic [65:0]  p6_lane0_data,
  input  logic         p6_lane1_clk,
  input  logic         p6_lane1_rst_n,
  input  logic [65:0]  p6_lane1_data,
  input  logic         p6_lane2_clk,
  input  logic         p6_lane2_rst_n,
  input  logic [65:0]  p6_lane2_data,
  input  logic         p6_lane3_clk,
  input  logic         p6_lane3_rst_n,
  input  logic [65:0]  p6_lane3_data,

  input  logic         p7_lane0_clk,
  input  logic         p7_lane0_rst_n,
  input  logic [65:0]  p7_lane0_data,
  input  logic         p7_lane1_clk,
  input  logic         p7_lane1_rst_n,
  input  logic [65:0]  p7_lane1_data,
  input  logic         p7_lane2_clk,
  input  logic         p7_lane2_rst_n,
  input  logic [65:0]  p7_lane2_data,
  input  logic         p7_lane3_clk,
  input  logic         p7_lane3_rst_n,
  input  logic [65:0]  p7_lane3_data,

  output logic [127:0] p0_tx_data,
  output logic         p0_tx_valid,
  output logic         p0_tx_frame,
  output logic [127:0] p1_tx_data,
  output logic         p1_tx_valid,
  output logic         p1_tx_frame,
  output logic [127:0] p2_tx_data,
  output logic         p2_tx_valid,
  output logic         p2_tx_frame,
  output logic [127:0] p3_tx_data,
  output logic         p3_tx_valid,
  output logic         p3_tx_frame,
  output logic [127:0] p4_tx_data,
  output logic         p4_tx_valid,
  output logic         p4_tx_frame,
  output logic [127:0] p5_tx_data,
  output logic         p5_tx_valid,
  output logic         p5_tx_frame,
  output logic [127:0] p6_tx_data,
  output logic         p6_tx_valid,
  output logic         p6_tx_frame,
  output logic [127:0] p7_tx_data,
  output logic         p7_tx_valid,
  output logic         p7_tx_frame,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // the partitions take the same values as their defaults, with no override
  localparam int TRIBUTARIES = csf_config_pkg::TRIBUTARIES;

  localparam int PIPE_DEPTH = 2;
  localparam int RESET_DEPTH = 2;
  localparam int STATUS_LATENCY = 2 * PIPE_DEPTH + 3;

  typedef struct packed {
    logic [6:0]  tributary;
    logic [2:0]  action;
    logic        jc_through;
    logic [3:0]  landing;
    logic [13:0] cm;
    logic [13:0] position;
    logic [7:0]  mfas;
    logic [6:0]  status_index;
  } param_t;

  typedef struct packed {
    logic        fail;
    logic [2:0]  stat;
    logic [13:0] cm_in;
    logic [13:0] cm_in_next;
    logic        next_seen;
    logic [13:0] cm_out;
    logic [13:0] position;
    logic [7:0]  mfas;
    logic [2:0]  action;
    logic        dropped;
    logic [3:0]  mf_count;
    logic        boundary_near;
  } status_t;

  // clock roots
  logic core_clock;
  logic ring_clock;

  csf_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  csf_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  logic p0_lane0_clock;
  logic p0_lane1_clock;
  logic p0_lane2_clock;
  logic p0_lane3_clock;
  logic p1_lane0_clock;
  logic p1_lane1_clock;
  logic p1_lane2_clock;
  logic p1_lane3_clock;
  logic p2_lane0_clock;
  logic p2_lane1_clock;
  logic p2_lane2_clock;
  logic p2_lane3_clock;
  logic p3_lane0_clock;
  logic p3_lane1_clock;
  logic p3_lane2_clock;
  logic p3_lane3_clock;
  logic p4_lane0_clock;
  logic p4_lane1_clock;
  logic p4_lane2_clock;
  logic p4_lane3_clock;
  logic p5_lane0_clock;
  logic p5_lane1_clock;
  logic p5_lane2_clock;
  logic p5_lane3_clock;
  logic p6_lane0_clock;
  logic p6_lane1_clock;
  logic p6_lane2_clock;
  logic p6_lane3_clock;
  logic p7_lane0_clock;
  logic p7_lane1_clock;
  logic p7_lane2_clock;
  logic p7_lane3_clock;

  csf_clock_mux u_p0_lane0_clock_mux (
    .clk       (p0_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_lane0_clock)
  );

  csf_clock_mux u_p0_lane1_clock_mux (
    .clk       (p0_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_lane1_clock)
  );

  csf_clock_mux u_p0_lane2_clock_mux (
    .clk       (p0_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_lane2_clock)
  );

  csf_clock_mux u_p0_lane3_clock_mux (
    .clk       (p0_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_lane3_clock)
  );

  csf_clock_mux u_p1_lane0_clock_mux (
    .clk       (p1_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_lane0_clock)
  );

  csf_clock_mux u_p1_lane1_clock_mux (
    .clk       (p1_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_lane1_clock)
  );

  csf_clock_mux u_p1_lane2_clock_mux (
    .clk       (p1_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_lane2_clock)
  );

  csf_clock_mux u_p1_lane3_clock_mux (
    .clk       (p1_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_lane3_clock)
  );

  csf_clock_mux u_p2_lane0_clock_mux (
    .clk       (p2_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_lane0_clock)
  );

  csf_clock_mux u_p2_lane1_clock_mux (
    .clk       (p2_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_lane1_clock)
  );

  csf_clock_mux u_p2_lane2_clock_mux (
    .clk       (p2_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_lane2_clock)
  );

  csf_clock_mux u_p2_lane3_clock_mux (
    .clk       (p2_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_lane3_clock)
  );

  csf_clock_mux u_p3_lane0_clock_mux (
    .clk       (p3_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_lane0_clock)
  );

  csf_clock_mux u_p3_lane1_clock_mux (
    .clk       (p3_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_lane1_clock)
  );

  csf_clock_mux u_p3_lane2_clock_mux (
    .clk       (p3_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_lane2_clock)
  );

  csf_clock_mux u_p3_lane3_clock_mux (
    .clk       (p3_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_lane3_clock)
  );

  csf_clock_mux u_p4_lane0_clock_mux (
    .clk       (p4_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_lane0_clock)
  );

  csf_clock_mux u_p4_lane1_clock_mux (
    .clk       (p4_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_lane1_clock)
  );

  csf_clock_mux u_p4_lane2_clock_mux (
    .clk       (p4_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_lane2_clock)
  );

  csf_clock_mux u_p4_lane3_clock_mux (
    .clk       (p4_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_lane3_clock)
  );

  csf_clock_mux u_p5_lane0_clock_mux (
    .clk       (p5_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_lane0_clock)
  );

  csf_clock_mux u_p5_lane1_clock_mux (
    .clk       (p5_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_lane1_clock)
  );

  csf_clock_mux u_p5_lane2_clock_mux (
    .clk       (p5_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_lane2_clock)
  );

  csf_clock_mux u_p5_lane3_clock_mux (
    .clk       (p5_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_lane3_clock)
  );

  csf_clock_mux u_p6_lane0_clock_mux (
    .clk       (p6_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_lane0_clock)
  );

  csf_clock_mux u_p6_lane1_clock_mux (
    .clk       (p6_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_lane1_clock)
  );

  csf_clock_mux u_p6_lane2_clock_mux (
    .clk       (p6_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_lane2_clock)
  );

  csf_clock_mux u_p6_lane3_clock_mux (
    .clk       (p6_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_lane3_clock)
  );

  csf_clock_mux u_p7_lane0_clock_mux (
    .clk       (p7_lane0_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_lane0_clock)
  );

  csf_clock_mux u_p7_lane1_clock_mux (
    .clk       (p7_lane1_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_lane1_clock)
  );

  csf_clock_mux u_p7_lane2_clock_mux (
    .clk       (p7_lane2_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_lane2_clock)
  );

  csf_clock_mux u_p7_lane3_clock_mux (
    .clk       (p7_lane3_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_lane3_clock)
  );

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  csf_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n)
  );

  csf_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_reset_n)
  );

  // reset pipelines of one depth, one per partition and one for the engine and
  // the top node (index 8); their registers shift in scan mode, so scan_mode
  // holds the resets inactive again at the end
  logic [8:0] core_reset_delayed;
  logic [8:0] ring_reset_delayed;
  logic [8:0] core_reset_n_local;
  logic [8:0] ring_reset_n_local;

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port0 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[0])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port0 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[0])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port1 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[1])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port1 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[1])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port2 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[2])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port2 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[2])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port3 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[3])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port3 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[3])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port4 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[4])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port4 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[4])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port5 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[5])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port5 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[5])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port6 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[6])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port6 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[6])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_port7 (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[7])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_port7 (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[7])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_core_reset_pipe_top (
    .clk (core_clock),
    .d   (core_reset_n),
    .q   (core_reset_delayed[8])
  );

  csf_pipe #(.WIDTH(1), .DEPTH(RESET_DEPTH)) u_ring_reset_pipe_top (
    .clk (ring_clock),
    .d   (ring_reset_n),
    .q   (ring_reset_delayed[8])
  );

  assign core_reset_n_local = core_reset_delayed | {9{scan_mode}};
  assign ring_reset_n_local = ring_reset_delayed | {9{scan_mode}};

  // engine
  logic         reg_request;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [63:0]  reg_wdata;
  logic         reg_done;
  logic         reg_error;
  logic [63:0]  reg_rdata;
  logic [7:0]   engine_param_valid;
  param_t       engine_param;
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
  ) u_engine (
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[8]),
    .scan_mode          (scan_mode),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .param_valid        (engine_param_valid),
    .param_tributary    (engine_param.tributary),
    .param_action       (engine_param.action),
    .param_jc_through   (engine_param.jc_through),
    .param_landing      (engine_param.landing),
    .param_cm           (engine_param.cm),
    .param_position     (engine_param.position),
    .param_mfas         (engine_param.mfas),
    .param_status_index (engine_param.status_index),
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

  // ring hops, 0 at the west edge and 9 at the east edge
  logic [15:0] ring_data [10];
  logic [9:0]  ring_frame;

  assign ring_data[0] = ring_in_data;
  assign ring_frame[0] = ring_in_frame;
  assign ring_out_data = ring_data[9];
  assign ring_out_frame = ring_frame[9];

  // top ring node, the engine's register port
  csf_ring_node u_ring_node (
    .ring_clk       (ring_clock),
    .ring_rst_n     (ring_reset_n_local[8]),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_data[5]),
    .ring_out_frame (ring_frame[5]),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n_local[8]),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

  // param pipeline, the last stage one per partition
  logic [7:0] shared_param_valid;
  param_t     shared_param;
  logic [7:0] port_param_valid;
  param_t     port_param [8];

  csf_pipe #(.WIDTH(8 + $bits(param_t)), .DEPTH(PIPE_DEPTH - 1)) u_param_pipe_shared (
    .clk (core_clock),
    .d   ({engine_param_valid, engine_param}),
    .q   ({shared_param_valid, shared_param})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port0 (
    .clk (core_clock),
    .d   ({shared_param_valid[0], shared_param}),
    .q   ({port_param_valid[0], port_param[0]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port1 (
    .clk (core_clock),
    .d   ({shared_param_valid[1], shared_param}),
    .q   ({port_param_valid[1], port_param[1]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port2 (
    .clk (core_clock),
    .d   ({shared_param_valid[2], shared_param}),
    .q   ({port_param_valid[2], port_param[2]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port3 (
    .clk (core_clock),
    .d   ({shared_param_valid[3], shared_param}),
    .q   ({port_param_valid[3], port_param[3]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port4 (
    .clk (core_clock),
    .d   ({shared_param_valid[4], shared_param}),
    .q   ({port_param_valid[4], port_param[4]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port5 (
    .clk (core_clock),
    .d   ({shared_param_valid[5], shared_param}),
    .q   ({port_param_valid[5], port_param[5]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port6 (
    .clk (core_clock),
    .d   ({shared_param_valid[6], shared_param}),
    .q   ({port_param_valid[6], port_param[6]})
  );

  csf_pipe #(.WIDTH(1 + $bits(param_t)), .DEPTH(1)) u_param_pipe_port7 (
    .clk (core_clock),
    .d   ({shared_param_valid[7], shared_param}),
    .q   ({port_param_valid[7], port_param[7]})
  );

  // status pipeline
  status_t port_status [8];
  status_t engine_status [8];

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port0 (
    .clk (core_clock),
    .d   (port_status[0]),
    .q   (engine_status[0])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port1 (
    .clk (core_clock),
    .d   (port_status[1]),
    .q   (engine_status[1])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port2 (
    .clk (core_clock),
    .d   (port_status[2]),
    .q   (engine_status[2])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port3 (
    .clk (core_clock),
    .d   (port_status[3]),
    .q   (engine_status[3])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port4 (
    .clk (core_clock),
    .d   (port_status[4]),
    .q   (engine_status[4])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port5 (
    .clk (core_clock),
    .d   (port_status[5]),
    .q   (engine_status[5])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port6 (
    .clk (core_clock),
    .d   (port_status[6]),
    .q   (engine_status[6])
  );

  csf_pipe #(.WIDTH($bits(status_t)), .DEPTH(PIPE_DEPTH)) u_status_pipe_port7 (
    .clk (core_clock),
    .d   (port_status[7]),
    .q   (engine_status[7])
  );

  for (genvar p = 0; p < 8; p++) begin : g_status
    assign status_fail[p] = engine_status[p].fail;
    assign status_stat[3*p +: 3] = engine_status[p].stat;
    assign status_cm_in[14*p +: 14] = engine_status[p].cm_in;
    assign status_cm_in_next[14*p +: 14] = engine_status[p].cm_in_next;
    assign status_next_seen[p] = engine_status[p].next_seen;
    assign status_cm_out[14*p +: 14] = engine_status[p].cm_out;
    assign status_position[14*p +: 14] = engine_status[p].position;
    assign status_mfas[8*p +: 8] = engine_status[p].mfas;
    assign status_action[3*p +: 3] = engine_status[p].action;
    assign status_dropped[p] = engine_status[p].dropped;
    assign status_mf_count[4*p +: 4] = engine_status[p].mf_count;
    assign status_near[p] = engine_status[p].boundary_near;
  end

  // partitions, ring order west, ports 0 to 3, top node, ports 4 to 7, east
  assign scan_out[33:32] = 2'b00;

  csf_port u_port0 (
    .lane0_clk          (p0_lane0_clock),
    .lane1_clk          (p0_lane1_clock),
    .lane2_clk          (p0_lane2_clock),
    .lane3_clk          (p0_lane3_clock),
    .lane0_rst_n        (p0_lane0_rst_n),
    .lane1_rst_n        (p0_lane1_rst_n),
    .lane2_rst_n        (p0_lane2_rst_n),
    .lane3_rst_n        (p0_lane3_rst_n),
    .lane0_data         (p0_lane0_data),
    .lane1_data         (p0_lane1_data),
    .lane2_data         (p0_lane2_data),
    .lane3_data         (p0_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[0]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[0]),
    .ring_in_data       (ring_data[0]),
    .ring_in_frame      (ring_frame[0]),
    .ring_out_data      (ring_data[1]),
    .ring_out_frame     (ring_frame[1]),
    .tx_data            (p0_tx_data),
    .tx_valid           (p0_tx_valid),
    .tx_frame           (p0_tx_frame),
    .param_valid        (port_param_valid[0]),
    .param_tributary    (port_param[0].tributary),
    .param_action       (port_param[0].action),
    .param_jc_through   (port_param[0].jc_through),
    .param_landing      (port_param[0].landing),
    .param_cm           (port_param[0].cm),
    .param_position     (port_param[0].position),
    .param_mfas         (port_param[0].mfas),
    .param_status_index (port_param[0].status_index),
    .status_fail        (port_status[0].fail),
    .status_stat        (port_status[0].stat),
    .status_cm_in       (port_status[0].cm_in),
    .status_cm_in_next  (port_status[0].cm_in_next),
    .status_next_seen   (port_status[0].next_seen),
    .status_cm_out      (port_status[0].cm_out),
    .status_position    (port_status[0].position),
    .status_mfas        (port_status[0].mfas),
    .status_action      (port_status[0].action),
    .status_dropped     (port_status[0].dropped),
    .status_mf_count    (port_status[0].mf_count),
    .status_near        (port_status[0].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  csf_port u_port1 (
    .lane0_clk          (p1_lane0_clock),
    .lane1_clk          (p1_lane1_clock),
    .lane2_clk          (p1_lane2_clock),
    .lane3_clk          (p1_lane3_clock),
    .lane0_rst_n        (p1_lane0_rst_n),
    .lane1_rst_n        (p1_lane1_rst_n),
    .lane2_rst_n        (p1_lane2_rst_n),
    .lane3_rst_n        (p1_lane3_rst_n),
    .lane0_data         (p1_lane0_data),
    .lane1_data         (p1_lane1_data),
    .lane2_data         (p1_lane2_data),
    .lane3_data         (p1_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[1]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[1]),
    .ring_in_data       (ring_data[1]),
    .ring_in_frame      (ring_frame[1]),
    .ring_out_data      (ring_data[2]),
    .ring_out_frame     (ring_frame[2]),
    .tx_data            (p1_tx_data),
    .tx_valid           (p1_tx_valid),
    .tx_frame           (p1_tx_frame),
    .param_valid        (port_param_valid[1]),
    .param_tributary    (port_param[1].tributary),
    .param_action       (port_param[1].action),
    .param_jc_through   (port_param[1].jc_through),
    .param_landing      (port_param[1].landing),
    .param_cm           (port_param[1].cm),
    .param_position     (port_param[1].position),
    .param_mfas         (port_param[1].mfas),
    .param_status_index (port_param[1].status_index),
    .status_fail        (port_status[1].fail),
    .status_stat        (port_status[1].stat),
    .status_cm_in       (port_status[1].cm_in),
    .status_cm_in_next  (port_status[1].cm_in_next),
    .status_next_seen   (port_status[1].next_seen),
    .status_cm_out      (port_status[1].cm_out),
    .status_position    (port_status[1].position),
    .status_mfas        (port_status[1].mfas),
    .status_action      (port_status[1].action),
    .status_dropped     (port_status[1].dropped),
    .status_mf_count    (port_status[1].mf_count),
    .status_near        (port_status[1].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  csf_port u_port2 (
    .lane0_clk          (p2_lane0_clock),
    .lane1_clk          (p2_lane1_clock),
    .lane2_clk          (p2_lane2_clock),
    .lane3_clk          (p2_lane3_clock),
    .lane0_rst_n        (p2_lane0_rst_n),
    .lane1_rst_n        (p2_lane1_rst_n),
    .lane2_rst_n        (p2_lane2_rst_n),
    .lane3_rst_n        (p2_lane3_rst_n),
    .lane0_data         (p2_lane0_data),
    .lane1_data         (p2_lane1_data),
    .lane2_data         (p2_lane2_data),
    .lane3_data         (p2_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[2]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[2]),
    .ring_in_data       (ring_data[2]),
    .ring_in_frame      (ring_frame[2]),
    .ring_out_data      (ring_data[3]),
    .ring_out_frame     (ring_frame[3]),
    .tx_data            (p2_tx_data),
    .tx_valid           (p2_tx_valid),
    .tx_frame           (p2_tx_frame),
    .param_valid        (port_param_valid[2]),
    .param_tributary    (port_param[2].tributary),
    .param_action       (port_param[2].action),
    .param_jc_through   (port_param[2].jc_through),
    .param_landing      (port_param[2].landing),
    .param_cm           (port_param[2].cm),
    .param_position     (port_param[2].position),
    .param_mfas         (port_param[2].mfas),
    .param_status_index (port_param[2].status_index),
    .status_fail        (port_status[2].fail),
    .status_stat        (port_status[2].stat),
    .status_cm_in       (port_status[2].cm_in),
    .status_cm_in_next  (port_status[2].cm_in_next),
    .status_next_seen   (port_status[2].next_seen),
    .status_cm_out      (port_status[2].cm_out),
    .status_position    (port_status[2].position),
    .status_mfas        (port_status[2].mfas),
    .status_action      (port_status[2].action),
    .status_dropped     (port_status[2].dropped),
    .status_mf_count    (port_status[2].mf_count),
    .status_near        (port_status[2].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  csf_port u_port3 (
    .lane0_clk          (p3_lane0_clock),
    .lane1_clk          (p3_lane1_clock),
    .lane2_clk          (p3_lane2_clock),
    .lane3_clk          (p3_lane3_clock),
    .lane0_rst_n        (p3_lane0_rst_n),
    .lane1_rst_n        (p3_lane1_rst_n),
    .lane2_rst_n        (p3_lane2_rst_n),
    .lane3_rst_n        (p3_lane3_rst_n),
    .lane0_data         (p3_lane0_data),
    .lane1_data         (p3_lane1_data),
    .lane2_data         (p3_lane2_data),
    .lane3_data         (p3_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[3]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[3]),
    .ring_in_data       (ring_data[3]),
    .ring_in_frame      (ring_frame[3]),
    .ring_out_data      (ring_data[4]),
    .ring_out_frame     (ring_frame[4]),
    .tx_data            (p3_tx_data),
    .tx_valid           (p3_tx_valid),
    .tx_frame           (p3_tx_frame),
    .param_valid        (port_param_valid[3]),
    .param_tributary    (port_param[3].tributary),
    .param_action       (port_param[3].action),
    .param_jc_through   (port_param[3].jc_through),
    .param_landing      (port_param[3].landing),
    .param_cm           (port_param[3].cm),
    .param_position     (port_param[3].position),
    .param_mfas         (port_param[3].mfas),
    .param_status_index (port_param[3].status_index),
    .status_fail        (port_status[3].fail),
    .status_stat        (port_status[3].stat),
    .status_cm_in       (port_status[3].cm_in),
    .status_cm_in_next  (port_status[3].cm_in_next),
    .status_next_seen   (port_status[3].next_seen),
    .status_cm_out      (port_status[3].cm_out),
    .status_position    (port_status[3].position),
    .status_mfas        (port_status[3].mfas),
    .status_action      (port_status[3].action),
    .status_dropped     (port_status[3].dropped),
    .status_mf_count    (port_status[3].mf_count),
    .status_near        (port_status[3].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  csf_port u_port4 (
    .lane0_clk          (p4_lane0_clock),
    .lane1_clk          (p4_lane1_clock),
    .lane2_clk          (p4_lane2_clock),
    .lane3_clk          (p4_lane3_clock),
    .lane0_rst_n        (p4_lane0_rst_n),
    .lane1_rst_n        (p4_lane1_rst_n),
    .lane2_rst_n        (p4_lane2_rst_n),
    .lane3_rst_n        (p4_lane3_rst_n),
    .lane0_data         (p4_lane0_data),
    .lane1_data         (p4_lane1_data),
    .lane2_data         (p4_lane2_data),
    .lane3_data         (p4_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[4]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[4]),
    .ring_in_data       (ring_data[5]),
    .ring_in_frame      (ring_frame[5]),
    .ring_out_data      (ring_data[6]),
    .ring_out_frame     (ring_frame[6]),
    .tx_data            (p4_tx_data),
    .tx_valid           (p4_tx_valid),
    .tx_frame           (p4_tx_frame),
    .param_valid        (port_param_valid[4]),
    .param_tributary    (port_param[4].tributary),
    .param_action       (port_param[4].action),
    .param_jc_through   (port_param[4].jc_through),
    .param_landing      (port_param[4].landing),
    .param_cm           (port_param[4].cm),
    .param_position     (port_param[4].position),
    .param_mfas         (port_param[4].mfas),
    .param_status_index (port_param[4].status_index),
    .status_fail        (port_status[4].fail),
    .status_stat        (port_status[4].stat),
    .status_cm_in       (port_status[4].cm_in),
    .status_cm_in_next  (port_status[4].cm_in_next),
    .status_next_seen   (port_status[4].next_seen),
    .status_cm_out      (port_status[4].cm_out),
    .status_position    (port_status[4].position),
    .status_mfas        (port_status[4].mfas),
    .status_action      (port_status[4].action),
    .status_dropped     (port_status[4].dropped),
    .status_mf_count    (port_status[4].mf_count),
    .status_near        (port_status[4].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  csf_port u_port5 (
    .lane0_clk          (p5_lane0_clock),
    .lane1_clk          (p5_lane1_clock),
    .lane2_clk          (p5_lane2_clock),
    .lane3_clk          (p5_lane3_clock),
    .lane0_rst_n        (p5_lane0_rst_n),
    .lane1_rst_n        (p5_lane1_rst_n),
    .lane2_rst_n        (p5_lane2_rst_n),
    .lane3_rst_n        (p5_lane3_rst_n),
    .lane0_data         (p5_lane0_data),
    .lane1_data         (p5_lane1_data),
    .lane2_data         (p5_lane2_data),
    .lane3_data         (p5_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[5]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[5]),
    .ring_in_data       (ring_data[6]),
    .ring_in_frame      (ring_frame[6]),
    .ring_out_data      (ring_data[7]),
    .ring_out_frame     (ring_frame[7]),
    .tx_data            (p5_tx_data),
    .tx_valid           (p5_tx_valid),
    .tx_frame           (p5_tx_frame),
    .param_valid        (port_param_valid[5]),
    .param_tributary    (port_param[5].tributary),
    .param_action       (port_param[5].action),
    .param_jc_through   (port_param[5].jc_through),
    .param_landing      (port_param[5].landing),
    .param_cm           (port_param[5].cm),
    .param_position     (port_param[5].position),
    .param_mfas         (port_param[5].mfas),
    .param_status_index (port_param[5].status_index),
    .status_fail        (port_status[5].fail),
    .status_stat        (port_status[5].stat),
    .status_cm_in       (port_status[5].cm_in),
    .status_cm_in_next  (port_status[5].cm_in_next),
    .status_next_seen   (port_status[5].next_seen),
    .status_cm_out      (port_status[5].cm_out),
    .status_position    (port_status[5].position),
    .status_mfas        (port_status[5].mfas),
    .status_action      (port_status[5].action),
    .status_dropped     (port_status[5].dropped),
    .status_mf_count    (port_status[5].mf_count),
    .status_near        (port_status[5].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  csf_port u_port6 (
    .lane0_clk          (p6_lane0_clock),
    .lane1_clk          (p6_lane1_clock),
    .lane2_clk          (p6_lane2_clock),
    .lane3_clk          (p6_lane3_clock),
    .lane0_rst_n        (p6_lane0_rst_n),
    .lane1_rst_n        (p6_lane1_rst_n),
    .lane2_rst_n        (p6_lane2_rst_n),
    .lane3_rst_n        (p6_lane3_rst_n),
    .lane0_data         (p6_lane0_data),
    .lane1_data         (p6_lane1_data),
    .lane2_data         (p6_lane2_data),
    .lane3_data         (p6_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[6]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[6]),
    .ring_in_data       (ring_data[7]),
    .ring_in_frame      (ring_frame[7]),
    .ring_out_data      (ring_data[8]),
    .ring_out_frame     (ring_frame[8]),
    .tx_data            (p6_tx_data),
    .tx_valid           (p6_tx_valid),
    .tx_frame           (p6_tx_frame),
    .param_valid        (port_param_valid[6]),
    .param_tributary    (port_param[6].tributary),
    .param_action       (port_param[6].action),
    .param_jc_through   (port_param[6].jc_through),
    .param_landing      (port_param[6].landing),
    .param_cm           (port_param[6].cm),
    .param_position     (port_param[6].position),
    .param_mfas         (port_param[6].mfas),
    .param_status_index (port_param[6].status_index),
    .status_fail        (port_status[6].fail),
    .status_stat        (port_status[6].stat),
    .status_cm_in       (port_status[6].cm_in),
    .status_cm_in_next  (port_status[6].cm_in_next),
    .status_next_seen   (port_status[6].next_seen),
    .status_cm_out      (port_status[6].cm_out),
    .status_position    (port_status[6].position),
    .status_mfas        (port_status[6].mfas),
    .status_action      (port_status[6].action),
    .status_dropped     (port_status[6].dropped),
    .status_mf_count    (port_status[6].mf_count),
    .status_near        (port_status[6].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  csf_port u_port7 (
    .lane0_clk          (p7_lane0_clock),
    .lane1_clk          (p7_lane1_clock),
    .lane2_clk          (p7_lane2_clock),
    .lane3_clk          (p7_lane3_clock),
    .lane0_rst_n        (p7_lane0_rst_n),
    .lane1_rst_n        (p7_lane1_rst_n),
    .lane2_rst_n        (p7_lane2_rst_n),
    .lane3_rst_n        (p7_lane3_rst_n),
    .lane0_data         (p7_lane0_data),
    .lane1_data         (p7_lane1_data),
    .lane2_data         (p7_lane2_data),
    .lane3_data         (p7_lane3_data),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n_local[7]),
    .ring_clk           (ring_clock),
    .ring_rst_n         (ring_reset_n_local[7]),
    .ring_in_data       (ring_data[8]),
    .ring_in_frame      (ring_frame[8]),
    .ring_out_data      (ring_data[9]),
    .ring_out_frame     (ring_frame[9]),
    .tx_data            (p7_tx_data),
    .tx_valid           (p7_tx_valid),
    .tx_frame           (p7_tx_frame),
    .param_valid        (port_param_valid[7]),
    .param_tributary    (port_param[7].tributary),
    .param_action       (port_param[7].action),
    .param_jc_through   (port_param[7].jc_through),
    .param_landing      (port_param[7].landing),
    .param_cm           (port_param[7].cm),
    .param_position     (port_param[7].position),
    .param_mfas         (port_param[7].mfas),
    .param_status_index (port_param[7].status_index),
    .status_fail        (port_status[7].fail),
    .status_stat        (port_status[7].stat),
    .status_cm_in       (port_status[7].cm_in),
    .status_cm_in_next  (port_status[7].cm_in_next),
    .status_next_seen   (port_status[7].next_seen),
    .status_cm_out      (port_status[7].cm_out),
    .status_position    (port_status[7].position),
    .status_mfas        (port_status[7].mfas),
    .status_action      (port_status[7].action),
    .status_dropped     (port_status[7].dropped),
    .status_mf_count    (port_status[7].mf_count),
    .status_near        (port_status[7].boundary_near),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

endmodule
