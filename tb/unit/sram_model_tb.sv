`timescale 1ns / 1ps

module sram_model_tb;

  logic        clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = 7'd0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = 7'd0;
  logic [63:0] write_data = 64'd0;
  logic [63:0] write_mask = 64'd0;

  int passed = 0;
  int failed = 0;

  always #0.5 clk = ~clk;

  csf_sram_128x64 dut (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  task automatic write_word(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    write_enable = 1'b1;
    write_address = address;
    write_data = data;
    write_mask = mask;
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  task automatic read_word(input logic [6:0] address, output logic [63:0] data);
    read_enable = 1'b1;
    read_address = address;
    @(negedge clk);
    read_enable = 1'b0;
    @(negedge clk);
    data = read_data;
  endtask

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s: read %h, expected %h", name, seen, expected);
    end
  endtask

  logic [63:0] data;
  logic [63:0] held;

  initial begin
    @(negedge clk);

    // overwrite, not OR
    write_word(7'd5, 64'd3, '1);
    write_word(7'd5, 64'd2, '1);
    read_word(7'd5, data);
    check("overwrite", data, 64'd2);

    // bit mask
    write_word(7'd9, 64'hFFFF_FFFF_FFFF_FFFF, '1);
    write_word(7'd9, 64'h0123_4567_0000_0000, 64'h0000_0000_FFFF_FFFF);
    read_word(7'd9, data);
    check("mask", data, 64'hFFFF_FFFF_0000_0000);
    write_word(7'd9, 64'h0123_4567_89AB_CDEF, 64'hFF00_0000_0000_00FF);
    read_word(7'd9, data);
    check("mask bytes", data, 64'h01FF_FFFF_0000_00EF);

    // read and write of one word in one cycle
    write_word(7'd12, 64'hAAAA_0000_0000_5555, '1);
    read_enable = 1'b1;
    read_address = 7'd12;
    write_enable = 1'b1;
    write_address = 7'd12;
    write_data = 64'h1111_2222_3333_4444;
    write_mask = '1;
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    @(negedge clk);
    check("old on collision", read_data, 64'hAAAA_0000_0000_5555);
    read_word(7'd12, data);
    check("new after collision", data, 64'h1111_2222_3333_4444);

    // read data holds without ren
    held = read_data;
    read_address = 7'd5;
    repeat (3) @(negedge clk);
    check("hold", read_data, held);

    // shift mode blocks both ports
    scan_mode = 1'b1;
    write_word(7'd5, 64'hDEAD_BEEF_DEAD_BEEF, '1);
    read_enable = 1'b1;
    read_address = 7'd5;
    repeat (2) @(negedge clk);
    read_enable = 1'b0;
    @(negedge clk);
    check("scan read blocked", read_data, held);
    scan_mode = 1'b0;
    read_word(7'd5, data);
    check("scan write blocked", data, 64'd2);

    $display("sram_model: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "sram_model FAIL");
    end
    $finish;
  end

endmodule
