module csf_slot_state (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        boundary,
  input  logic        latch_clk,
  input  logic        static_clk,
  input  logic        restart,

  input  logic        low_write,
  input  logic [13:0] low_position_in,
  input  logic [13:0] low_position_out,
  input  logic [7:0]  low_mfas,
  input  logic        high_write,
  input  logic [13:0] high_position_in,
  input  logic [13:0] high_position_out,
  input  logic [7:0]  high_mfas,

  input  logic [6:0]  scan_rank,
  input  logic [6:0]  scan_count,
  input  logic        scan_highest,

  input  logic        accept,
  input  logic [2:0]  accept_action,
  input  logic        accept_through,
  input  logic [13:0] accept_position,
  input  logic [7:0]  accept_mfas,

  output logic [13:0] position_in,
  output logic [13:0] position_out,
  output logic [7:0]  mfas,
  output logic [2:0]  action,
  output logic [6:0]  rank,
  output logic [6:0]  count,
  output logic        highest,
  output logic [13:0] latch_position,
  output logic [7:0]  latch_mfas,
  output logic        mismatch
);

  // static fields from the map scan, written a group of slots at a time
  always_ff @(posedge static_clk) begin
    rank <= scan_rank;
    count <= scan_count;
    highest <= scan_highest;
  end

  // write-back from the lane that visited the slot
  logic [13:0] run_in;
  logic [13:0] run_out;
  logic [7:0]  run_mfas;

  always_comb begin
    run_in = position_in;
    run_out = position_out;
    run_mfas = mfas;
    if (low_write) begin
      run_in = low_position_in;
      run_out = low_position_out;
      run_mfas = low_mfas;
    end else if (high_write) begin
      run_in = high_position_in;
      run_out = high_position_out;
      run_mfas = high_mfas;
    end
  end

  logic        through;
  logic        pend_valid;
  logic [2:0]  pend_action;
  logic        pend_through;
  logic [13:0] pend_position;
  logic [7:0]  pend_mfas;

  // phase, restarted with the flywheel
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      position_in <= 14'd0;
      position_out <= 14'd0;
      mfas <= 8'd0;
    end else if (boundary) begin
      position_in <= run_in;
      if (pend_valid && pend_action != 3'd0) begin
        position_out <= pend_position;
        mfas <= pend_mfas;
      end else if (pend_valid || through) begin
        position_out <= run_in;
        mfas <= run_mfas;
      end else begin
        position_out <= run_out;
        mfas <= run_mfas;
      end
    end else begin
      position_in <= run_in;
      position_out <= run_out;
      mfas <= run_mfas;
    end
  end

  // phase latched for the status a cycle after the boundary, when no lane
  // writes the slot
  always_ff @(posedge latch_clk) begin
    latch_position <= position_out;
    latch_mfas <= mfas;
  end

  // pending update, taking effect at the boundary
  always_ff @(posedge clk) begin
    if ((accept && !boundary) || !rst_n) begin
      pend_action <= accept_action;
      pend_through <= accept_through;
      pend_position <= accept_position;
      pend_mfas <= accept_mfas;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action <= 3'd0;
      through <= 1'b0;
      pend_valid <= 1'b0;
    end else if (boundary) begin
      if (pend_valid) begin
        pend_valid <= 1'b0;
        action <= pend_action;
        through <= pend_through;
      end else if (through) begin
        action <= 3'd0;
        through <= 1'b0;
      end
    end else if (accept) begin
      pend_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= boundary && pend_valid && pend_action != 3'd0
                  && (pend_position != run_out || pend_mfas != run_mfas);
    end
  end

endmodule
