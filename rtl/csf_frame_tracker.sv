module csf_frame_tracker #(
  parameter int ROW_WORDS  = 239,
  parameter int MULTIFRAME = 80
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         take,
  input  logic [127:0] word_data,
  input  logic         link_up,

  output logic [127:0] d_data,
  output logic [127:0] e_data,

  output logic         b_valid,
  output logic         b_overhead,
  output logic         b_half,
  output logic [3:0]   b_group,
  output logic [1:0]   b_pass_low,
  output logic [1:0]   b_pass_high,
  output logic         b_pass_start,
  output logic [1:0]   b_pass_new,
  output logic         b_last_start,
  output logic         b_boundary,
  output logic         b_frame_start,
  output logic [6:0]   b_omfi,
  output logic         b_current,


  output logic         d_valid,
  output logic         d_overhead,
  output logic [1:0]   d_row,
  output logic         d_half,
  output logic [3:0]   d_group,
  output logic [6:0]   d_omfi,
  output logic [7:0]   d_mfas,
  output logic         d_current,

  output logic         e_valid,
  output logic         e_overhead,
  output logic [1:0]   e_row,
  output logic         e_half,
  output logic         e_frame_start,
  output logic [6:0]   e_omfi,
  output logic [7:0]   e_mfas,
  output logic         e_lost,

  output logic         in_frame,
  output logic         lost,
  output logic         oof_event,
  output logic         rephase_event
);

  localparam int R = ROW_WORDS;
  localparam int MF = MULTIFRAME;
  localparam int FRAME_WORDS = 4 * R;
  localparam int WORD_BITS = $clog2(R);
  localparam int COUNT_BITS = $clog2(FRAME_WORDS);
  localparam int STAGES = 4;

  // The cadence counter holds c mod 5 in cycle c, cycle 0 being the first
  // after reset. The head launches the word of output cycle c + 5.
  logic [2:0] cadence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence <= 3'd4;
    end else if (cadence == 3'd4) begin
      cadence <= 3'd0;
    end else begin
      cadence <= cadence + 3'd1;
    end
  end

  logic launch;

  assign launch = cadence != 3'd4;

  // flywheel head, the next word to launch
  logic [1:0]           head_row;
  logic [WORD_BITS-1:0] head_word;
  logic [6:0]           head_omfi;
  logic [7:0]           head_mfas;
  logic [3:0]           head_group;
  logic [1:0]           head_pass;
  logic                 epoch;

  logic       launch_overhead;
  logic       launch_half;
  logic       start_low;
  logic       start_high;
  logic [1:0] launch_pass_low;
  logic [1:0] launch_pass_high;
  logic       launch_last_start;
  logic       launch_boundary;
  logic       launch_frame_start;

  assign launch_overhead = head_word == '0;
  assign launch_half = head_word == WORD_BITS'(R - 1);
  assign start_low = !launch_overhead && head_group == 4'd0;
  assign start_high = !launch_overhead && !launch_half && head_group == 4'd9;
  assign launch_pass_low = head_pass + 2'(start_low);
  assign launch_pass_high = launch_pass_low + 2'(start_high);
  assign launch_last_start = head_omfi == 7'(MF - 1) && head_row == 2'd3 && head_word == WORD_BITS'(R - 6);
  assign launch_boundary = launch_overhead && head_row == 2'd0 && head_omfi == 7'd0;
  assign launch_frame_start = launch_overhead && head_row == 2'd0;

  // tag pipeline, index 0 to 3 for stages B to E
  logic                 tag_valid [STAGES];
  logic                 tag_overhead [STAGES];
  logic [1:0]           tag_row [STAGES];
  logic                 tag_half [STAGES];
  logic [3:0]           tag_group [STAGES];
  logic [1:0]           tag_pass_low [STAGES];
  logic [1:0]           tag_pass_high [STAGES];
  logic                 tag_pass_start [STAGES];
  logic [1:0]           tag_pass_new [STAGES];
  logic                 tag_last_start [STAGES];
  logic                 tag_boundary [STAGES];
  logic                 tag_frame_start [STAGES];
  logic [6:0]           tag_omfi [STAGES];
  logic [7:0]           tag_mfas [STAGES];
  logic                 tag_epoch [STAGES];

  // After reset, stages E, D, C and B hold words 0 to 3 of a frame, so that
  // the output starts with a frame on the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        tag_valid[stage] <= 1'b1;
        tag_overhead[stage] <= stage == STAGES - 1;
        tag_row[stage] <= 2'd0;
        tag_half[stage] <= 1'b0;
        tag_group[stage] <= 4'(2 * (STAGES - 2 - stage));
        tag_pass_low[stage] <= 2'd0;
        tag_pass_high[stage] <= 2'd0;
        tag_pass_start[stage] <= 1'b0;
        tag_pass_new[stage] <= 2'd0;
        tag_last_start[stage] <= 1'b0;
        tag_boundary[stage] <= 1'b0;
        tag_frame_start[stage] <= stage == STAGES - 1;
        tag_omfi[stage] <= 7'd0;
        tag_mfas[stage] <= 8'd0;
        tag_epoch[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= launch;
      tag_overhead[0] <= launch_overhead;
      tag_row[0] <= head_row;
      tag_half[0] <= launch_half;
      tag_group[0] <= head_group;
      tag_pass_low[0] <= launch_pass_low;
      tag_pass_high[0] <= launch_pass_high;
      tag_pass_start[0] <= launch && (start_low || start_high);
      tag_pass_new[0] <= start_high ? launch_pass_high : launch_pass_low;
      tag_last_start[0] <= launch && launch_last_start;
      tag_boundary[0] <= launch && launch_boundary;
      tag_frame_start[0] <= launch_frame_start;
      tag_omfi[0] <= head_omfi;
      tag_mfas[0] <= head_mfas;
      tag_epoch[0] <= epoch;
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_overhead[stage] <= tag_overhead[stage-1];
        tag_row[stage] <= tag_row[stage-1];
        tag_half[stage] <= tag_half[stage-1];
        tag_group[stage] <= tag_group[stage-1];
        tag_pass_low[stage] <= tag_pass_low[stage-1];
        tag_pass_high[stage] <= tag_pass_high[stage-1];
        tag_pass_start[stage] <= tag_pass_start[stage-1];
        tag_pass_new[stage] <= tag_pass_new[stage-1];
        tag_last_start[stage] <= tag_last_start[stage-1];
        tag_boundary[stage] <= tag_boundary[stage-1];
        tag_frame_start[stage] <= tag_frame_start[stage-1];
        tag_omfi[stage] <= tag_omfi[stage-1];
        tag_mfas[stage] <= tag_mfas[stage-1];
        tag_epoch[stage] <= tag_epoch[stage-1];
      end
    end
  end

  assign b_valid = tag_valid[0];
  assign b_overhead = tag_overhead[0];
  assign b_half = tag_half[0];
  assign b_group = tag_group[0];
  assign b_pass_low = tag_pass_low[0];
  assign b_pass_high = tag_pass_high[0];
  assign b_pass_start = tag_pass_start[0];
  assign b_pass_new = tag_pass_new[0];
  assign b_last_start = tag_last_start[0];
  assign b_boundary = tag_boundary[0];
  assign b_frame_start = tag_frame_start[0];
  assign b_omfi = tag_omfi[0];
  assign b_current = tag_epoch[0] == epoch;


  assign d_valid = tag_valid[2];
  assign d_overhead = tag_overhead[2];
  assign d_row = tag_row[2];
  assign d_half = tag_half[2];
  assign d_group = tag_group[2];
  assign d_omfi = tag_omfi[2];
  assign d_mfas = tag_mfas[2];
  assign d_current = tag_epoch[2] == epoch;

  assign e_valid = tag_valid[3];
  assign e_overhead = tag_overhead[3];
  assign e_row = tag_row[3];
  assign e_half = tag_half[3];
  assign e_frame_start = tag_frame_start[3];
  assign e_omfi = tag_omfi[3];
  assign e_mfas = tag_mfas[3];

  // the deskew is asked for the word of stage B
  assign take = rst_n && b_valid;

  // byte window at stage D: the older word and the newer one
  logic [127:0] window_low;
  logic [127:0] window_high;
  logic [15:0]  hits;
  logic [15:0]  hits_next;
  logic [255:0] incoming;

  assign incoming = {word_data, window_high};

  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      hits_next[offset] = incoming[8*offset +: 24] == 24'hF6F6F6
                          && incoming[8*offset+24 +: 24] == 24'h282828;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_low <= '0;
      window_high <= '0;
      hits <= '0;
    end else if (tag_valid[1]) begin
      window_low <= window_high;
      window_high <= word_data;
      hits <= hits_next;
    end
  end

  // frame search
  logic                  oof;
  logic [3:0]            offset;
  logic [2:0]            misses;
  logic                  candidate;
  logic [3:0]            candidate_offset;
  logic [COUNT_BITS-1:0] candidate_count;
  logic                  word_zero;
  logic                  declare;
  logic                  rephase;
  logic                  first_hit;
  logic [3:0]            first_offset;
  logic [3:0]            rotate;

  assign word_zero = tag_frame_start[2] && tag_epoch[2] == epoch;

  always_comb begin
    first_hit = 1'b0;
    first_offset = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (hits[index]) begin
        first_hit = 1'b1;
        first_offset = 4'(index);
      end
    end
  end

  assign declare = link_up && d_valid && oof && candidate && candidate_count == '0 && hits[candidate_offset];
  assign rephase = declare && !(word_zero && offset == candidate_offset);
  assign rotate = declare ? candidate_offset : offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oof <= 1'b1;
      offset <= 4'd0;
      misses <= 3'd0;
      candidate <= 1'b0;
      candidate_offset <= 4'd0;
      candidate_count <= '0;
      oof_event <= 1'b0;
    end else begin
      oof_event <= 1'b0;
      if (!link_up) begin
        oof <= 1'b1;
        candidate <= 1'b0;
        misses <= 3'd0;
        oof_event <= !oof;
      end else if (d_valid) begin
        if (!oof) begin
          if (word_zero) begin
            if (hits[offset]) begin
              misses <= 3'd0;
            end else if (misses == 3'd4) begin
              oof <= 1'b1;
              misses <= 3'd0;
              oof_event <= 1'b1;
            end else begin
              misses <= misses + 3'd1;
            end
          end
        end else if (candidate) begin
          if (candidate_count == '0) begin
            candidate <= 1'b0;
            if (hits[candidate_offset]) begin
              oof <= 1'b0;
              offset <= candidate_offset;
            end
          end else begin
            candidate_count <= candidate_count - 1'b1;
          end
        end else if (first_hit) begin
          candidate <= 1'b1;
          candidate_offset <= first_offset;
          candidate_count <= COUNT_BITS'(FRAME_WORDS - 1);
        end
      end
    end
  end

  // aligned word
  logic [255:0] window;

  assign window = {window_high, window_low};
  assign d_data = window[8*rotate +: 128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_data <= '0;
    end else if (d_valid) begin
      e_data <= d_data;
    end
  end

  // received MFAS and OMFI, taken into the flywheel when two frames agree
  logic       adopt_mfas;
  logic       adopt_omfi;
  logic [7:0] seen_mfas;
  logic [6:0] seen_omfi;
  logic [7:0] rx_mfas;
  logic [7:0] rx_omfi;
  logic [6:0] next_seen_omfi;
  logic       check_in_frame;

  assign rx_mfas = d_data[55:48];
  assign rx_omfi = d_data[127:120];
  assign next_seen_omfi = (seen_omfi == 7'(MF - 1)) ? 7'd0 : seen_omfi + 7'd1;
  assign check_in_frame = d_valid && d_overhead && !oof && link_up && tag_epoch[2] == epoch;
  assign adopt_mfas = check_in_frame && d_row == 2'd0 && rx_mfas != d_mfas && rx_mfas == seen_mfas + 8'd1;
  assign adopt_omfi = check_in_frame && d_row == 2'd3 && rx_omfi < 8'(MF) && rx_omfi[6:0] != d_omfi
                      && rx_omfi[6:0] == next_seen_omfi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_mfas <= 8'd0;
      seen_omfi <= 7'd0;
    end else if (check_in_frame) begin
      if (d_row == 2'd0) begin
        seen_mfas <= rx_mfas;
      end
      if (d_row == 2'd3) begin
        seen_omfi <= rx_omfi[6:0];
      end
    end
  end

  // Words already launched when the flywheel moves keep the old epoch and are
  // sent as lost. The declared word is output two cycles later and the next
  // launch five, so the word count after the jump depends on the cadence.
  logic [WORD_BITS-1:0] jump_word;

  assign jump_word = (cadence == 3'd3) ? WORD_BITS'(4) : WORD_BITS'(3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_row <= 2'd0;
      head_word <= WORD_BITS'(4);
      head_omfi <= 7'd0;
      head_mfas <= 8'd0;
      head_group <= 4'd6;
      head_pass <= 2'd0;
      epoch <= 1'b0;
    end else if (rephase) begin
      head_row <= 2'd0;
      head_word <= jump_word;
      head_group <= (jump_word == WORD_BITS'(4)) ? 4'd6 : 4'd4;
      epoch <= !epoch;
    end else begin
      if (launch) begin
        if (launch_half) begin
          head_word <= '0;
          head_row <= head_row + 2'd1;
        end else begin
          head_word <= head_word + 1'b1;
        end
        if (launch_overhead) begin
          head_group <= head_row[0] ? 4'd5 : 4'd0;
        end else begin
          head_group <= (head_group >= 4'd8) ? head_group - 4'd8 : head_group + 4'd2;
          head_pass <= launch_half ? launch_pass_low : launch_pass_high;
        end
      end
      if (adopt_omfi) begin
        head_omfi <= rx_omfi[6:0];
      end else if (launch && launch_half && head_row == 2'd3) begin
        head_omfi <= (head_omfi == 7'(MF - 1)) ? 7'd0 : head_omfi + 7'd1;
      end
      if (adopt_mfas) begin
        head_mfas <= rx_mfas;
      end else if (launch && launch_half && head_row == 2'd3) begin
        head_mfas <= head_mfas + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rephase_event <= 1'b0;
    end else begin
      rephase_event <= rephase;
    end
  end

  assign in_frame = !oof;
  assign lost = oof || !link_up;
  assign e_lost = lost || tag_epoch[3] != epoch;

endmodule
