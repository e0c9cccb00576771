`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;

  logic shift_clock;

  // chain lengths and inversions from the trace, and the netlist's instance
`include "scan_setup.svh"

  localparam int CYCLES = LONGEST + CHECKED_BITS;

  bit sent [CHAINS][CYCLES + 1];
  int errors [CHAINS];
  int checked [CHAINS];

  // a different pseudo-random pattern on every chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[chain][cycle] = state[0];
      end
    end
  end

  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the rising edge that shifts.
  initial begin
    int total_errors;
    shift_clock = 1'b0;
    chain_in = '0;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && LENGTH[chain] > 0) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          checked[chain]++;
          if (chain_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan: chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, chain_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      if (INVERTED[chain]) begin
        polarity = "inverted";
      end else begin
        polarity = "not inverted";
      end
      $display("scan: chain %0d length %0d %s: %0d bits checked, %0d wrong", chain, LENGTH[chain],
               polarity, checked[chain], errors[chain]);
      if (errors[chain] > 0 || checked[chain] < CHECKED_BITS) begin
        total_errors++;
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - total_errors, total_errors);
    if (total_errors > 0) begin
      $error("scan: %0d chains fail", total_errors);
    end
    $finish;
  end

endmodule
