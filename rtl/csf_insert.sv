module csf_insert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [639:0] slot_map,

  input  logic         d_mfas_valid,
  input  logic [7:0]   d_mfas,
  input  logic [15:0]  lane_used,
  input  logic [47:0]  lane_action,
  input  logic [15:0]  lane_data,
  input  logic [223:0] lane_position,
  input  logic [127:0] lane_mfas,

  input  logic         e_valid,
  input  logic         e_overhead,
  input  logic [1:0]   e_row,
  input  logic         e_half,
  input  logic         e_frame_start,
  input  logic [6:0]   e_omfi,
  input  logic [7:0]   e_mfas,
  input  logic         e_lost,
  input  logic [127:0] e_data,

  input  logic [7:0]   jc_first,
  input  logic [7:0]   jc_second,
  input  logic [7:0]   jc_third,
  input  logic         jc_insert,
  input  logic         jc_used,

  output logic [127:0] tx_data,
  output logic         tx_valid,
  output logic         tx_frame
);

  localparam logic [2:0] ACTION_AIS = 3'd1;
  localparam logic [2:0] ACTION_OCI = 3'd2;
  localparam logic [2:0] ACTION_LCK = 3'd3;
  localparam logic [2:0] ACTION_FAULT = 3'd4;

  // Rows of the LO frame start at multiples of 3,824, which are multiples of
  // 16, so the overhead columns of a position are found from its upper bits.
  function automatic logic [15:0] replacement(input logic [2:0] action, input logic [13:0] position,
                                              input logic [7:0] mfas);
    logic       row_zero;
    logic       row_three;
    logic       overhead;
    logic [3:0] column;
    logic       special;
    logic [7:0] special_byte;
    logic [7:0] pattern;
    logic [7:0] client;
    logic [7:0] fault;
    logic [7:0] nos;
    logic [7:0] psi;
    row_zero = position[13:4] == 10'd0;
    row_three = position[13:4] == 10'd717;
    overhead = row_zero || position[13:4] == 10'd239 || position[13:4] == 10'd478 || row_three;
    column = position[3:0];
    special = row_zero && column < 4'd14;
    if (column < 4'd3) begin
      special_byte = 8'hF6;
    end else if (column < 4'd6) begin
      special_byte = 8'h28;
    end else if (column == 4'd6) begin
      special_byte = mfas;
    end else begin
      special_byte = 8'h00;
    end
    case (action)
      ACTION_OCI: pattern = 8'h66;
      ACTION_LCK: pattern = 8'h55;
      default: pattern = 8'hFF;
    endcase
    fault = (position[2:0] == 3'd0) ? 8'h4B : ((position[2:0] == 3'd3) ? 8'h01 : 8'h00);
    case (position[1:0])
      2'd0: nos = 8'hBC;
      2'd1: nos = 8'h55;
      2'd2: nos = 8'hBF;
      default: nos = 8'h45;
    endcase
    if (mfas == 8'd0) begin
      psi = (action == ACTION_FAULT) ? 8'h07 : 8'h05;
    end else if (mfas == 8'd2) begin
      psi = 8'h80;
    end else begin
      psi = 8'h00;
    end
    if (special) begin
      client = special_byte;
    end else if (overhead) begin
      client = (row_three && column == 4'd14) ? psi : 8'h00;
    end else begin
      client = (action == ACTION_FAULT) ? fault : nos;
    end
    replacement[15:8] = special ? special_byte : 8'hFF;
    replacement[7:0] = (action >= ACTION_FAULT) ? client : (special ? special_byte : pattern);
  endfunction

  // stage D: replacement bytes, for the lane's own action and for AIS
  logic [7:0]  act_byte [16];
  logic [7:0]  ais_byte [16];
  logic [15:0] has_action;
  logic [15:0] data_flag;
  logic [15:0] used;
  logic [7:0]  psi_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 16; lane++) begin
        act_byte[lane] <= 8'h00;
        ais_byte[lane] <= 8'h00;
      end
      has_action <= '0;
      data_flag <= '0;
      used <= '0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        {ais_byte[lane], act_byte[lane]} <= replacement(lane_action[3*lane +: 3], lane_position[14*lane +: 14],
                                                        lane_mfas[8*lane +: 8]);
      end
      for (int lane = 0; lane < 16; lane++) begin
        has_action[lane] <= lane_used[lane] && lane_action[3*lane +: 3] != 3'd0;
      end
      data_flag <= lane_data;
      used <= lane_used;
    end
  end

  // payload structure identifier of the generated overhead
  logic [7:0] psi_pick;
  logic [7:0] psi_slot;

  assign psi_slot = d_mfas - 8'd2;

  always_comb begin
    psi_pick = {2'b00, d_mfas == 8'd0, 4'b0000, d_mfas == 8'd0};
    if (d_mfas >= 8'd2 && d_mfas < 8'd82) begin
      psi_pick |= slot_map[8*psi_slot +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psi_byte <= 8'h21;
    end else if (d_mfas_valid) begin
      psi_byte <= psi_pick;
    end
  end

  // stage E: choose each byte
  logic [127:0] generated;
  logic [127:0] word;

  always_comb begin
    generated = '0;
    case (e_row)
      2'd0: begin
        generated[47:0] = 48'h282828F6F6F6;
        generated[55:48] = e_mfas;
        generated[127:120] = jc_used ? jc_first : 8'h00;
      end
      2'd1: generated[127:120] = jc_used ? jc_second : 8'h00;
      2'd2: generated[127:120] = jc_used ? jc_third : 8'h00;
      default: begin
        generated[119:112] = psi_byte;
        generated[127:120] = {1'b0, e_omfi};
      end
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (e_overhead) begin
        if (e_lost) begin
          word[8*lane +: 8] = generated[8*lane +: 8];
        end else if (jc_insert && e_row != 2'd3 && lane == 14) begin
          word[8*lane +: 8] = 8'h00;
        end else if (jc_insert && e_row != 2'd3 && lane == 15) begin
          word[8*lane +: 8] = (e_row == 2'd0) ? jc_first : ((e_row == 2'd1) ? jc_second : jc_third);
        end else begin
          word[8*lane +: 8] = e_data[8*lane +: 8];
        end
      end else if (e_half && lane >= 8) begin
        word[8*lane +: 8] = e_lost ? 8'h00 : e_data[8*lane +: 8];
      end else if (has_action[lane]) begin
        word[8*lane +: 8] = data_flag[lane] ? act_byte[lane] : 8'h00;
      end else if (used[lane] && e_lost) begin
        word[8*lane +: 8] = data_flag[lane] ? ais_byte[lane] : 8'h00;
      end else begin
        word[8*lane +: 8] = e_lost ? 8'h00 : e_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_frame <= 1'b0;
    end else begin
      tx_data <= word;
      tx_valid <= e_valid;
      tx_frame <= e_valid && e_frame_start;
    end
  end

endmodule
