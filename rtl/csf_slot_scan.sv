module csf_slot_scan #(
  parameter int TRIBUTARIES = 80
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [639:0]           slot_map,
  output logic                   group_write,
  output logic [3:0]             group_index,
  output logic [55:0]            group_rank,
  output logic [55:0]            group_count,
  output logic [7:0]             group_highest,
  output logic [TRIBUTARIES-1:0] trib_used
);

  localparam int SLOTS = 80;
  localparam int GROUPS = 5;

  // The map changes only over the ring, so one slot is scanned per cycle and
  // the per-slot rank and count follow a map change within about 100 cycles.
  // Results are written eight slots at a time, so that a group of slots
  // shares one clock gate.
  function automatic logic slot_used(input logic [7:0] entry);
    return entry[7] && entry[6:0] < 7'(TRIBUTARIES);
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int index = 0; index < 16; index++) begin
      total = total + 5'(bits[index]);
    end
    return total;
  endfunction

  // slot pointer and its entry
  logic [6:0] pointer;
  logic [6:0] pick_slot;
  logic [7:0] pick_entry;
  logic [7:0] pointer_entry;

  assign pointer_entry = (pointer < 7'(SLOTS)) ? slot_map[8*pointer +: 8] : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 7'd0;
      pick_slot <= 7'd0;
      pick_entry <= 8'd0;
    end else begin
      pointer <= (pointer == 7'(SLOTS - 1)) ? 7'd0 : pointer + 7'd1;
      pick_slot <= pointer;
      pick_entry <= pointer_entry;
    end
  end

  // matches below, at and above the picked slot
  logic [SLOTS-1:0] below;
  logic [SLOTS-1:0] above;
  logic [6:0]       match_slot;
  logic             match_used;
  logic [6:0]       match_trib;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      below <= '0;
      above <= '0;
      match_slot <= 7'd0;
      match_used <= 1'b0;
      match_trib <= 7'd0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        below[slot] <= slot_used(pick_entry) && slot_map[8*slot +: 8] == pick_entry && 7'(slot) < pick_slot;
        above[slot] <= slot_used(pick_entry) && slot_map[8*slot +: 8] == pick_entry && 7'(slot) > pick_slot;
      end
      match_slot <= pick_slot;
      match_used <= slot_used(pick_entry);
      match_trib <= pick_entry[6:0];
    end
  end

  // counts in groups of sixteen, then summed
  logic [4:0] group_below [GROUPS];
  logic [4:0] group_above [GROUPS];
  logic [6:0] sum_slot;
  logic       sum_used;
  logic [6:0] sum_trib;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_below[group] <= 5'd0;
        group_above[group] <= 5'd0;
      end
      sum_slot <= 7'd0;
      sum_used <= 1'b0;
      sum_trib <= 7'd0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_below[group] <= ones(below[16*group +: 16]);
        group_above[group] <= ones(above[16*group +: 16]);
      end
      sum_slot <= match_slot;
      sum_used <= match_used;
      sum_trib <= match_trib;
    end
  end

  logic [6:0] total_below;
  logic [6:0] total_above;

  always_comb begin
    total_below = 7'd0;
    total_above = 7'd0;
    for (int group = 0; group < GROUPS; group++) begin
      total_below = total_below + 7'(group_below[group]);
      total_above = total_above + 7'(group_above[group]);
    end
  end

  // line of the last eight results, slot 8 x group_index first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= 1'b0;
      group_index <= 4'd0;
      group_rank <= '0;
      group_count <= '0;
      group_highest <= '0;
    end else begin
      group_write <= sum_slot[2:0] == 3'd7;
      group_index <= sum_slot[6:3];
      group_rank <= {total_below, group_rank[55:7]};
      group_count <= {sum_used ? total_below + total_above + 7'd1 : 7'd0, group_count[55:7]};
      group_highest <= {sum_used && total_above == 7'd0, group_highest[7:1]};
    end
  end

  // tributaries in use, gathered over one scan of the map
  logic [TRIBUTARIES-1:0] used_gather;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_gather <= '0;
      trib_used <= '0;
    end else begin
      if (sum_slot == 7'(SLOTS - 1)) begin
        trib_used <= used_gather | (sum_used ? TRIBUTARIES'(1) << sum_trib : '0);
        used_gather <= '0;
      end else if (sum_used) begin
        used_gather[sum_trib] <= 1'b1;
      end
    end
  end

endmodule
