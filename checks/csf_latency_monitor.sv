module csf_latency_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         aligned,
  input logic [3:0]   read_enable,
  input logic [3:0]   read_marker,
  input logic [255:0] read_data,
  input logic         in_frame,
  input logic         tx_valid,
  input logic         tx_frame,
  input logic [127:0] tx_data
);

  localparam int FRAME_WORDS = 956;
  localparam int STALE_CYCLES = 64;
  localparam logic [47:0] FAS = 48'h282828_F6F6F6;

  typedef struct {
    longint read;
    int     offset;
  } fas_place_t;

  longint       cycle = 0;
  longint       reads = 0;
  longint       read_cycle [4096];
  logic [255:0] last_read;
  fas_place_t   found [$];

  logic         synced = 1'b0;
  fas_place_t   frame;
  int           word = 0;

  int           samples = 0;
  int           frames = 0;
  int           worst = -1;
  int           best = 1 << 30;
  int           foreign_fas = 0;

  logic         data_read;
  assign data_read = aligned && &read_enable && !(|read_marker);

  // byte offset of a FAS that starts in the earlier read
  function automatic int fas_offset(logic [255:0] earlier, logic [255:0] later);
    logic [511:0] window;
    window = {later, earlier};
    for (int offset = 0; offset < 32; offset++) begin
      if (window[8*offset +: 48] == FAS) begin
        return offset;
      end
    end
    return -1;
  endfunction

  // Each 256-bit read is matched to the output word that carries its last byte, both counted from
  // the FAS: the read that holds its first byte, and the word that tx_frame marks. The read happens
  // at this edge, and the output register seen here was loaded at the edge before.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !in_frame) begin
      synced = 1'b0;
      found.delete();
    end else begin
      if (data_read) begin
        int offset;
        read_cycle[reads % 4096] = cycle;
        offset = fas_offset(last_read, read_data);
        if (reads > 0 && offset >= 0) begin
          found.push_back('{read: reads - 1, offset: offset});
        end
        last_read = read_data;
        reads++;
      end

      if (tx_valid) begin
        if (tx_frame) begin
          while (found.size() > 0 && cycle - read_cycle[found[0].read % 4096] > STALE_CYCLES) begin
            void'(found.pop_front());
          end
          synced = found.size() > 0 && tx_data[47:0] == FAS;
          if (synced) begin
            frame = found.pop_front();
            frames++;
          end else if (tx_data[47:0] != FAS) begin
            foreign_fas++;
          end
          word = 0;
        end else begin
          word++;
        end

        if (synced && word < FRAME_WORDS) begin
          longint position;
          longint read;
          int     latency;
          position = 16 * word + frame.offset - 16;
          read = frame.read + position / 32;
          if (position >= 0 && (32 * (read - frame.read) + 31 - frame.offset) / 16 == word && read < reads) begin
            latency = int'(cycle - 1 - read_cycle[read % 4096]);
            samples++;
            worst = latency > worst ? latency : worst;
            best = latency < best ? latency : best;
          end
        end
      end
    end
  end

  final begin
    $display("latency: %m %0d reads over %0d frames, %0d to %0d cycles, %0d FAS words unlike the stream's",
             samples, frames, best, worst, foreign_fas);
  end

endmodule

bind csf_port csf_latency_monitor u_latency_monitor (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .aligned     (aligned),
  .read_enable (read_enable),
  .read_marker (read_marker),
  .read_data   (read_data),
  .in_frame    (in_frame),
  .tx_valid    (tx_valid),
  .tx_frame    (tx_frame),
  .tx_data     (tx_data)
);
