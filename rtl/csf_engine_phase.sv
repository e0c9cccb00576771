module csf_engine_phase (
  input  logic        clk,
  input  logic [13:0] cm,
  input  logic [13:0] position,
  input  logic [7:0]  mfas,
  input  logic [6:0]  slots,
  output logic [13:0] landing_position,
  output logic [7:0]  landing_mfas
);

  // The LO frame is 15,296 = 64 x 239 bytes, so Cm x 2^i is kept as
  // 64 x (high mod 239) + low and each reduction step is one conditional
  // subtraction on nine bits. The residues need only the status and are
  // ready when the slot count arrives from the SRAM.
  localparam logic [8:0] BLOCKS = 9'd239;

  function automatic logic [8:0] reduce_step(input logic [7:0] high, input logic low_bit);
    logic [8:0] doubled;
    logic [8:0] less;
    logic       borrow;
    doubled = {high, low_bit};
    less = doubled - BLOCKS;
    borrow = doubled >= BLOCKS;
    reduce_step = borrow ? {1'b1, less[7:0]} : {1'b0, doubled[7:0]};
  endfunction

  // steps 0 and 1 side by side, each from the raw Cm
  logic [7:0] top_bits;
  logic       top_wrap;
  logic [7:0] high_0;
  logic [8:0] top_nine;
  logic [8:0] top_less_one;
  logic [8:0] top_less_two;
  logic [1:0] quotient_1;
  logic [7:0] high_1;

  assign top_bits = cm[13:6];
  assign top_wrap = top_bits >= BLOCKS[7:0];
  assign high_0 = top_wrap ? top_bits - BLOCKS[7:0] : top_bits;
  assign top_nine = cm[13:5];
  assign top_less_one = top_nine - BLOCKS;
  assign top_less_two = top_nine - 2 * BLOCKS;

  always_comb begin
    if (top_nine >= 2 * BLOCKS) begin
      quotient_1 = 2'd2;
      high_1 = top_less_two[7:0];
    end else if (top_nine >= BLOCKS) begin
      quotient_1 = 2'd1;
      high_1 = top_less_one[7:0];
    end else begin
      quotient_1 = 2'd0;
      high_1 = top_nine[7:0];
    end
  end

  logic [13:0] cm_1;
  logic [13:0] position_1;
  logic [7:0]  mfas_1;
  logic [7:0]  high_0_1;
  logic [7:0]  high_1_1;
  logic [0:0]  quotient_0_1;
  logic [1:0]  quotient_1_1;

  always_ff @(posedge clk) begin
    cm_1 <= cm;
    position_1 <= position;
    mfas_1 <= mfas;
    high_0_1 <= high_0;
    high_1_1 <= high_1;
    quotient_0_1 <= top_wrap;
    quotient_1_1 <= quotient_1;
  end

  // steps 2 and 3
  logic [8:0] step_2;
  logic [8:0] step_3;

  assign step_2 = reduce_step(high_1_1, cm_1[4]);
  assign step_3 = reduce_step(step_2[7:0], cm_1[3]);

  logic [13:0] cm_2;
  logic [13:0] position_2;
  logic [7:0]  mfas_2;
  logic [7:0]  high_0_2;
  logic [7:0]  high_1_2;
  logic [7:0]  high_2_2;
  logic [7:0]  high_3_2;
  logic [0:0]  quotient_0_2;
  logic [1:0]  quotient_1_2;
  logic [2:0]  quotient_2_2;
  logic [3:0]  quotient_3_2;

  always_ff @(posedge clk) begin
    cm_2 <= cm_1;
    position_2 <= position_1;
    mfas_2 <= mfas_1;
    high_0_2 <= high_0_1;
    high_1_2 <= high_1_1;
    high_2_2 <= step_2[7:0];
    high_3_2 <= step_3[7:0];
    quotient_0_2 <= quotient_0_1;
    quotient_1_2 <= quotient_1_1;
    quotient_2_2 <= {quotient_1_1, step_2[8]};
    quotient_3_2 <= {quotient_1_1, step_2[8], step_3[8]};
  end

  // steps 4 and 5
  logic [8:0] step_4;
  logic [8:0] step_5;

  assign step_4 = reduce_step(high_3_2, cm_2[2]);
  assign step_5 = reduce_step(step_4[7:0], cm_2[1]);

  logic [13:0] cm_3;
  logic [13:0] position_3;
  logic [7:0]  mfas_3;
  logic [7:0]  high_0_3;
  logic [7:0]  high_1_3;
  logic [7:0]  high_2_3;
  logic [7:0]  high_3_3;
  logic [7:0]  high_4_3;
  logic [7:0]  high_5_3;
  logic [0:0]  quotient_0_3;
  logic [1:0]  quotient_1_3;
  logic [2:0]  quotient_2_3;
  logic [3:0]  quotient_3_3;
  logic [4:0]  quotient_4_3;
  logic [5:0]  quotient_5_3;

  always_ff @(posedge clk) begin
    cm_3 <= cm_2;
    position_3 <= position_2;
    mfas_3 <= mfas_2;
    high_0_3 <= high_0_2;
    high_1_3 <= high_1_2;
    high_2_3 <= high_2_2;
    high_3_3 <= high_3_2;
    high_4_3 <= step_4[7:0];
    high_5_3 <= step_5[7:0];
    quotient_0_3 <= quotient_0_2;
    quotient_1_3 <= quotient_1_2;
    quotient_2_3 <= quotient_2_2;
    quotient_3_3 <= quotient_3_2;
    quotient_4_3 <= {quotient_3_2, step_4[8]};
    quotient_5_3 <= {quotient_3_2, step_4[8], step_5[8]};
  end

  // step 6 and the pair sums
  logic [8:0]  step_6;
  logic [13:0] residue_0;
  logic [13:0] residue_1;
  logic [13:0] residue_2;
  logic [13:0] residue_3;
  logic [13:0] residue_4;
  logic [13:0] residue_5;
  logic [13:0] residue_6;
  logic [6:0]  quotient_6;

  assign step_6 = reduce_step(high_5_3, cm_3[0]);
  assign residue_0 = {high_0_3, cm_3[5:0]};
  assign residue_1 = {high_1_3, cm_3[4:0], 1'b0};
  assign residue_2 = {high_2_3, cm_3[3:0], 2'b0};
  assign residue_3 = {high_3_3, cm_3[2:0], 3'b0};
  assign residue_4 = {high_4_3, cm_3[1:0], 4'b0};
  assign residue_5 = {high_5_3, cm_3[0], 5'b0};
  assign residue_6 = {step_6[7:0], 6'b0};
  assign quotient_6 = {quotient_5_3, step_6[8]};

  logic [14:0] pair_01;
  logic [14:0] pair_23;
  logic [14:0] pair_45;
  logic [14:0] base_0;
  logic [14:0] base_6;
  logic [13:0] residue_0_4;
  logic [13:0] residue_1_4;
  logic [13:0] residue_2_4;
  logic [13:0] residue_3_4;
  logic [13:0] residue_4_4;
  logic [13:0] residue_5_4;
  logic [7:0]  quotient_pair_01;
  logic [7:0]  quotient_pair_23;
  logic [7:0]  quotient_pair_45;
  logic [7:0]  quotient_0_4;
  logic [7:0]  quotient_1_4;
  logic [7:0]  quotient_2_4;
  logic [7:0]  quotient_3_4;
  logic [7:0]  quotient_4_4;
  logic [7:0]  quotient_5_4;
  logic [7:0]  mfas_base_0;
  logic [7:0]  mfas_base_6;

  always_ff @(posedge clk) begin
    pair_01 <= residue_0 + residue_1;
    pair_23 <= residue_2 + residue_3;
    pair_45 <= residue_4 + residue_5;
    base_0 <= {1'b0, position_3};
    base_6 <= position_3 + residue_6;
    residue_0_4 <= residue_0;
    residue_1_4 <= residue_1;
    residue_2_4 <= residue_2;
    residue_3_4 <= residue_3;
    residue_4_4 <= residue_4;
    residue_5_4 <= residue_5;
    quotient_pair_01 <= 8'(quotient_0_3) + 8'(quotient_1_3);
    quotient_pair_23 <= 8'(quotient_2_3) + 8'(quotient_3_3);
    quotient_pair_45 <= 8'(quotient_4_3) + 8'(quotient_5_3);
    quotient_0_4 <= 8'(quotient_0_3);
    quotient_1_4 <= 8'(quotient_1_3);
    quotient_2_4 <= 8'(quotient_2_3);
    quotient_3_4 <= 8'(quotient_3_3);
    quotient_4_4 <= 8'(quotient_4_3);
    quotient_5_4 <= 8'(quotient_5_3);
    mfas_base_0 <= mfas_3;
    mfas_base_6 <= mfas_3 + 8'(quotient_6);
  end

  // slot count selects one term per pair of its bits
  logic [14:0] term_01;
  logic [14:0] term_23;
  logic [14:0] term_45;
  logic [14:0] term_6;
  logic [7:0]  quotient_term_01;
  logic [7:0]  quotient_term_23;
  logic [7:0]  quotient_term_45;
  logic [7:0]  quotient_term_6;

  always_comb begin
    case (slots[1:0])
      2'b00: term_01 = 15'd0;
      2'b01: term_01 = {1'b0, residue_0_4};
      2'b10: term_01 = {1'b0, residue_1_4};
      default: term_01 = pair_01;
    endcase
    case (slots[3:2])
      2'b00: term_23 = 15'd0;
      2'b01: term_23 = {1'b0, residue_2_4};
      2'b10: term_23 = {1'b0, residue_3_4};
      default: term_23 = pair_23;
    endcase
    case (slots[5:4])
      2'b00: term_45 = 15'd0;
      2'b01: term_45 = {1'b0, residue_4_4};
      2'b10: term_45 = {1'b0, residue_5_4};
      default: term_45 = pair_45;
    endcase
    term_6 = slots[6] ? base_6 : base_0;
  end

  always_comb begin
    case (slots[1:0])
      2'b00: quotient_term_01 = 8'd0;
      2'b01: quotient_term_01 = quotient_0_4;
      2'b10: quotient_term_01 = quotient_1_4;
      default: quotient_term_01 = quotient_pair_01;
    endcase
    case (slots[3:2])
      2'b00: quotient_term_23 = 8'd0;
      2'b01: quotient_term_23 = quotient_2_4;
      2'b10: quotient_term_23 = quotient_3_4;
      default: quotient_term_23 = quotient_pair_23;
    endcase
    case (slots[5:4])
      2'b00: quotient_term_45 = 8'd0;
      2'b01: quotient_term_45 = quotient_4_4;
      2'b10: quotient_term_45 = quotient_5_4;
      default: quotient_term_45 = quotient_pair_45;
    endcase
    quotient_term_6 = slots[6] ? mfas_base_6 : mfas_base_0;
  end

  logic [16:0] total;
  logic [7:0]  quotient_total;

  always_ff @(posedge clk) begin
    total <= 17'(term_01) + 17'(term_23) + 17'(term_45) + 17'(term_6);
    quotient_total <= quotient_term_01 + quotient_term_23 + quotient_term_45 + quotient_term_6;
  end

  // final reduction: the total is below 8 x 15,296, so at most seven frames
  // come off, tried in parallel on the high bits
  logic [11:0] excess [8];
  logic [8:0]  fits;
  logic [7:0]  pick;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      excess[k] = {1'b0, total[16:6]} - 12'(k * 239);
      fits[k] = ~excess[k][11];
    end
    fits[8] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      pick[k] = fits[k] & ~fits[k + 1];
    end
  end

  always_comb begin
    landing_position = 14'd0;
    landing_mfas = 8'd0;
    for (int k = 0; k < 8; k++) begin
      landing_position = landing_position | ({14{pick[k]}} & {excess[k][7:0], total[5:0]});
      landing_mfas = landing_mfas | ({8{pick[k]}} & (quotient_total + 8'(k)));
    end
  end

endmodule
