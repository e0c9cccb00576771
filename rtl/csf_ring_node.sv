module csf_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [63:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [63:0] reg_rdata
);

  typedef enum logic [2:0] {
    RING_PASS,
    RING_RECEIVE,
    RING_REQUEST,
    RING_WAIT,
    RING_DRAIN,
    RING_SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  word_count;
  logic [9:0]  request_tag;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic        ring_request;
  logic [1:0]  wait_age;
  logic        answer_error;

  logic        acknowledge_sync;
  logic        in_reset_sync;

  logic        request_sync;
  logic        core_acknowledge;
  logic        core_in_reset;
  logic        core_busy;
  logic        core_abandoned;
  logic        core_error;
  logic [63:0] core_rdata;

  // header decode
  logic        in_request;
  logic        serve_request;
  logic        forward_request;

  assign in_request = ring_in_frame & ~ring_in_data[11];
  assign serve_request = in_request & (ring_in_data[15:12] == 4'd0);
  assign forward_request = in_request & (ring_in_data[15:12] != 4'd0);

  // ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_PASS;
      word_count <= 3'd0;
      ring_request <= 1'b0;
      wait_age <= 2'd0;
      answer_error <= 1'b0;
      ring_out_data <= 16'd0;
      ring_out_frame <= 1'b0;
    end else begin
      case (ring_state)
        RING_PASS: begin
          if (serve_request) begin
            ring_out_data <= 16'd0;
            ring_out_frame <= 1'b0;
            word_count <= 3'd1;
            ring_state <= RING_RECEIVE;
          end else if (forward_request) begin
            ring_out_data <= {ring_in_data[15:12] - 4'd1, ring_in_data[11:0]};
            ring_out_frame <= 1'b1;
          end else begin
            ring_out_data <= ring_in_data;
            ring_out_frame <= ring_in_frame;
          end
        end

        RING_RECEIVE: begin
          ring_out_data <= 16'd0;
          ring_out_frame <= 1'b0;
          word_count <= word_count + 3'd1;
          if (word_count == 3'd5) begin
            ring_state <= RING_REQUEST;
          end
        end

        // a stale acknowledge from a handshake cut by a ring reset must fall first
        RING_REQUEST: begin
          if (!acknowledge_sync) begin
            ring_request <= 1'b1;
            wait_age <= 2'd0;
            ring_state <= RING_WAIT;
          end
        end

        // ignore the in-reset flag for two cycles, because those samples were
        // taken before the core side could see the request
        RING_WAIT: begin
          if (wait_age != 2'd2) begin
            wait_age <= wait_age + 2'd1;
          end
          if (acknowledge_sync) begin
            ring_request <= 1'b0;
            answer_error <= core_error;
            ring_state <= RING_DRAIN;
          end else if (in_reset_sync && wait_age == 2'd2) begin
            ring_request <= 1'b0;
            answer_error <= 1'b1;
            ring_state <= RING_DRAIN;
          end
        end

        RING_DRAIN: begin
          if (!acknowledge_sync) begin
            word_count <= 3'd0;
            ring_state <= RING_SEND;
          end
        end

        RING_SEND: begin
          word_count <= word_count + 3'd1;
          ring_out_frame <= (word_count == 3'd0);
          case (word_count)
            3'd0: ring_out_data <= {4'd0, 1'b1, answer_error, request_tag};
            3'd1: ring_out_data <= request_address;
            3'd2: ring_out_data <= request_data[63:48];
            3'd3: ring_out_data <= request_data[47:32];
            3'd4: ring_out_data <= request_data[31:16];
            default: ring_out_data <= request_data[15:0];
          endcase
          if (word_count == 3'd5) begin
            ring_state <= RING_PASS;
          end
        end

        default: begin
          ring_state <= RING_PASS;
        end
      endcase
    end
  end

  // held request and answer words
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_PASS && serve_request) begin
      request_tag <= ring_in_data[9:0];
      request_write <= ring_in_data[10];
    end
    if (ring_state == RING_RECEIVE && word_count == 3'd1) begin
      request_address <= ring_in_data;
    end
    if (ring_state == RING_RECEIVE && word_count != 3'd1) begin
      request_data <= {request_data[47:0], ring_in_data};
    end
    if (ring_state == RING_WAIT && acknowledge_sync && !request_write) begin
      request_data <= core_rdata;
    end
  end

  // crossings
  csf_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (ring_request),
    .q   (request_sync)
  );

  csf_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  csf_sync #(.WIDTH(1)) u_in_reset_sync (
    .clk (ring_clk),
    .d   (core_in_reset),
    .q   (in_reset_sync)
  );

  // core side, whose in-reset flag stays set after reset until the request is
  // seen low, so only a request edge after the reset is served
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
      core_acknowledge <= 1'b0;
      core_busy <= 1'b0;
      core_abandoned <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      if (core_in_reset) begin
        if (!request_sync) begin
          core_in_reset <= 1'b0;
        end
      end else if (core_busy) begin
        if (!request_sync) begin
          core_abandoned <= 1'b1;
        end
        if (reg_done) begin
          core_busy <= 1'b0;
          core_acknowledge <= request_sync & ~core_abandoned;
        end
      end else if (core_acknowledge) begin
        if (!request_sync) begin
          core_acknowledge <= 1'b0;
        end
      end else if (request_sync) begin
        reg_request <= 1'b1;
        core_busy <= 1'b1;
        core_abandoned <= 1'b0;
      end
    end
  end

  // held data into and out of the core
  always_ff @(posedge core_clk) begin
    if (!core_in_reset && !core_busy && !core_acknowledge && request_sync) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_wdata <= request_data;
    end
    if (core_busy && reg_done) begin
      core_error <= reg_error;
      core_rdata <= reg_rdata;
    end
  end

endmodule
