`timescale 1ns / 1ps

module ring_tb;

  localparam real CORE_HALF = 0.48855;
  localparam real RING_HALF = 5.0;
  localparam int  TIMEOUT_RING_CYCLES = 500;
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_DONE = 2'b10;
  localparam logic [1:0] KIND_ERROR = 2'b11;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = 16'd0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_frame;
  logic [639:0] slot_map;
  logic [12:0]  alarm_events = 13'd0;
  logic [9:0]   state_live = 10'd0;
  logic [6:0]   trib_index;
  logic [20:0]  trib_data;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  csf_port_regs #(.TRIBUTARIES(80)) dut (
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

  // tributary read port of the tracker, three cycles behind the index
  function automatic logic [20:0] trib_contents(input logic [6:0] index);
    return {index, ~index, index ^ 7'h55};
  endfunction

  logic [20:0] trib_stage1;
  logic [20:0] trib_stage2;

  always @(posedge core_clk) begin
    trib_stage1 <= trib_contents(trib_index);
    trib_stage2 <= trib_stage1;
    trib_data <= trib_stage2;
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  // ring master
  typedef struct {
    bit          answered;
    logic [3:0]  hop;
    logic [1:0]  kind;
    logic [9:0]  tag;
    logic [15:0] address;
    logic [63:0] data;
  } answer_t;

  logic [9:0] next_tag = 10'd1;

  // call at a falling edge of ring_clk
  task automatic ring_send(input logic [3:0] hop, input logic [1:0] kind, input logic [9:0] tag,
                           input logic [15:0] address, input logic [63:0] data);
    logic [15:0] words [6];
    words[0] = {hop, kind, tag};
    words[1] = address;
    words[2] = data[63:48];
    words[3] = data[47:32];
    words[4] = data[31:16];
    words[5] = data[15:0];
    for (int i = 0; i < 6; i++) begin
      ring_in_frame = (i == 0);
      ring_in_data = words[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = 16'd0;
  endtask

  task automatic ring_receive(output answer_t answer);
    int waited;
    logic [15:0] words [6];
    answer.answered = 1'b0;
    waited = 0;
    while (!ring_out_frame && waited < TIMEOUT_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_frame) begin
      for (int i = 0; i < 6; i++) begin
        words[i] = ring_out_data;
        @(negedge ring_clk);
      end
      answer.answered = 1'b1;
      answer.hop = words[0][15:12];
      answer.kind = words[0][11:10];
      answer.tag = words[0][9:0];
      answer.address = words[1];
      answer.data = {words[2], words[3], words[4], words[5]};
    end
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] address, input logic [63:0] data,
                             output answer_t answer, input bit echo_check = 1'b1);
    logic [9:0] tag;
    tag = next_tag;
    next_tag = next_tag + 10'd1;
    ring_send(4'd0, kind, tag, address, data);
    ring_receive(answer);
    if (answer.answered && echo_check) begin
      check(answer.tag == tag && answer.hop == 4'd0 && answer.address == address,
            $sformatf("answer for %h carries hop %0d tag %0d address %h", address, answer.hop, answer.tag, answer.address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [63:0] expected, input string name);
    answer_t answer;
    @(negedge ring_clk);
    ring_access(KIND_READ, address, 64'd0, answer);
    check(answer.answered && answer.kind == KIND_DONE && answer.data == expected,
          $sformatf("%s: read %h answered %0d kind %b data %h, expected %h", name, address,
                    answer.answered, answer.kind, answer.data, expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [63:0] data, input logic [1:0] kind,
                              input string name);
    answer_t answer;
    @(negedge ring_clk);
    ring_access(KIND_WRITE, address, data, answer);
    check(answer.answered && answer.kind == kind && answer.data == data,
          $sformatf("%s: write %h answered %0d kind %b data %h", name, address, answer.answered, answer.kind, answer.data));
  endtask

  task automatic expect_read_error(input logic [15:0] address, input string name);
    answer_t answer;
    @(negedge ring_clk);
    ring_access(KIND_READ, address, 64'd0, answer);
    check(answer.answered && answer.kind == KIND_ERROR,
          $sformatf("%s: read %h answered %0d kind %b", name, address, answer.answered, answer.kind));
  endtask

  function automatic logic [7:0] slot_value(input int slot);
    return slot_map[8*slot +: 8];
  endfunction

  // core side back at rest: no handshake, no access
  task automatic check_core_idle(input string name);
    repeat (40) @(negedge ring_clk);
    check(!dut.u_ring_node.core_busy && !dut.u_ring_node.core_acknowledge && !dut.u_ring_node.ring_request,
          $sformatf("%s: handshake left open", name));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // write watch for the reset cases
  int   watch_slot = 0;
  logic [7:0] watch_value = 8'd0;
  bit   watch_enable = 1'b0;
  bit   written_seen;
  realtime written_time;
  realtime reset_time;

  always @(posedge core_clk) begin
    if (watch_enable && !written_seen && slot_value(watch_slot) == watch_value) begin
      written_seen = 1'b1;
      written_time = $realtime;
    end
  end

  // a write with a core reset starting offset core cycles after its first
  // ring word; a done answer needs the write, and an error answer must leave
  // no write behind
  task automatic write_with_reset(input int slot, input logic [7:0] value, input int offset, input int cycles,
                                  input bit reset_first, output answer_t answer);
    watch_slot = slot;
    watch_value = value;
    written_seen = 1'b0;
    watch_enable = 1'b1;
    @(negedge ring_clk);
    fork
      begin
        ring_access(KIND_WRITE, 16'(slot), {56'd0, value}, answer);
      end
      begin
        if (reset_first) begin
          reset_time = $realtime;
          repeat (offset) @(negedge core_clk);
          core_rst_n = 1'b1;
        end else begin
          repeat (offset) @(negedge core_clk);
          core_rst_n = 1'b0;
          reset_time = $realtime;
          repeat (cycles) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      end
    join
    check_core_idle("reset case");
    watch_enable = 1'b0;
  endtask

  task automatic judge_reset_case(input answer_t answer, input int slot, input logic [7:0] value,
                                  input bit reset_first, input string name);
    logic [7:0] final_value;
    final_value = slot_value(slot);
    check(answer.answered, $sformatf("%s: no answer", name));
    if (answer.kind == KIND_ERROR) begin
      check(final_value == 8'd0, $sformatf("%s: answered error but slot %0d holds %h", name, slot, final_value));
    end else if (reset_first) begin
      check(answer.kind == KIND_DONE && final_value == value,
            $sformatf("%s: answered %b, slot %0d holds %h", name, answer.kind, slot, final_value));
    end else begin
      check(answer.kind == KIND_DONE && written_seen && (final_value == value || written_time <= reset_time + 1.0),
            $sformatf("%s: answered %b, written %0d, slot %0d holds %h", name, answer.kind, written_seen, slot, final_value));
    end
  endtask

  // test sequence
  answer_t answer;
  realtime start_time;
  int transaction_cycles;
  int done_count;
  int error_count;
  int first_cycle_cases;
  logic [63:0] data;

  initial begin
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // core side in reset
    expect_read_error(16'h0000, "read in core reset");
    @(negedge ring_clk);
    ring_access(KIND_WRITE, 16'h0003, 64'h5A, answer);
    check(answer.answered && answer.kind == KIND_ERROR && slot_value(3) == 8'd0, "write in core reset");
    check_core_idle("core reset");

    // first ring cycle after the core reset ends
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    expect_write(16'h0004, 64'h84, KIND_DONE, "write first cycle after core reset");
    check(slot_value(4) == 8'h84, "slot 4 after the first write");

    // slot map
    @(negedge ring_clk);
    start_time = $realtime;
    expect_write(16'h0000, 64'hFFFF_FFFF_FFFF_FF81, KIND_DONE, "slot 0");
    transaction_cycles = int'(($realtime - start_time) / (2.0 * CORE_HALF));
    for (int s = 1; s < 80; s++) begin
      expect_write(16'(s), {56'd0, 8'(s * 37 + 11)}, KIND_DONE, $sformatf("slot %0d", s));
    end
    check(slot_value(0) == 8'h81, "slot 0 keeps only its byte");
    for (int s = 1; s < 80; s++) begin
      check(slot_value(s) == 8'(s * 37 + 11), $sformatf("slot_map of slot %0d", s));
    end
    expect_read(16'h0000, 64'h81, "slot 0");
    for (int s = 1; s < 80; s++) begin
      expect_read(16'(s), {56'd0, 8'(s * 37 + 11)}, $sformatf("slot %0d", s));
    end

    // alarms
    @(negedge core_clk);
    alarm_events = 13'h1021;
    @(negedge core_clk);
    alarm_events = 13'h0000;
    repeat (5) @(negedge core_clk);
    alarm_events = 13'h0100;
    @(negedge core_clk);
    alarm_events = 13'h0000;
    expect_read(16'h0100, 64'h1121, "alarms set");
    expect_write(16'h0100, 64'hFFFF_FFFF_FFFF_F020, KIND_DONE, "alarm clear");
    expect_read(16'h0100, 64'h0101, "alarms after clear");
    fork
      expect_write(16'h0100, 64'h0001, KIND_DONE, "alarm clear against an event");
      begin
        @(negedge core_clk iff dut.alarm_write);
        alarm_events = 13'h0001;
        @(negedge core_clk);
        alarm_events = 13'h0000;
      end
    join
    expect_read(16'h0100, 64'h0101, "event wins over clear");
    expect_write(16'h0100, 64'h1FFF, KIND_DONE, "alarm clear all");
    expect_read(16'h0100, 64'h0000, "alarms clear");

    // state and tributaries
    state_live = 10'h2A5;
    expect_read(16'h0101, 64'h2A5, "state");
    expect_write(16'h0101, 64'h1, KIND_ERROR, "write to state");
    for (int t = 0; t < 80; t += 13) begin
      expect_read(16'h0200 + 16'(t), {43'd0, trib_contents(7'(t))}, $sformatf("tributary %0d", t));
    end
    expect_read(16'h024F, {43'd0, trib_contents(7'd79)}, "tributary 79");
    expect_write(16'h0205, 64'h1, KIND_ERROR, "write to tributary");

    // addresses outside the map
    expect_read_error(16'h0050, "slot 80");
    expect_read_error(16'h007F, "slot 127");
    expect_read_error(16'h00FF, "0x00FF");
    expect_read_error(16'h0102, "0x0102");
    expect_read_error(16'h0180, "0x0180");
    expect_read_error(16'h0250, "tributary 80");
    expect_read_error(16'h0300, "0x0300");
    expect_read_error(16'h0800, "0x0800");
    expect_read_error(16'hFFFF, "0xFFFF");
    expect_write(16'h0050, 64'h33, KIND_ERROR, "write slot 80");
    expect_write(16'hFFFF, 64'h33, KIND_ERROR, "write 0xFFFF");
    check(slot_value(0) == 8'h81 && slot_value(79) == 8'(79 * 37 + 11), "slot map after refused writes");

    // requests for other nodes and answers pass
    @(negedge ring_clk);
    fork
      ring_send(4'd3, KIND_WRITE, 10'h155, 16'h0002, 64'h0123_4567_89AB_CDEF);
      ring_receive(answer);
    join
    check(answer.answered && answer.hop == 4'd2 && answer.kind == KIND_WRITE && answer.tag == 10'h155 &&
          answer.address == 16'h0002 && answer.data == 64'h0123_4567_89AB_CDEF, "request for a later node");
    check(slot_value(2) == 8'(2 * 37 + 11), "request for a later node left the slot map");
    @(negedge ring_clk);
    fork
      ring_send(4'd0, KIND_ERROR, 10'h2AA, 16'h0001, 64'hFEDC_BA98_7654_3210);
      ring_receive(answer);
    join
    check(answer.answered && answer.hop == 4'd0 && answer.kind == KIND_ERROR && answer.tag == 10'h2AA &&
          answer.address == 16'h0001 && answer.data == 64'hFEDC_BA98_7654_3210, "answer passes");

    // eight-cycle core reset while the request waits
    for (int trial = 0; trial < 10; trial++) begin
      repeat (trial) @(negedge core_clk);
      @(negedge ring_clk);
      fork
        ring_access(KIND_WRITE, 16'd7, 64'h5A, answer);
        begin
          @(posedge dut.u_ring_node.ring_request);
          core_reset(8);
        end
      join
      check(answer.answered && answer.kind == KIND_ERROR, $sformatf("short reset %0d: answered %0d kind %b",
            trial, answer.answered, answer.kind));
      check(slot_value(7) == 8'd0, $sformatf("short reset %0d: slot 7 holds %h", trial, slot_value(7)));
      check_core_idle("short reset");
      expect_write(16'd7, 64'h77, KIND_DONE, "write after the short reset");
      expect_read(16'd7, 64'h77, "read after the short reset");
    end

    // core reset at each cycle of a ring write, minimum and longer lengths
    for (int length_index = 0; length_index < 4; length_index++) begin
      int cycles;
      cycles = (length_index == 0) ? 4 : (length_index == 1) ? 8 : (length_index == 2) ? 13 : 40;
      done_count = 0;
      error_count = 0;
      for (int offset = 0; offset < transaction_cycles + 30; offset++) begin
        int slot;
        logic [7:0] value;
        slot = offset % 80;
        value = 8'h80 | 8'(offset);
        write_with_reset(slot, value, offset, cycles, 1'b0, answer);
        judge_reset_case(answer, slot, value, 1'b0, $sformatf("reset of %0d at cycle %0d", cycles, offset));
        if (answer.kind == KIND_DONE) begin
          done_count++;
        end else begin
          error_count++;
        end
      end
      $display("core reset of %0d cycles at %0d offsets: %0d done, %0d error", cycles, transaction_cycles + 30,
               done_count, error_count);
      check(done_count > 0 && error_count > 0, "both outcomes seen in the reset sweep");
    end

    // core reset ending at each cycle of a ring write
    done_count = 0;
    error_count = 0;
    first_cycle_cases = 0;
    for (int offset = 0; offset < transaction_cycles + 10; offset++) begin
      int slot;
      logic [7:0] value;
      realtime release_time;
      realtime raise_time;
      slot = (offset + 5) % 80;
      value = 8'h40 | 8'(offset % 64);
      core_rst_n = 1'b0;
      fork
        write_with_reset(slot, value, offset, 0, 1'b1, answer);
        begin
          @(posedge core_rst_n);
          release_time = $realtime;
        end
        begin
          @(posedge dut.u_ring_node.request_sync);
          raise_time = $realtime;
        end
      join_any
      wait fork;
      judge_reset_case(answer, slot, value, 1'b1, $sformatf("reset release at cycle %0d", offset));
      if (raise_time > release_time && raise_time < release_time + 2.0 * CORE_HALF) begin
        first_cycle_cases++;
      end
      if (answer.kind == KIND_DONE) begin
        done_count++;
      end else begin
        error_count++;
      end
    end
    $display("core reset release at %0d offsets: %0d done, %0d error, %0d with the request in the first cycle",
             transaction_cycles + 10, done_count, error_count, first_cycle_cases);
    check(first_cycle_cases > 0, "a request raised in the first cycle after the core reset");
    expect_write(16'd9, 64'h99, KIND_DONE, "write after the release sweep");

    // ring reset in mid-transaction, then an access in its first cycle after
    expect_write(16'd0, 64'h81, KIND_DONE, "slot 0 before the ring resets");
    expect_write(16'd79, 64'h4F, KIND_DONE, "slot 79 before the ring resets");
    expect_write(16'd11, 64'h10, KIND_DONE, "slot 11 before the ring resets");
    for (int offset = 0; offset < 40; offset++) begin
      data = 64'h11 + 64'(offset);
      @(negedge ring_clk);
      fork
        ring_access(KIND_WRITE, 16'd11, data, answer, 1'b0);
        begin
          repeat (offset) @(negedge ring_clk);
          ring_rst_n = 1'b0;
          repeat (2) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      // an answer cut short by the reset is lost, as the controller knows
      check(!answer.answered || answer.kind == KIND_DONE,
            $sformatf("ring reset at %0d: answered %0d kind %b", offset, answer.answered, answer.kind));
      check(slot_value(11) == data[7:0] || slot_value(11) == data[7:0] - 8'd1,
            $sformatf("ring reset at %0d: slot 11 holds %h", offset, slot_value(11)));
      check_core_idle("ring reset");
      expect_write(16'd11, data, KIND_DONE, "write after a ring reset");
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_write(16'd12, 64'hC3, KIND_DONE, "write first cycle after ring reset");
    expect_read(16'd12, 64'hC3, "read after ring reset");
    check(slot_value(0) == 8'h81 && slot_value(79) == 8'h4F, "ring reset keeps the slot map");

    $display("ring: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "ring watchdog");
  end

endmodule
