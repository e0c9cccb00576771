`timescale 1ns/1fs

module fourstate_tb;

  localparam int PORTS = 8;
  localparam int LANES = 4;
  localparam real CORE_PERIOD = 0.9771;
  localparam real LANE_PERIOD = 2.3464;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_TIME = 300.0;
  localparam int CHECK_CYCLES = 5000;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic lane_rst_n;
  wire lane_clk [PORTS][LANES];
  wire [65:0] lane_data [PORTS][LANES];
  wire [127:0] tx_data [PORTS];
  wire tx_valid [PORTS];
  wire tx_frame [PORTS];
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [33:0] scan_out;

  naknek_csf dut (
    .p0_lane0_clk   (lane_clk[0][0]),
    .p0_lane0_rst_n (lane_rst_n),
    .p0_lane0_data  (lane_data[0][0]),
    .p0_lane1_clk   (lane_clk[0][1]),
    .p0_lane1_rst_n (lane_rst_n),
    .p0_lane1_data  (lane_data[0][1]),
    .p0_lane2_clk   (lane_clk[0][2]),
    .p0_lane2_rst_n (lane_rst_n),
    .p0_lane2_data  (lane_data[0][2]),
    .p0_lane3_clk   (lane_clk[0][3]),
    .p0_lane3_rst_n (lane_rst_n),
    .p0_lane3_data  (lane_data[0][3]),
    .p1_lane0_clk   (lane_clk[1][0]),
    .p1_lane0_rst_n (lane_rst_n),
    .p1_lane0_data  (lane_data[1][0]),
    .p1_lane1_clk   (lane_clk[1][1]),
    .p1_lane1_rst_n (lane_rst_n),
    .p1_lane1_data  (lane_data[1][1]),
    .p1_lane2_clk   (lane_clk[1][2]),
    .p1_lane2_rst_n (lane_rst_n),
    .p1_lane2_data  (lane_data[1][2]),
    .p1_lane3_clk   (lane_clk[1][3]),
    .p1_lane3_rst_n (lane_rst_n),
    .p1_lane3_data  (lane_data[1][3]),
    .p2_lane0_clk   (lane_clk[2][0]),
    .p2_lane0_rst_n (lane_rst_n),
    .p2_lane0_data  (lane_data[2][0]),
    .p2_lane1_clk   (lane_clk[2][1]),
    .p2_lane1_rst_n (lane_rst_n),
    .p2_lane1_data  (lane_data[2][1]),
    .p2_lane2_clk   (lane_clk[2][2]),
    .p2_lane2_rst_n (lane_rst_n),
    .p2_lane2_data  (lane_data[2][2]),
    .p2_lane3_clk   (lane_clk[2][3]),
    .p2_lane3_rst_n (lane_rst_n),
    .p2_lane3_data  (lane_data[2][3]),
    .p3_lane0_clk   (lane_clk[3][0]),
    .p3_lane0_rst_n (lane_rst_n),
    .p3_lane0_data  (lane_data[3][0]),
    .p3_lane1_clk   (lane_clk[3][1]),
    .p3_lane1_rst_n (lane_rst_n),
    .p3_lane1_data  (lane_data[3][1]),
    .p3_lane2_clk   (lane_clk[3][2]),
    .p3_lane2_rst_n (lane_rst_n),
    .p3_lane2_data  (lane_data[3][2]),
    .p3_lane3_clk   (lane_clk[3][3]),
    .p3_lane3_rst_n (lane_rst_n),
    .p3_lane3_data  (lane_data[3][3]),
    .p4_lane0_clk   (lane_clk[4][0]),
    .p4_lane0_rst_n (lane_rst_n),
    .p4_lane0_data  (lane_data[4][0]),
    .p4_lane1_clk   (lane_clk[4][1]),
    .p4_lane1_rst_n (lane_rst_n),
    .p4_lane1_data  (lane_data[4][1]),
    .p4_lane2_clk   (lane_clk[4][2]),
    .p4_lane2_rst_n (lane_rst_n),
    .p4_lane2_data  (lane_data[4][2]),
    .p4_lane3_clk   (lane_clk[4][3]),
    .p4_lane3_rst_n (lane_rst_n),
    .p4_lane3_data  (lane_data[4][3]),
    .p5_lane0_clk   (lane_clk[5][0]),
    .p5_lane0_rst_n (lane_rst_n),
    .p5_lane0_data  (lane_data[5][0]),
    .p5_lane1_clk   (lane_clk[5][1]),
    .p5_lane1_rst_n (lane_rst_n),
    .p5_lane1_data  (lane_data[5][1]),
    .p5_lane2_clk   (lane_clk[5][2]),
    .p5_lane2_rst_n (lane_rst_n),
    .p5_lane2_data  (lane_data[5][2]),
    .p5_lane3_clk   (lane_clk[5][3]),
    .p5_lane3_rst_n (lane_rst_n),
    .p5_lane3_data  (lane_data[5][3]),
    .p6_lane0_clk   (lane_clk[6][0]),
    .p6_lane0_rst_n (lane_rst_n),
    .p6_lane0_data  (lane_data[6][0]),
    .p6_lane1_clk   (lane_clk[6][1]),
    .p6_lane1_rst_n (lane_rst_n),
    .p6_lane1_data  (lane_data[6][1]),
    .p6_lane2_clk   (lane_clk[6][2]),
    .p6_lane2_rst_n (lane_rst_n),
    .p6_lane2_data  (lane_data[6][2]),
    .p6_lane3_clk   (lane_clk[6][3]),
    .p6_lane3_rst_n (lane_rst_n),
    .p6_lane3_data  (lane_data[6][3]),
    .p7_lane0_clk   (lane_clk[7][0]),
    .p7_lane0_rst_n (lane_rst_n),
    .p7_lane0_data  (lane_data[7][0]),
    .p7_lane1_clk   (lane_clk[7][1]),
    .p7_lane1_rst_n (lane_rst_n),
    .p7_lane1_data  (lane_data[7][1]),
    .p7_lane2_clk   (lane_clk[7][2]),
    .p7_lane2_rst_n (lane_rst_n),
    .p7_lane2_data  (lane_data[7][2]),
    .p7_lane3_clk   (lane_clk[7][3]),
    .p7_lane3_rst_n (lane_rst_n),
    .p7_lane3_data  (lane_data[7][3]),
    .p0_tx_data       (tx_data[0]),
    .p0_tx_valid      (tx_valid[0]),
    .p0_tx_frame      (tx_frame[0]),
    .p1_tx_data       (tx_data[1]),
    .p1_tx_valid      (tx_valid[1]),
    .p1_tx_frame      (tx_frame[1]),
    .p2_tx_data       (tx_data[2]),
    .p2_tx_valid      (tx_valid[2]),
    .p2_tx_frame      (tx_frame[2]),
    .p3_tx_data       (tx_data[3]),
    .p3_tx_valid      (tx_valid[3]),
    .p3_tx_frame      (tx_frame[3]),
    .p4_tx_data       (tx_data[4]),
    .p4_tx_valid      (tx_valid[4]),
    .p4_tx_frame      (tx_frame[4]),
    .p5_tx_data       (tx_data[5]),
    .p5_tx_valid      (tx_valid[5]),
    .p5_tx_frame      (tx_frame[5]),
    .p6_tx_data       (tx_data[6]),
    .p6_tx_valid      (tx_valid[6]),
    .p6_tx_frame      (tx_frame[6]),
    .p7_tx_data       (tx_data[7]),
    .p7_tx_valid      (tx_valid[7]),
    .p7_tx_frame      (tx_frame[7]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (16'h0000),
    .ring_in_frame    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .scan_clk         (1'b0),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (34'd0),
    .scan_out         (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Every lane runs at its own offset within +/-100 ppm and its own phase,
  // and sends scrambled idle blocks only.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int INDEX = LANES * port + lane;
      localparam real PERIOD = LANE_PERIOD * (1.0 + 25.0e-6 * (INDEX % 9 - 4));

      logic clock;
      logic [65:0] block;
      logic [65:0] next_block;
      logic [57:0] history;

      initial begin
        clock = 1'b0;
        #(0.071 * INDEX);
        forever #(PERIOD / 2) clock = ~clock;
      end

      initial begin
        block = scrambled_idle({2'b10, {14{4'h5}}} ^ 58'(INDEX));
        history = block[63:6];
      end

      assign next_block = scrambled_idle(history);

      always @(posedge clock) begin
        block <= next_block;
        history <= next_block[63:6];
      end

      assign lane_clk[port][lane] = clock;
      assign lane_data[port][lane] = block;
    end
  end

  // x^58 + x^39 + 1 over the line bits, bit 0 first; the header is not scrambled
  function automatic logic [65:0] scrambled_idle(logic [57:0] last);
    logic [121:0] line;
    logic [63:0] idle;
    idle = 64'h0000_0000_0000_001e;
    line[57:0] = last;
    for (int index = 0; index < 64; index++) begin
      line[index + 58] = idle[index] ^ line[index + 19] ^ line[index];
    end
    return {2'b10, line[121:58]};
  endfunction

  // resets: all domains together, clocks running
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #RESET_TIME;
    ring_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
  end

  // checks after reset, sampled on the falling core edge
  int unknown_valid [PORTS];
  int unknown_frame [PORTS];
  int unknown_data [PORTS];
  int words [PORTS];
  int unknown_ring_data;
  int unknown_ring_frame;

  task automatic report(string name, int count, int samples, inout int failed);
    if (count > 0 || samples == 0) begin
      $display("fourstate: %s unknown in %0d of %0d samples", name, count, samples);
      failed++;
    end
  endtask

  initial begin
    int failed;
    int checks;
    @(posedge core_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(tx_valid[port])) begin
          if (unknown_valid[port] == 0) begin
            $display("fourstate: p%0d_tx_valid unknown at core cycle %0d after reset", port, cycle);
          end
          unknown_valid[port]++;
        end
        if ($isunknown(tx_frame[port])) begin
          if (unknown_frame[port] == 0) begin
            $display("fourstate: p%0d_tx_frame unknown at core cycle %0d after reset", port, cycle);
          end
          unknown_frame[port]++;
        end
        if (tx_valid[port] === 1'b1) begin
          words[port]++;
          if ($isunknown(tx_data[port])) begin
            if (unknown_data[port] == 0) begin
              $display("fourstate: p%0d_tx_data %h in a valid word at core cycle %0d after reset", port, tx_data[port], cycle);
            end
            unknown_data[port]++;
          end
        end
      end
      if ($isunknown(ring_out_data)) begin
        if (unknown_ring_data == 0) begin
          $display("fourstate: ring_out_data %h at core cycle %0d after reset", ring_out_data, cycle);
        end
        unknown_ring_data++;
      end
      if ($isunknown(ring_out_frame)) begin
        if (unknown_ring_frame == 0) begin
          $display("fourstate: ring_out_frame unknown at core cycle %0d after reset", cycle);
        end
        unknown_ring_frame++;
      end
    end

    // summary: a tx_data check without a valid word did not run, so it fails
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      report($sformatf("p%0d_tx_valid", port), unknown_valid[port], CHECK_CYCLES, failed);
      report($sformatf("p%0d_tx_frame", port), unknown_frame[port], CHECK_CYCLES, failed);
      report($sformatf("p%0d_tx_data", port), unknown_data[port], words[port], failed);
      $display("fourstate: port %0d: %0d valid words in %0d cycles", port, words[port], CHECK_CYCLES);
    end
    report("ring_out_data", unknown_ring_data, CHECK_CYCLES, failed);
    report("ring_out_frame", unknown_ring_frame, CHECK_CYCLES, failed);
    checks = 3 * PORTS + 2;
    $display("fourstate: %0d passed, %0d failed", checks - failed, failed);
    if (failed > 0) begin
      $error("fourstate: %0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
