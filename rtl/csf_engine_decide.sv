module csf_engine_decide (
  input  logic [63:0] state_word,
  input  logic [63:0] phase_word,
  input  logic        fail,
  input  logic [13:0] cm_in,
  input  logic [13:0] cm_in_next,
  input  logic        next_seen,
  input  logic [13:0] cm_out,
  input  logic [2:0]  action_now,
  input  logic        dropped,
  input  logic [3:0]  mf_count,
  input  logic        near,
  input  logic        revisit,
  output logic [29:0] state_engine,
  output logic [27:0] phase_engine,
  output logic        send,
  output logic [2:0]  update_action,
  output logic        update_jc_through,
  output logic [3:0]  update_landing,
  output logic [13:0] update_cm,
  output logic        awaiting
);

  localparam logic [2:0] NONE = 3'd0;
  localparam logic [2:0] AIS = 3'd1;
  localparam logic [2:0] OCI = 3'd2;
  localparam logic [2:0] LCK = 3'd3;
  localparam logic [2:0] LOCAL_FAULT = 3'd4;
  localparam logic [2:0] NOS = 3'd5;
  localparam int FAIL_VISITS = 3;
  localparam int CLEAN_VISITS = 8;

  // configuration
  logic        enable;
  logic [1:0]  kind;
  logic        lock;
  logic        open;
  logic [13:0] nominal;
  logic [7:0]  fraction;

  assign enable = state_word[0];
  assign kind = state_word[2:1];
  assign lock = state_word[3];
  assign open = state_word[4];
  assign nominal = state_word[25:12];
  assign fraction = state_word[33:26];

  // engine fields
  logic [2:0]  count;
  logic        integrated;
  logic [7:0]  accumulator;
  logic [13:0] record_cm;
  logic        record_valid;
  logic [3:0]  record_landing;
  logic [2:0]  record_action;
  logic        record_through;

  assign count = state_word[36:34];
  assign integrated = state_word[37];
  assign accumulator = state_word[45:38];
  assign record_cm = phase_word[13:0];
  assign record_valid = phase_word[36];
  assign record_landing = phase_word[40:37];
  assign record_action = phase_word[43:41];
  assign record_through = phase_word[44];

  // Fail integration, 3 visits in and 8 clean visits out. A revisit leaves
  // the counts alone, so the integration time stays a number of sweeps.
  logic [2:0] count_next;
  logic       integrated_next;

  always_comb begin
    count_next = 3'd0;
    integrated_next = integrated;
    if (revisit) begin
      count_next = count;
    end else if (!integrated && fail) begin
      if (count == 3'(FAIL_VISITS - 1)) begin
        integrated_next = 1'b1;
      end else begin
        count_next = count + 3'd1;
      end
    end else if (integrated && !fail) begin
      if (count == 3'(CLEAN_VISITS - 1)) begin
        integrated_next = 1'b0;
      end else begin
        count_next = count + 3'd1;
      end
    end
  end

  // action wanted, in priority order
  logic [2:0] failure_action;
  logic [2:0] target;

  always_comb begin
    case (kind)
      2'd1: failure_action = LOCAL_FAULT;
      2'd2: failure_action = NOS;
      default: failure_action = AIS;
    endcase
    if (!enable) begin
      target = NONE;
    end else if (lock) begin
      target = LCK;
    end else if (open) begin
      target = OCI;
    end else if (integrated_next) begin
      target = failure_action;
    end else begin
      target = NONE;
    end
  end

  // Last update sent, as the partition saw it. A dropped one never landed
  // and no longer counts as pending, so the engine sends again.
  logic [3:0]  next_boundary;
  logic        landed;
  logic        pending;
  logic        inserting;
  logic        returning;
  logic [13:0] cm_next;

  assign next_boundary = mf_count + 4'd1;
  assign landed = record_valid && record_landing == mf_count && !dropped;
  assign pending = record_valid && record_landing == next_boundary && !dropped;
  assign inserting = action_now != NONE;
  assign returning = inserting && landed && record_through;

  // Cm in force after the next boundary: the incoming one in traffic, the
  // landed update's, or the Cm in force announced again when none landed
  always_comb begin
    if (!inserting) begin
      cm_next = cm_in_next;
    end else if (landed) begin
      cm_next = record_cm;
    end else begin
      cm_next = cm_out;
    end
  end

  // Entering waits for the incoming Cm of the landing multiframe. Switching
  // back passes the JC only when the output Cm there equals that incoming
  // Cm. A near boundary gets no update, and the first visit after it decides.
  logic entering;
  logic stepping;
  logic leaving;
  logic through;

  assign entering = !inserting && target != NONE && next_seen;
  assign stepping = inserting && !returning && target != NONE;
  assign leaving = inserting && !returning && target == NONE && next_seen;
  assign through = leaving && cm_next == cm_in_next;
  assign send = !near && !pending && (entering || stepping || leaving);

  // could send but for the incoming JC of this multiframe
  logic wants_enter;
  logic wants_leave;

  assign wants_enter = !inserting && target != NONE;
  assign wants_leave = inserting && !returning && target == NONE;
  assign awaiting = !near && !pending && !next_seen && (wants_enter || wants_leave);

  // one step toward the nominal Cm, alternating around a fractional one
  logic [14:0] offset;
  logic        below;
  logic        above;
  logic [8:0]  accumulated;
  logic [13:0] toward_nominal;

  assign offset = {1'b0, cm_next} - {1'b0, nominal};
  assign below = offset[14];
  assign above = !below && offset[13:1] != 13'd0;
  assign accumulated = {1'b0, accumulator} + {1'b0, fraction};

  always_comb begin
    if (below) begin
      toward_nominal = cm_next + 14'd1;
    end else if (above) begin
      toward_nominal = cm_next - 14'd1;
    end else if (accumulated[8]) begin
      toward_nominal = nominal + 14'd1;
    end else begin
      toward_nominal = nominal;
    end
  end

  // while switching back, the incoming Cm in force of the multiframe in flight
  always_comb begin
    if (through) begin
      update_cm = cm_in_next;
    end else if (leaving) begin
      update_cm = cm_in;
    end else begin
      update_cm = toward_nominal;
    end
  end

  assign update_action = leaving ? action_now : target;
  assign update_jc_through = through;
  assign update_landing = next_boundary;

  // new engine fields
  logic [7:0] accumulator_next;
  logic       keep_record;

  assign accumulator_next = send && !leaving && !below && !above ? accumulated[7:0] : accumulator;
  assign keep_record = record_valid && (record_landing == mf_count || record_landing == next_boundary);

  assign state_engine = {18'd0, accumulator_next, integrated_next, count_next};
  assign phase_engine = send ? {19'd0, update_jc_through, update_action, update_landing, 1'b1}
                             : {19'd0, record_through, record_action, record_landing, keep_record};

endmodule
