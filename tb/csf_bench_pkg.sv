`timescale 1ns/1fs

package csf_bench_pkg;

  localparam int LO_FRAME_BYTES = 15296;
  localparam int LO_ROW_BYTES = 3824;
  localparam int SLOTS = 80;
  // LO positions of the PSI byte (row 3, column 15 counted from 1), of the PM
  // byte whose bits 2 to 0 are STAT (row 3, column 12) and of the PM & TCM
  // byte (row 2, column 3)
  localparam int PSI_POSITION = 3 * LO_ROW_BYTES + 14;
  localparam int PM_STAT_POSITION = 2 * LO_ROW_BYTES + 11;
  localparam int PM_TCM_POSITION = LO_ROW_BYTES + 2;
  // PSI[2] of a client replacement: CSF is bit 1 of the byte, its most significant
  localparam bit [7:0] CLIENT_SIGNAL_FAIL = 8'h80;

  localparam int MODE_TRAFFIC = 0;
  localparam int MODE_AIS = 1;
  localparam int MODE_OCI = 2;
  localparam int MODE_LCK = 3;
  localparam int MODE_LOCAL_FAULT = 4;
  localparam int MODE_NOS = 5;
  localparam int MODES = 6;

  localparam int ROW_IDLE = 0;
  localparam int ROW_DATA = 1;
  localparam int ROW_MARKER = 2;

  localparam int FRAME_NORMAL = 1;
  localparam int FRAME_LOST = 2;
  localparam int FRAME_MIXED = 3;

  function automatic string mode_name(int mode);
    case (mode)
      MODE_TRAFFIC: return "traffic";
      MODE_AIS: return "ODUk-AIS";
      MODE_OCI: return "ODUk-OCI";
      MODE_LCK: return "ODUk-LCK";
      MODE_LOCAL_FAULT: return "local fault";
      MODE_NOS: return "NOS";
      default: return "unknown";
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string text;
    text = "";
    for (int mode = 0; mode < MODES; mode++) begin
      if (mask[mode]) begin
        if (text != "") text = {text, "|"};
        text = {text, mode_name(mode)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // replacement signal at LO position and replacement MFAS
  function automatic byte unsigned replacement_byte(int mode, int position, int mfas);
    int row;
    int column;
    int offset;
    row = position / LO_ROW_BYTES;
    column = position % LO_ROW_BYTES + 1;
    if (row == 0 && column <= 3) return 8'hF6;
    if (row == 0 && column <= 6) return 8'h28;
    if (row == 0 && column == 7) return 8'(mfas);
    if (mode <= MODE_LCK) begin
      if (row == 0 && column <= 14) return 8'h00;
      if (mode == MODE_AIS) return 8'hFF;
      if (mode == MODE_OCI) return 8'h66;
      return 8'h55;
    end
    if (column <= 16) begin
      if (row == 3 && column == 15) begin
        if (mfas % 256 == 0) return (mode == MODE_LOCAL_FAULT) ? 8'h07 : 8'h05;
        if (mfas % 256 == 2) return CLIENT_SIGNAL_FAIL;
      end
      return 8'h00;
    end
    offset = 3808 * row + column - 17;
    if (mode == MODE_LOCAL_FAULT) begin
      if (offset % 8 == 0) return 8'h4B;
      if (offset % 8 == 3) return 8'h01;
      return 8'h00;
    end
    case (offset % 4)
      0: return 8'hBC;
      1: return 8'h55;
      2: return 8'hBF;
      default: return 8'h45;
    endcase
  endfunction

  // justification control
  function automatic bit [7:0] jc_crc(bit [15:0] value);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ value[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h0D;
    end
    return crc;
  endfunction

  // {jc3, jc2, jc1}
  function automatic bit [23:0] jc_encode(int cm_now, int cm_next);
    bit [13:0] value;
    bit increment;
    bit decrement;
    bit [7:0] jc1;
    bit [7:0] jc2;
    increment = 0;
    decrement = 0;
    if (cm_next == cm_now + 1) begin
      value = 14'(cm_now) ^ 14'h2AAA;
      increment = 1;
    end
    else if (cm_next == cm_now - 1) begin
      value = 14'(cm_now) ^ 14'h1555;
      decrement = 1;
    end
    else begin
      value = 14'(cm_next);
    end
    jc1 = value[13:6];
    jc2 = {value[5:0], increment, decrement};
    return {jc_crc({jc1, jc2}), jc2, jc1};
  endfunction

  // 0 good, 1 CRC error, 2 II and DI both set, 3 increment or decrement
  // coding does not carry the Cm in force, 4 a change of one in full coding
  function automatic int jc_decode(bit [7:0] jc1, bit [7:0] jc2, bit [7:0] jc3, int cm_now,
                                   output int cm_next);
    bit [13:0] value;
    value = {jc1, jc2[7:2]};
    cm_next = cm_now;
    if (jc_crc({jc1, jc2}) != jc3) return 1;
    if (jc2[1] && jc2[0]) return 2;
    if (jc2[1]) begin
      cm_next = cm_now + 1;
      return ((value ^ 14'h2AAA) == 14'(cm_now)) ? 0 : 3;
    end
    if (jc2[0]) begin
      cm_next = cm_now - 1;
      return ((value ^ 14'h1555) == 14'(cm_now)) ? 0 : 3;
    end
    cm_next = int'(value);
    if (cm_next == cm_now + 1 || cm_next == cm_now - 1) return 4;
    return 0;
  endfunction

  // Content of an incoming LO frame: FAS, MFAS, STAT and a counting payload.
  // The PM & TCM byte differs from STAT in each of bits 2 to 0, so that a
  // STAT read from it shows.
  function automatic byte unsigned lo_byte(int index, int at, int frame_number, int broken_from, int broken_until, int stat);
    int row;
    int column;
    row = at / LO_ROW_BYTES;
    column = at % LO_ROW_BYTES + 1;
    if (row == 0 && column <= 6) begin
      if (frame_number >= broken_from && frame_number < broken_until) return 8'h00;
      return (column <= 3) ? 8'hF6 : 8'h28;
    end
    if (row == 0 && column == 7) return 8'(frame_number);
    if (at == PM_STAT_POSITION) return 8'(stat);
    if (at == PM_TCM_POSITION) return 8'(stat ^ 7);
    return 8'(at + 3 * frame_number + 29 * index + 1);
  endfunction

  class csf_layout;
    int row_words;
    int multiframe;
    int am_period;
    int row_bytes;
    int frame_words;
    int frame_bytes;
    int frame_cycles;
    int passes;
    int pm;
    // slot index of every byte of a frame; -1 overhead, -2 fixed stuff
    int byte_slot[];
    int byte_pass[];

    function new(int row_words, int multiframe, int am_period);
      int row;
      int word_in_row;
      int payload;
      int offset;
      this.row_words = row_words;
      this.multiframe = multiframe;
      this.am_period = am_period;
      row_bytes = 16 * (row_words - 1) - 8;
      frame_words = 4 * row_words;
      frame_bytes = 16 * frame_words;
      frame_cycles = 5 * row_words;
      passes = 4 * row_bytes / SLOTS;
      pm = multiframe * passes;
      byte_slot = new[frame_bytes];
      byte_pass = new[frame_bytes];
      for (int word = 0; word < frame_words; word++) begin
        row = word / row_words;
        word_in_row = word % row_words;
        for (int lane = 0; lane < 16; lane++) begin
          offset = 16 * word + lane;
          byte_pass[offset] = 0;
          if (word_in_row == 0) begin
            byte_slot[offset] = -1;
          end
          else begin
            payload = 16 * (word_in_row - 1) + lane;
            if (payload >= row_bytes) begin
              byte_slot[offset] = -2;
            end
            else begin
              byte_slot[offset] = (row * row_bytes + payload) % SLOTS;
              byte_pass[offset] = (row * row_bytes + payload) / SLOTS;
            end
          end
        end
      end
    endfunction

  endclass

  class csf_tributary;
    int index;
    int slots[$];
    int width;
    int highest;
    int client_type;
    real cm_mean;
    real cm_phase;
    int nominal_integer;
    int nominal_fraction;
    int stat;
    int broken_fas_from;
    int broken_fas_until;
    // multiframe whose JC goes out with a CRC error, -1 for none
    int jc_error_multiframe;
    int position;
    int lo_frame;

    function new(int index, int slots[$], real cm_mean, int position, int lo_frame);
      this.index = index;
      this.slots = slots;
      this.slots.sort();
      width = slots.size();
      highest = this.slots[width - 1];
      this.cm_mean = cm_mean;
      cm_phase = 0.5;
      nominal_integer = int'($floor(cm_mean));
      nominal_fraction = int'($floor((cm_mean - $floor(cm_mean)) * 256.0));
      client_type = 0;
      stat = 1;
      broken_fas_from = 1 << 30;
      broken_fas_until = 1 << 30;
      jc_error_multiframe = -1;
      this.position = position;
      this.lo_frame = lo_frame;
    endfunction

    function int cm_of(int multiframe_number);
      return int'($floor((multiframe_number + 1) * cm_mean + cm_phase))
           - int'($floor(multiframe_number * cm_mean + cm_phase));
    endfunction

    function void advance();
      position++;
      if (position == LO_FRAME_BYTES) begin
        position = 0;
        lo_frame++;
      end
    endfunction

    // configuration fields [33:0] of the state word
    function bit [63:0] state_word(bit enable, bit lock, bit open);
      bit [63:0] word;
      word = '0;
      word[0] = enable;
      word[2:1] = 2'(client_type);
      word[3] = lock;
      word[4] = open;
      word[11:5] = 7'(width);
      word[25:12] = 14'(nominal_integer);
      word[33:26] = 8'(nominal_fraction);
      return word;
    endfunction

    function int failure_mode();
      if (client_type == 1) return MODE_LOCAL_FAULT;
      if (client_type == 2) return MODE_NOS;
      return MODE_AIS;
    endfunction
  endclass

  class csf_frame_record;
    int number;
    int mfas;
    int omfi;
    int multiframe_number;
    byte unsigned data[];
    int position_end[SLOTS];
    int lo_frame_end[SLOTS];
    int cm[SLOTS];
    int cm_next[SLOTS];
  endclass

  class csf_ho_source;
    csf_layout layout;
    csf_tributary tributaries[$];
    csf_tributary owner_of[SLOTS];
    int slot_owner[SLOTS];
    int next_frame;
    csf_frame_record history[$];

    int frame_bytes;
    int passes;
    int pm;
    int byte_slot[];
    int byte_pass[];

    int first_multiframe;

    // HO frames, by number, whose FAS is zero, and frames whose payload
    // carries a FAS pattern at the given byte
    bit fas_broken[int];
    int false_fas_at[int];
    // frame numbers after which the input goes on at another frame number,
    // so that its MFAS and OMFI jump
    int jump_after[int];

    function new(csf_layout layout, int first_frame);
      this.layout = layout;
      first_multiframe = first_frame / layout.multiframe;
      frame_bytes = layout.frame_bytes;
      passes = layout.passes;
      pm = layout.pm;
      byte_slot = layout.byte_slot;
      byte_pass = layout.byte_pass;
      next_frame = first_frame;
      foreach (slot_owner[slot]) slot_owner[slot] = -1;
    endfunction

    function void add(csf_tributary tributary);
      foreach (tributary.slots[i]) begin
        if (slot_owner[tributary.slots[i]] != -1)
          $display("BENCH FAIL: slot %0d given twice", tributary.slots[i]);
        slot_owner[tributary.slots[i]] = tributary.index;
      end
      owner_of[tributary.index] = tributary;
      tributaries.push_back(tributary);
    endfunction

    function bit [7:0] msi(int slot);
      if (slot_owner[slot] < 0) return 8'h00;
      return {1'b1, 7'(slot_owner[slot])};
    endfunction

    function csf_frame_record make_frame();
      csf_frame_record record;
      csf_tributary tributary;
      int number;
      int row3;
      int slot;
      int owner;
      int pass;
      int cm;
      longint word;
      int at [SLOTS];
      int lo_number [SLOTS];
      int broken [SLOTS];
      int repaired [SLOTS];
      int stat [SLOTS];
      bit [23:0] jc;
      record = new();
      number = next_frame;
      next_frame++;
      if (jump_after.exists(number)) next_frame = jump_after[number];
      record.number = number;
      record.mfas = number % 256;
      record.omfi = number % layout.multiframe;
      record.multiframe_number = number / layout.multiframe;
      record.data = new[layout.frame_bytes];
      foreach (tributaries[i]) begin
        tributary = tributaries[i];
        record.cm[tributary.index] = tributary.cm_of(record.multiframe_number);
        record.cm_next[tributary.index] = tributary.cm_of(record.multiframe_number + 1);
      end

      // overhead
      record.data[0] = 8'hF6;
      record.data[1] = 8'hF6;
      record.data[2] = 8'hF6;
      record.data[3] = 8'h28;
      record.data[4] = 8'h28;
      record.data[5] = 8'h28;
      record.data[6] = 8'(record.mfas);
      row3 = 3 * layout.row_words * 16;
      record.data[row3 + 15] = 8'(record.omfi);
      if (record.mfas == 0) record.data[row3 + 14] = 8'h21;
      else if (record.mfas >= 2 && record.mfas < 2 + SLOTS) record.data[row3 + 14] = msi(record.mfas - 2);
      if (record.omfi < SLOTS && slot_owner[record.omfi] >= 0) begin
        tributary = owner_of[slot_owner[record.omfi]];
        if (tributary.highest == record.omfi) begin
          // the first JC that a port sees after it starts is sent in full
          if (number / layout.multiframe == first_multiframe) jc = jc_encode(-2, record.cm_next[tributary.index]);
          else jc = jc_encode(record.cm[tributary.index], record.cm_next[tributary.index]);
          if (record.multiframe_number == tributary.jc_error_multiframe) jc[23:16] = ~jc[23:16];
          record.data[15] = jc[7:0];
          record.data[layout.row_words * 16 + 15] = jc[15:8];
          record.data[2 * layout.row_words * 16 + 15] = jc[23:16];
          record.data[14] = 8'(tributary.index) | 8'h80;
          record.data[layout.row_words * 16 + 14] = 8'(record.multiframe_number);
          record.data[2 * layout.row_words * 16 + 14] = 8'hA5;
        end
      end

      // payload, with the tributary state held in arrays to keep the loop cheap
      foreach (tributaries[i]) begin
        tributary = tributaries[i];
        at[tributary.index] = tributary.position;
        lo_number[tributary.index] = tributary.lo_frame;
        broken[tributary.index] = tributary.broken_fas_from;
        repaired[tributary.index] = tributary.broken_fas_until;
        stat[tributary.index] = tributary.stat;
      end
      for (int offset = 0; offset < frame_bytes; offset++) begin
        slot = byte_slot[offset];
        if (slot < 0) continue;
        owner = slot_owner[slot];
        if (owner < 0) begin
          record.data[offset] = 8'(offset + 5 * number + 1);
          continue;
        end
        cm = record.cm[owner];
        word = longint'(record.omfi) * passes + byte_pass[offset] + 1;
        if ((word * cm) % pm < cm) begin
          record.data[offset] = lo_byte(owner, at[owner], lo_number[owner], broken[owner], repaired[owner], stat[owner]);
          at[owner]++;
          if (at[owner] == LO_FRAME_BYTES) begin
            at[owner] = 0;
            lo_number[owner]++;
          end
        end
      end

      if (fas_broken.exists(number)) begin
        for (int i = 0; i < 6; i++) record.data[i] = 8'h00;
      end
      if (false_fas_at.exists(number)) begin
        for (int i = 0; i < 6; i++) record.data[false_fas_at[number] + i] = (i < 3) ? 8'hF6 : 8'h28;
      end

      foreach (tributaries[i]) begin
        tributary = tributaries[i];
        tributary.position = at[tributary.index];
        tributary.lo_frame = lo_number[tributary.index];
        record.position_end[tributary.index] = tributary.position;
        record.lo_frame_end[tributary.index] = tributary.lo_frame;
      end
      history.push_back(record);
      if (history.size() > 8) void'(history.pop_front());
      return record;
    endfunction

    function csf_frame_record find(int mfas);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].mfas == mfas) return history[i];
      end
      return null;
    endfunction
  endclass

  // four lanes of one port: striping, idles, markers, skew, scrambling
  class csf_lane_source;
    csf_ho_source source;
    csf_layout layout;
    real row_period;
    real start_time;
    real data_ratio;
    real credit;
    int marker_row;
    bit [255:0] row_blocks[$];
    int row_kinds[$];
    int row_base;
    int rows_made;
    csf_frame_record frame;
    byte unsigned frame_data[];
    int frame_offset;
    int am_period;
    int slip_stripes;
    // bytes of the first frame left out, in whole stripes
    int skip_bytes;
    bit inject_marker[4];
    int lane_row[4];
    real lane_skew[4];
    bit [63:0] scrambler[4];

    function new(csf_ho_source source, real row_period, real core_period, real start_time);
      this.source = source;
      layout = source.layout;
      am_period = layout.am_period;
      this.row_period = row_period;
      this.start_time = start_time;
      data_ratio = (layout.frame_bytes / 32.0) * row_period / (layout.frame_cycles * core_period);
      credit = 0.0;
      marker_row = 1 << 30;
      row_base = 0;
      rows_made = 0;
      frame = null;
      frame_offset = 0;
      slip_stripes = 0;
      skip_bytes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        inject_marker[lane] = 0;
        lane_row[lane] = 0;
        lane_skew[lane] = 0.0;
        scrambler[lane] = 64'h0123_4567_89AB_CDEF + 64'(lane);
      end
    endfunction

    // the first marker goes out this many rows after the rows already made
    function void start_data(int rows_ahead);
      marker_row = rows_made + rows_ahead;
    endfunction

    function void make_row();
      bit [255:0] blocks;
      int kind;
      int row;
      row = rows_made;
      rows_made++;
      blocks = '0;
      if (row >= marker_row && (row - marker_row) % am_period == 0) begin
        // markers take block periods too, so the data rate counts them
        kind = ROW_MARKER;
        credit += data_ratio;
      end
      else if (row < marker_row) begin
        kind = ROW_IDLE;
      end
      else begin
        credit += data_ratio;
        if (credit >= 1.0) begin
          credit -= 1.0;
          kind = ROW_DATA;
          if (frame == null || frame_offset == layout.frame_bytes) begin
            frame_offset = (frame == null) ? skip_bytes : 0;
            frame = source.make_frame();
            frame_data = frame.data;
          end
          // a slip drops whole stripes, so the frame moves against the receiver's flywheel
          if (slip_stripes > 0 && frame_offset + 64 <= layout.frame_bytes) begin
            frame_offset += 32;
            slip_stripes--;
          end
          for (int i = 0; i < 32; i++) blocks[8 * i +: 8] = frame_data[frame_offset + i];
          frame_offset += 32;
        end
        else begin
          kind = ROW_IDLE;
        end
      end
      row_kinds.push_back(kind);
      row_blocks.push_back(blocks);
    endfunction

    function bit [63:0] scramble(int lane, bit [63:0] data);
      bit [63:0] previous;
      bit [63:0] result;
      previous = scrambler[lane];
      result[38:0] = data[38:0] ^ previous[63:25] ^ previous[44:6];
      result[63:39] = data[63:39] ^ result[24:0] ^ {result[5:0], previous[63:45]};
      scrambler[lane] = result;
      return result;
    endfunction

    function bit [65:0] block_for(int lane, int kind, bit [255:0] blocks);
      bit [63:0] payload;
      bit [1:0] header;
      if (kind == ROW_DATA) begin
        header = 2'b01;
        payload = blocks[64 * lane +: 64];
      end
      else if (kind == ROW_MARKER) begin
        header = 2'b10;
        payload = {48'h0, 8'(lane), 8'h4B};
      end
      else begin
        header = 2'b10;
        payload = 64'h1E;
      end
      return {header, scramble(lane, payload)};
    endfunction

    function real due(int lane, int row);
      return start_time + row * row_period + lane_skew[lane];
    endfunction

    function bit [65:0] next_block(int lane, real now);
      int row;
      int kind;
      int oldest;
      bit [255:0] blocks;
      row = lane_row[lane];
      if (now < due(lane, row)) begin
        return block_for(lane, ROW_IDLE, '0);
      end
      // an injected marker goes ahead of the lane's row, which then runs a
      // block late until an idle row is dropped
      if (inject_marker[lane]) begin
        inject_marker[lane] = 0;
        return block_for(lane, ROW_MARKER, '0);
      end
      while (rows_made <= row + 1) make_row();
      // a lane that has fallen a whole row behind drops an idle row
      while (now >= due(lane, row + 1) && row_kinds[row - row_base] == ROW_IDLE) begin
        row++;
        while (rows_made <= row + 1) make_row();
      end
      kind = row_kinds[row - row_base];
      blocks = row_blocks[row - row_base];
      lane_row[lane] = row + 1;
      oldest = lane_row[0];
      for (int i = 1; i < 4; i++) if (lane_row[i] < oldest) oldest = lane_row[i];
      while (row_base < oldest - 1) begin
        void'(row_kinds.pop_front());
        void'(row_blocks.pop_front());
        row_base++;
      end
      return block_for(lane, kind, blocks);
    endfunction
  endclass

  // downstream checker of one port
  class csf_port_checker;
    string name;
    csf_layout layout;
    csf_ho_source source;
    int errors;
    int quiet_after;

    // slot map written into the design
    int slot_owner[SLOTS];
    int highest[SLOTS];
    csf_tributary config_of[SLOTS];

    // output cadence
    bit cadence_running;
    longint cadence_cycle;
    int window_words;
    int windows;
    int fewest_words;

    // frame assembly
    bit frame_open;
    int word;
    csf_frame_record record;
    int frame_mfas;
    int frame_omfi;
    int lost_mfas;
    int lost_omfi;
    bit flywheel_known;
    int read_omfi;
    bit normal_possible;
    bit lost_possible;
    bit normal_bad;
    bit lost_bad;
    string normal_note;
    string lost_note;
    bit allow_lost;
    bit allow_mixed;
    bit allow_normal;
    bit verbose;
    int frames_normal;
    int frames_lost;
    int frames_mixed;
    int multiframes;

    // tributaries, by tributary index
    bit known[SLOTS];
    int cm_force[SLOTS];
    int cm_next[SLOTS];
    int position[SLOTS];
    int lo_mfas[SLOTS];
    int mode[SLOTS];
    int candidates[SLOTS];
    int allowed[SLOTS];
    int miss_normal[SLOTS];
    int miss_lost[SLOTS];
    bit jc_taken[SLOTS];
    bit jc_decoded[SLOTS];
    bit cm_known[SLOTS];
    int jc_kind[SLOTS];
    bit jc_pending[SLOTS];
    byte unsigned jc_out[SLOTS][6];
    byte unsigned jc_in[SLOTS][6];
    int jc_in_cm[SLOTS];
    bit through_now[SLOTS];
    bit through_last[SLOTS];
    bit toward_nominal[SLOTS];
    int changed_at[SLOTS];
    // one entry for each tributary and multiframe, oldest first; a flat queue,
    // because Verilator 5.046 loses pushes into an array of queues in a loop
    int log_tributary[$];
    int log_mode[$];
    int log_cm[$];
    int lost_mode_seen[SLOTS];
    // PSI[2] bytes of a client replacement compared while it was the only
    // signal expected
    int csf_checked[SLOTS];
    // multiframes after a release in which the output Cm and the incoming Cm differed
    int unequal_after_release[SLOTS];
    // a replacement whose LO phase the bench cannot know (an input without LO
    // frame) is followed from its first FAS on
    bit free_phase[SLOTS];
    // LO position and MFAS that a landing takes at the next boundary, -1 for none
    int landing_position[SLOTS];
    int landing_mfas[SLOTS];
    bit synced[SLOTS];
    bit [47:0] recent[SLOTS];
    int strays[SLOTS][MODES];
    // data bytes of a free-phase ODUk replacement off its pattern, this frame
    int off_pattern[SLOTS][MODES];

    int byte_slot[];
    int byte_pass[];
    byte unsigned input_bytes[];
    int passes;
    int pm;
    int row_words;

    function new(string name, csf_ho_source source);
      this.name = name;
      this.source = source;
      layout = source.layout;
      byte_slot = layout.byte_slot;
      byte_pass = layout.byte_pass;
      passes = layout.passes;
      pm = layout.pm;
      row_words = layout.row_words;
      errors = 0;
      quiet_after = 20;
      foreach (slot_owner[slot]) slot_owner[slot] = -1;
      foreach (allowed[t]) allowed[t] = 0;
      foreach (csf_checked[t]) csf_checked[t] = 0;
      allow_lost = 1;
      allow_mixed = 1;
      allow_normal = 1;
      fewest_words = 1 << 30;
      restart();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= quiet_after) $display("BENCH FAIL: %s: %s", name, text);
      else if (errors == quiet_after + 1) $display("BENCH FAIL: %s: further errors not shown", name);
    endfunction

    // state lost by a core reset of the design
    function void restart();
      cadence_running = 0;
      frame_open = 0;
      flywheel_known = 0;
      record = null;
      for (int t = 0; t < SLOTS; t++) begin
        known[t] = 0;
        mode[t] = MODE_TRAFFIC;
        candidates[t] = 1;
        jc_taken[t] = 0;
        jc_pending[t] = 0;
        jc_decoded[t] = 0;
        cm_known[t] = 0;
        through_now[t] = 0;
        through_last[t] = 0;
        toward_nominal[t] = 0;
        changed_at[t] = -1;
        lost_mode_seen[t] = 0;
        unequal_after_release[t] = 0;
        free_phase[t] = 0;
        synced[t] = 1;
        landing_position[t] = -1;
      end
    endfunction

    function void map_tributary(csf_tributary tributary);
      foreach (tributary.slots[i]) slot_owner[tributary.slots[i]] = tributary.index;
      highest[tributary.index] = tributary.highest;
      config_of[tributary.index] = tributary;
    endfunction

    function void clear_map();
      foreach (slot_owner[slot]) slot_owner[slot] = -1;
    endfunction

    function bit [7:0] msi(int slot);
      if (slot_owner[slot] < 0) return 8'h00;
      return {1'b1, 7'(slot_owner[slot])};
    endfunction

    // one core cycle of the port's outputs
    function void cycle(bit valid, bit frame_flag, bit [127:0] data);
      bit expected;
      if (frame_flag && !valid) fail("tx_frame without tx_valid");
      if (!cadence_running) begin
        if (!valid) return;
        cadence_running = 1;
        cadence_cycle = 0;
        window_words = 0;
        windows = 0;
      end
      expected = (cadence_cycle % 5) != 4;
      if (valid != expected) fail($sformatf("tx_valid %0d in cadence cycle %0d", valid, cadence_cycle % layout.frame_cycles));
      if (valid) window_words++;
      if (cadence_cycle % layout.frame_cycles == layout.frame_cycles - 1) begin
        windows++;
        if (windows > 1 && window_words < fewest_words) fewest_words = window_words;
        window_words = 0;
      end
      cadence_cycle++;
      if (valid) word_in(frame_flag, data);
    endfunction

    function void word_in(bit frame_flag, bit [127:0] data);
      if (!frame_flag) check_unmarked(data);
      if (frame_flag) begin
        if (frame_open) close_frame(word != layout.frame_words);
        open_frame(data);
      end
      else if (!frame_open) begin
        return;
      end
      else if (word == layout.frame_words) begin
        close_frame(0);
        frame_open = 0;
        if (!allow_mixed) fail("no tx_frame after a whole frame");
        return;
      end
      check_word(data);
      word++;
    endfunction

    // The FAS word of an input frame goes out only as a frame's first word:
    // words in flight when the frame is found at a new phase go out as lost.
    function void check_unmarked(bit [127:0] data);
      csf_frame_record input_frame;
      if (data[47:0] != 48'h282828F6F6F6) return;
      input_frame = source.find(int'(data[55:48]));
      if (input_frame == null) return;
      for (int i = 0; i < 16; i++) if (data[8 * i +: 8] != input_frame.data[i]) return;
      fail($sformatf("the FAS word of input frame MFAS %02x went out without tx_frame", data[55:48]));
    endfunction

    function void open_frame(bit [127:0] data);
      frame_open = 1;
      word = 0;
      frame_mfas = int'(data[55:48]);
      record = source.find(frame_mfas);
      lost_mfas = flywheel_known ? (lost_mfas + 1) % 256 : frame_mfas;
      lost_omfi = flywheel_known ? (lost_omfi + 1) % layout.multiframe : -1;
      normal_possible = (record != null) && allow_normal;
      if (normal_possible) input_bytes = record.data;
      lost_possible = allow_lost;
      if (normal_possible) frame_omfi = record.omfi;
      else frame_omfi = lost_omfi;
      normal_bad = !normal_possible;
      lost_bad = !lost_possible;
      normal_note = normal_possible ? "" : (allow_normal ? "no input frame with this MFAS" : "not expected");
      lost_note = lost_possible ? "" : "not expected";
      read_omfi = -1;
      for (int t = 0; t < SLOTS; t++) begin
        miss_normal[t] = 0;
        miss_lost[t] = 0;
        for (int m = 0; m < MODES; m++) off_pattern[t][m] = 0;
      end
      if (frame_omfi == 0) boundary();
    endfunction

    function void note_normal(int offset, int expected, int got, string what);
      if (!normal_bad)
        normal_note = $sformatf("%s at byte %0d (row %0d column %0d): expected %02x, got %02x",
                                what, offset, offset / (16 * row_words),
                                (offset % (16 * row_words)) + 1, expected, got);
      normal_bad = 1;
    endfunction

    function void note_lost(int offset, int expected, int got, string what);
      if (!lost_bad)
        lost_note = $sformatf("%s at byte %0d (row %0d column %0d): expected %02x, got %02x",
                              what, offset, offset / (16 * row_words),
                              (offset % (16 * row_words)) + 1, expected, got);
      lost_bad = 1;
    endfunction

    function int lost_set(int t);
      return (1 << MODE_AIS) | (candidates[t] & ~1);
    endfunction

    function void check_overhead(int offset, int row, int column, int got);
      int slot;
      int owner;
      int expected;
      bit jc_place;
      // tributary slot overhead of the slot numbered by OMFI
      slot = frame_omfi;
      owner = (slot >= 0 && slot < SLOTS) ? slot_owner[slot] : -1;
      jc_place = (row <= 2 && column >= 15 && owner >= 0);
      if (jc_place && highest[owner] == slot && known[owner]) begin
        jc_out[owner][(column == 16 ? 0 : 3) + row] = 8'(got);
        if (normal_possible) jc_in[owner][(column == 16 ? 0 : 3) + row] = input_bytes[offset];
        jc_pending[owner] = 1;
      end

      if (normal_possible) begin
        expected = input_bytes[offset];
        if (jc_place && (highest[owner] == slot || candidates[owner] != 1)) begin
          // judged with the whole multiframe
        end
        else if (got != expected && !normal_bad) begin
          note_normal(offset, expected, got, "overhead");
        end
      end

      if (lost_possible) begin
        expected = 0;
        if (row == 0 && column <= 3) expected = 8'hF6;
        else if (row == 0 && column <= 6) expected = 8'h28;
        else if (row == 0 && column == 7) expected = lost_mfas;
        else if (row == 3 && column == 16) expected = (lost_omfi < 0) ? got : lost_omfi;
        else if (row == 3 && column == 15) begin
          if (lost_mfas == 0) expected = 8'h21;
          else if (lost_mfas >= 2 && lost_mfas < 2 + SLOTS) expected = msi(lost_mfas - 2);
        end
        if (jc_place && column == 16) begin
          // inserted JC, judged with the multiframe
        end
        else if (got != expected && !lost_bad) begin
          note_lost(offset, expected, got, "overhead while the frame is lost");
        end
      end
      if (row == 3 && column == 16) read_omfi = got;
    endfunction

    function void check_word(bit [127:0] data);
      int row;
      int offset;
      int slot;
      int owner;
      int got;
      int expected;
      int set;
      bit data_word;
      longint pass_word;
      row = word / row_words;
      for (int lane = 0; lane < 16; lane++) begin
        offset = 16 * word + lane;
        got = int'(data[8 * lane +: 8]);
        slot = byte_slot[offset];
        if (slot == -1) begin
          check_overhead(offset, row, lane + 1, got);
          continue;
        end
        owner = (slot >= 0) ? slot_owner[slot] : -1;
        if (owner < 0) begin
          if (normal_possible && !normal_bad && got != input_bytes[offset])
            note_normal(offset, input_bytes[offset], got, slot == -2 ? "fixed stuff" : "unused slot");
          if (lost_possible && !lost_bad && got != 0)
            note_lost(offset, 0, got, slot == -2 ? "fixed stuff" : "unused slot");
          continue;
        end
        if (!known[owner] || frame_omfi < 0) begin
          if (normal_possible && !normal_bad && got != input_bytes[offset])
            note_normal(offset, input_bytes[offset], got, $sformatf("tributary %0d before its position is known", owner));
          continue;
        end
        pass_word = longint'(frame_omfi) * passes + byte_pass[offset] + 1;
        data_word = (pass_word * cm_force[owner]) % pm < cm_force[owner];
        // the MFAS that follows a FAS found in a free-phase replacement
        if (data_word && lo_mfas[owner] < 0 && position[owner] == 6) lo_mfas[owner] = got;
        if (normal_possible) begin
          set = candidates[owner];
          for (int m = 0; m < MODES; m++) begin
            if (!set[m]) continue;
            if (m == MODE_TRAFFIC) expected = input_bytes[offset];
            else if (!synced[owner]) begin
              if (data_word && !in_alphabet(m, got)) begin
                strays[owner][m]++;
                if (strays[owner][m] > 2) miss_normal[owner] |= 1 << m;
              end
              else if (!data_word && got != 0) miss_normal[owner] |= 1 << m;
              // an ODUk replacement leaves its pattern only in 14 bytes of
              // row 0 of each LO frame, and a frame meets at most two of them
              if (data_word && m <= MODE_LCK && got != pattern_byte(m)) begin
                off_pattern[owner][m]++;
                if (off_pattern[owner][m] > 28) miss_normal[owner] |= 1 << m;
              end
              continue;
            end
            else if (data_word) expected = replacement_byte(m, position[owner], lo_mfas[owner]);
            else expected = 0;
            if (data_word && m >= MODE_LOCAL_FAULT && set == (1 << m) && position[owner] == PSI_POSITION && lo_mfas[owner] % 256 == 2) begin
              csf_checked[owner]++;
              if (got != expected)
                fail($sformatf("tributary %0d %s: PSI[2] reads %02x at LO MFAS %0d, expected %02x", owner, mode_name(m), got, lo_mfas[owner], expected));
            end
            if (got != expected) begin
              if (((miss_normal[owner] >> m) & 1) == 0 && verbose)
                $display("%t %s: tributary %0d leaves %s at byte %0d of frame MFAS %02x, %s, LO position %0d: expected %02x, got %02x",
                         $realtime, name, owner, mode_name(m), offset, frame_mfas, data_word ? "data" : "stuff", position[owner], expected, got);
              miss_normal[owner] |= 1 << m;
            end
          end
          if (!synced[owner] && data_word) begin
            recent[owner] = {recent[owner][39:0], 8'(got)};
            if (recent[owner] == 48'hF6F6F6282828 && (set & ~1) != 0) begin
              // the next data byte is the MFAS of the replacement
              synced[owner] = 1;
              position[owner] = 5;
              lo_mfas[owner] = -1;
            end
          end
        end
        if (lost_possible) begin
          set = lost_set(owner);
          for (int m = 1; m < MODES; m++) begin
            if (!set[m]) continue;
            expected = data_word ? replacement_byte(m, position[owner], lo_mfas[owner]) : 0;
            if (got != expected) begin
              if (miss_lost[owner] == 0 && lost_note == "")
                lost_note = $sformatf("tributary %0d %s %s at byte %0d, LO position %0d: expected %02x, got %02x",
                                      owner, mode_name(m), data_word ? "data" : "stuff", offset, position[owner], expected, got);
              miss_lost[owner] |= 1 << m;
            end
          end
        end
        if (data_word) begin
          position[owner]++;
          if (position[owner] == LO_FRAME_BYTES) begin
            position[owner] = 0;
            lo_mfas[owner] = (lo_mfas[owner] + 1) % 256;
          end
        end
      end
    endfunction

    function int pattern_byte(int mode);
      if (mode == MODE_OCI) return 8'h66;
      if (mode == MODE_LCK) return 8'h55;
      return 8'hFF;
    endfunction

    function bit in_alphabet(int mode, int value);
      if (value == 8'h00 || value == 8'hF6 || value == 8'h28) return 1;
      case (mode)
        MODE_AIS: return value == 8'hFF;
        MODE_OCI: return value == 8'h66;
        MODE_LCK: return value == 8'h55;
        MODE_LOCAL_FAULT: return value == 8'h4B || value == 8'h01 || value == 8'h07 || value == CLIENT_SIGNAL_FAIL;
        MODE_NOS: return value == 8'hBC || value == 8'h55 || value == 8'hBF || value == 8'h45 || value == 8'h05 || value == CLIENT_SIGNAL_FAIL;
        default: return 0;
      endcase
    endfunction

    function void close_frame(bit irregular);
      int verdict;
      bit normal_ok;
      bit lost_ok;
      int left;
      string text;
      normal_ok = !normal_bad;
      lost_ok = !lost_bad;
      text = "";
      for (int t = 0; t < SLOTS; t++) begin
        if (!known[t]) continue;
        if (normal_possible && (candidates[t] & ~miss_normal[t]) == 0) begin
          if (normal_ok) text = $sformatf("tributary %0d matches none of %s (missed %s)", t, mask_names(candidates[t]), mask_names(miss_normal[t]));
          normal_ok = 0;
        end
        if (lost_possible && (lost_set(t) & ~miss_lost[t]) == 0) lost_ok = 0;
      end
      if (normal_possible && normal_ok == 0 && normal_note == "") normal_note = text;
      if (irregular) verdict = FRAME_MIXED;
      else if (normal_ok) verdict = FRAME_NORMAL;
      else if (lost_ok) verdict = FRAME_LOST;
      else verdict = FRAME_MIXED;

      if (verbose)
        $display("%t %s: frame MFAS %02x OMFI %0d: %s%s%s", $realtime, name, frame_mfas, frame_omfi,
                 verdict == FRAME_NORMAL ? "as input" : verdict == FRAME_LOST ? "lost" : "mixed",
                 verdict == FRAME_MIXED ? {" / input: ", normal_note, " / lost: ", lost_note} : "",
                 irregular ? " (irregular length)" : "");
      if (verdict == FRAME_MIXED && !allow_mixed) begin
        fail($sformatf("frame MFAS %02x matches neither the input (%s) nor the lost-frame signal (%s)%s",
                       frame_mfas, normal_note, lost_note, irregular ? ", and its length is irregular" : ""));
      end

      if (verdict == FRAME_NORMAL) begin
        frames_normal++;
        for (int t = 0; t < SLOTS; t++) begin
          if (slot_owner_count(t) == 0) continue;
          if (!known[t]) begin
            known[t] = 1;
            mode[t] = MODE_TRAFFIC;
            candidates[t] = 1;
            jc_taken[t] = 0;
            jc_pending[t] = 0;
            // the design knows no Cm until it has decoded a JC of the tributary
            cm_force[t] = 0;
            cm_next[t] = 0;
            jc_decoded[t] = 0;
            cm_known[t] = 0;
            position[t] = record.position_end[t];
            lo_mfas[t] = record.lo_frame_end[t] % 256;
            continue;
          end
          left = candidates[t] & ~miss_normal[t];
          candidates[t] = left;
          if (left == 1) begin
            position[t] = record.position_end[t];
            lo_mfas[t] = record.lo_frame_end[t] % 256;
            if (cm_known[t]) cm_force[t] = record.cm[t];
          end
        end
      end
      else if (verdict == FRAME_LOST) begin
        frames_lost++;
        for (int t = 0; t < SLOTS; t++) if (known[t]) lost_mode_seen[t] |= lost_set(t) & ~miss_lost[t];
      end
      else begin
        frames_mixed++;
      end

      for (int t = 0; t < SLOTS; t++) begin
        if (jc_pending[t]) begin
          jc_pending[t] = 0;
          jc_taken[t] = (verdict != FRAME_MIXED);
          jc_kind[t] = verdict;
          jc_in_cm[t] = normal_possible ? record.cm[t] : -1;
          if (verdict == FRAME_NORMAL) begin
            cm_next[t] = record.cm_next[t];
            jc_decoded[t] = 1;
          end
        end
      end
      flywheel_known = 1;
      if (verdict == FRAME_NORMAL) begin
        lost_mfas = record.mfas;
        lost_omfi = record.omfi;
      end
      else begin
        lost_mfas = frame_mfas;
        lost_omfi = (read_omfi >= 0) ? read_omfi : frame_omfi;
      end
    endfunction

    function int slot_owner_count(int t);
      int count;
      count = 0;
      foreach (slot_owner[slot]) if (slot_owner[slot] == t) count++;
      return count;
    endfunction

    // the signal that the multiframe in progress has shown so far
    function int current_mode(int t);
      if (candidates[t] != 0 && (candidates[t] & (candidates[t] - 1)) == 0) return first_mode(candidates[t], mode[t]);
      return mode[t];
    endfunction

    function int first_mode(int mask, int prefer);
      if (mask[prefer]) return prefer;
      for (int m = 0; m < MODES; m++) if (mask[m]) return m;
      return prefer;
    endfunction

    // start of the multiframe: close the previous one, open the next
    function void boundary();
      int decided;
      int status;
      int next;
      bit through;
      multiframes++;
      for (int t = 0; t < SLOTS; t++) begin
        if (!known[t]) continue;
        decided = first_mode(candidates[t], mode[t]);
        if (decided != mode[t]) begin
          if (decided == MODE_TRAFFIC && !through_last[t])
            fail($sformatf("tributary %0d returned to traffic without a multiframe that passed the incoming JC", t));
          mode[t] = decided;
          changed_at[t] = multiframes;
        end
        through_now[t] = 0;
        next = cm_force[t];
        if (jc_taken[t]) begin
          through = 1;
          for (int i = 0; i < 6; i++) if (jc_out[t][i] != jc_in[t][i]) through = 0;
          status = jc_decode(jc_out[t][0], jc_out[t][1], jc_out[t][2], cm_force[t], next);
          if (jc_kind[t] == FRAME_LOST) begin
            if (status != 0 || jc_out[t][3] != 0 || jc_out[t][4] != 0 || jc_out[t][5] != 0)
              fail($sformatf("tributary %0d: JC written while the frame is lost is bad (status %0d, bytes %p)", t, status, jc_out[t]));
            else if (next != cm_force[t])
              fail($sformatf("tributary %0d: JC while the frame is lost announces %0d, Cm in force %0d", t, next, cm_force[t]));
            cm_next[t] = next;
          end
          else if (mode[t] == MODE_TRAFFIC) begin
            if (!through) fail($sformatf("tributary %0d in traffic: JC not passed through (%p against %p)", t, jc_out[t], jc_in[t]));
          end
          else if (through) begin
            through_now[t] = 1;
            if (verbose)
              $display("%t %s: tributary %0d passes the incoming JC with output and incoming Cm %0d, after %0d multiframes of unequal Cm",
                       $realtime, name, t, cm_force[t], unequal_after_release[t]);
            if (jc_in_cm[t] != cm_force[t])
              fail($sformatf("tributary %0d: incoming JC passed through while the output Cm %0d differs from the incoming Cm %0d", t, cm_force[t], jc_in_cm[t]));
          end
          else begin
            if (allowed[t][MODE_TRAFFIC] && jc_in_cm[t] != cm_force[t]) unequal_after_release[t]++;
            if (status != 0)
              fail($sformatf("tributary %0d: inserted JC bad (status %0d, bytes %p, Cm in force %0d)", t, status, jc_out[t], cm_force[t]));
            else if (jc_out[t][3] != 0 || jc_out[t][4] != 0 || jc_out[t][5] != 0)
              fail($sformatf("tributary %0d: JC4 to JC6 not zero while inserting (%p)", t, jc_out[t]));
            else if (next > cm_force[t] + 1 || next < cm_force[t] - 1)
              fail($sformatf("tributary %0d: inserted Cm steps from %0d to %0d", t, cm_force[t], next));
            else if (toward_nominal[t]) check_toward_nominal(t, next);
            if (status == 0) cm_next[t] = next;
          end
        end
        jc_taken[t] = 0;
        if (mode[t] != MODE_TRAFFIC && !synced[t])
          fail($sformatf("tributary %0d: no LO FAS in a multiframe replaced with %s", t, mode_name(mode[t])));
        log_tributary.push_back(t);
        log_mode.push_back(mode[t]);
        log_cm.push_back(cm_force[t]);
        cm_force[t] = cm_next[t];
        if (jc_decoded[t]) cm_known[t] = 1;
        if (landing_position[t] >= 0) begin
          position[t] = landing_position[t];
          lo_mfas[t] = landing_mfas[t];
          landing_position[t] = -1;
        end
        through_last[t] = through_now[t];
        candidates[t] = (1 << mode[t]) | allowed[t];
        if (through_last[t]) candidates[t] = 1;
        if (free_phase[t] && mode[t] == MODE_TRAFFIC && candidates[t] != 1) begin
          synced[t] = 0;
          recent[t] = '0;
          for (int m = 0; m < MODES; m++) strays[t][m] = 0;
        end
      end
    endfunction

    function void check_toward_nominal(int t, int next);
      csf_tributary tributary;
      int low;
      int high;
      tributary = config_of[t];
      if (tributary == null) return;
      low = tributary.nominal_integer;
      high = (tributary.nominal_fraction == 0) ? low : low + 1;
      if (cm_force[t] < low && next != cm_force[t] + 1)
        fail($sformatf("tributary %0d: inserted Cm %0d below nominal does not step up (%0d)", t, cm_force[t], next));
      if (cm_force[t] > high && next != cm_force[t] - 1)
        fail($sformatf("tributary %0d: inserted Cm %0d above nominal does not step down (%0d)", t, cm_force[t], next));
      if (cm_force[t] >= low && cm_force[t] <= high && (next < low || next > high))
        fail($sformatf("tributary %0d: inserted Cm leaves the nominal pair (%0d to %0d)", t, cm_force[t], next));
    endfunction
  endclass

endpackage
