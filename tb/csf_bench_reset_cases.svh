  // The ring and core resets alone in traffic, each followed by accesses at
  // its end: a read of u_port0 started in each of the first four ring cycles
  // after ring_rst_n rises, and a register write in the first ring cycle
  // after a core reset.
  localparam int RING_RESET_DELAY = 4;

  task automatic run_reset_ends();
    int result;
    bit [63:0] value;
    build_traffic(MULTIFRAME - 4, 1);
    ring_period = config_ring_period;
    power_up();
    for (int p = 0; p < PORTS; p++) map_tributary(p, main_index[p]);
    map_tributary(0, 2);
    wait_normal(0, PORTS - 1, 1, 6);
    strict(0, PORTS - 1, 1);

    // Ring resets with the output checked throughout. The top synchronizes
    // ring_rst_n and pipes it to the nodes, so a header sent in the first
    // RING_RESET_DELAY - 1 cycles meets u_port0 still in reset and is lost.
    ring_period = RING_PERIOD;
    ring_timeout_cycles = 40;
    @(posedge ring_clk);
    for (int cycle = 1; cycle <= RING_RESET_DELAY; cycle++) begin
      ring_rst_n = 0;
      repeat (4) @(posedge ring_clk);
      #(RING_PERIOD - 0.2);
      ring_rst_n = 1;
      if (cycle > 1) begin
        repeat (cycle - 1) @(posedge ring_clk);
        #1.0;
      end
      ring_access(0, 0, 16'd79, '0, result, value);
      $display("read sent in ring cycle %0d after ring reset: %s", cycle, result_name(result));
      if (cycle < RING_RESET_DELAY && result != RING_TIMEOUT)
        bench_fail($sformatf("read sent in ring cycle %0d after ring reset answered %s, before the nodes left reset", cycle, result_name(result)));
      if (cycle == RING_RESET_DELAY && (result != RING_DONE || value != 64'h97))
        bench_fail($sformatf("read sent in ring cycle %0d after ring reset: %s, %h", cycle, result_name(result), value));
      answer_words.delete();
      capture_count = 0;
      repeat (40) @(posedge ring_clk);
    end
    ring_timeout_cycles = RING_TIMEOUT_CYCLES;
    ring_read(0, 16'd76, value);
    if (value != 64'h82) bench_fail($sformatf("slot 76 not kept through ring resets (%h)", value));

    // Core reset of eight cycles, ending just ahead of a ring edge: a slot
    // write in the first ring cycle is done, and the rest of the map is
    // cleared. A reset shorter than the top's reset pipeline would end at the
    // pin before the partitions' outputs stop, which the bench's checker
    // does not follow.
    @(posedge ring_clk);
    #(RING_PERIOD - 0.2 - 8.5 * core_period);
    core_rst_n = 0;
    #(8.5 * core_period);
    core_rst_n = 1;
    ring_access(0, 1, 16'd79, 64'h97, result, value);
    $display("slot write in the first ring cycle after core reset: %s", result_name(result));
    if (result != RING_DONE) bench_fail($sformatf("slot write in the first ring cycle after core reset: %s", result_name(result)));
    checkers[0].map_tributary(sources[0].owner_of[main_index[0]]);
    ring_read(0, 16'd79, value);
    if (value != 64'h97) bench_fail($sformatf("slot 79 reads %h after its write", value));
    ring_read(0, 16'd76, value);
    if (value != 0) bench_fail($sformatf("slot 76 reads %h after core reset", value));

    ring_period = config_ring_period;
    @(posedge ring_clk);
  endtask
