module csf_lane_tag #(
  parameter int TRIBUTARIES = 80
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   b_live,
  input  logic                   b_restart,
  input  logic                   b_resync,
  input  logic [6:0]             b_resync_trib,
  input  logic [9:0]             b_select,
  input  logic [1:0]             b_pass,
  input  logic [79:0]            slot_entry,
  input  logic [139:0]           slot_in,
  input  logic [139:0]           slot_out,
  input  logic [79:0]            slot_mfas,
  input  logic [29:0]            slot_action,
  input  logic [69:0]            slot_rank,
  input  logic [69:0]            slot_count,

  input  logic                   fix_active,
  input  logic [6:0]             fix_trib,
  input  logic [1:0]             fix_pass,
  input  logic                   fix_position,
  input  logic                   fix_mfas,
  input  logic [13:0]            fix_stuff,
  input  logic [13:0]            fix_data,
  input  logic [7:0]             fix_mfas_delta,

  input  logic [TRIBUTARIES-1:0] data_in_pass,
  input  logic [TRIBUTARIES-1:0] data_out_pass,

  output logic                   wb_write,
  output logic [9:0]             wb_select,
  output logic [13:0]            wb_position_in,
  output logic [13:0]            wb_position_out,
  output logic [7:0]             wb_mfas,

  output logic                   d_used,
  output logic [6:0]             d_trib,
  output logic [2:0]             d_action,
  output logic                   d_data_in,
  output logic                   d_data_out,
  output logic [13:0]            d_position_in,
  output logic [13:0]            d_position_out,
  output logic [7:0]             d_mfas
);

  localparam logic [14:0] LO_BYTES = 15'd15296;

  // sum modulo the LO frame, with the wrap in the top bit
  function automatic logic [14:0] lo_add(input logic [13:0] base, input logic [13:0] step);
    logic [14:0] sum;
    logic [14:0] less;
    sum = {1'b0, base} + {1'b0, step};
    less = sum - LO_BYTES;
    if (sum >= LO_BYTES) begin
      return {1'b1, less[13:0]};
    end
    return {1'b0, sum[13:0]};
  endfunction

  // stage B: read the slot of this lane
  logic [7:0]  read_entry;
  logic [13:0] read_in;
  logic [13:0] read_out;
  logic [7:0]  read_mfas;
  logic [2:0]  read_action;
  logic [6:0]  read_rank;
  logic [6:0]  read_count;

  always_comb begin
    read_entry = '0;
    read_in = '0;
    read_out = '0;
    read_mfas = '0;
    read_action = '0;
    read_rank = '0;
    read_count = '0;
    for (int group = 0; group < 10; group++) begin
      read_entry |= {8{b_select[group]}} & slot_entry[8*group +: 8];
      read_in |= {14{b_select[group]}} & slot_in[14*group +: 14];
      read_out |= {14{b_select[group]}} & slot_out[14*group +: 14];
      read_mfas |= {8{b_select[group]}} & slot_mfas[8*group +: 8];
      read_action |= {3{b_select[group]}} & slot_action[3*group +: 3];
      read_rank |= {7{b_select[group]}} & slot_rank[7*group +: 7];
      read_count |= {7{b_select[group]}} & slot_count[7*group +: 7];
    end
  end

  logic read_used;
  logic read_fix;
  logic read_data_in;
  logic read_data_out;

  // data flags of the lane's pass, by its tributary
  logic [TRIBUTARIES-1:0] read_trib;

  assign read_trib = TRIBUTARIES'(1) << read_entry[6:0];
  assign read_data_in = |(read_trib & data_in_pass);
  assign read_data_out = |(read_trib & data_out_pass);

  assign read_used = b_live && read_entry[7] && read_entry[6:0] < 7'(TRIBUTARIES);
  assign read_fix = fix_active && read_used && read_entry[6:0] == fix_trib && b_pass == fix_pass;

  logic        c_used;
  logic [6:0]  c_trib;
  logic        data_in;
  logic        data_out;
  logic [9:0]  c_select;
  logic [13:0] c_in;
  logic [13:0] c_out;
  logic [7:0]  c_mfas;
  logic [2:0]  c_action;
  logic [6:0]  c_rank;
  logic [6:0]  c_count;
  logic        c_fix_position;
  logic        c_fix_mfas;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_used <= 1'b0;
    end else begin
      c_used <= read_used;
    end
  end

  logic read_restart;

  assign read_restart = b_restart || (b_resync && read_entry == {1'b1, b_resync_trib});

  // data of the stage, meaningful only with c_used
  always_ff @(posedge clk) begin
    c_trib <= read_entry[6:0];
    data_in <= read_data_in;
    data_out <= read_data_out;
    c_select <= b_select;
    c_in <= read_restart ? 14'd0 : read_in;
    c_out <= read_restart ? 14'd0 : read_out;
    c_mfas <= read_restart ? 8'd0 : read_mfas;
    c_action <= read_action;
    c_rank <= read_rank;
    c_count <= read_count;
    c_fix_position <= read_fix && fix_position;
    c_fix_mfas <= read_fix && fix_mfas;
  end


  // stage C: next phase of the slot, byte positions

  logic [14:0] in_data;
  logic [14:0] in_stuff;
  logic [14:0] in_next;
  logic [14:0] out_data;
  logic [14:0] out_next;
  logic [7:0]  mfas_base;
  logic [14:0] byte_out;
  logic [14:0] byte_in;

  // a correction replaces the step of one pass by step plus offset
  assign in_data = lo_add(c_in, c_fix_position ? fix_data : {7'd0, c_count});
  assign in_stuff = c_fix_position ? lo_add(c_in, fix_stuff) : {1'b0, c_in};
  assign in_next = data_in ? in_data : in_stuff;
  assign out_data = lo_add(c_out, {7'd0, c_count});
  assign out_next = (c_action == 3'd0) ? in_next : (data_out ? out_data : {1'b0, c_out});
  assign mfas_base = c_mfas + (c_fix_mfas ? fix_mfas_delta : 8'd0);
  assign byte_out = lo_add(c_out, {7'd0, c_rank});
  assign byte_in = lo_add(c_in, {7'd0, c_rank});

  assign wb_write = c_used;
  assign wb_select = c_select;
  assign wb_position_in = in_next[13:0];
  assign wb_position_out = out_next[13:0];
  assign wb_mfas = mfas_base + 8'(out_next[14]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_used <= 1'b0;
    end else begin
      d_used <= c_used;
    end
  end

  always_ff @(posedge clk) begin
    d_trib <= c_trib;
    d_action <= c_action;
    d_data_in <= data_in;
    d_data_out <= data_out;
    d_position_in <= byte_in[13:0];
    d_position_out <= byte_out[13:0];
    d_mfas <= mfas_base + 8'(byte_out[14]);
  end

endmodule
