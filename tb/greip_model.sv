package greip_model;

  localparam int SLICES = 4;
  localparam int QUADS = 256;
  localparam int COLUMNS = 1024;
  localparam int BEATS = 64;
  localparam int SETS = 7;
  localparam int WORDS = 12;
  localparam int ROW_BEATS = 512;
  localparam int PASS_CYCLES = QUADS * WORDS;

  typedef bit [31:0] slice_row_t [QUADS];
  typedef bit [31:0] quad_row_t [COLUMNS];
  typedef bit [63:0] feature_row_t [COLUMNS];

  typedef struct packed {
    bit [2:0] kset;
    bit [31:0] border;
    bit [3:0][7:0] base;
    bit [3:0][2:0] shift;
    bit [7:0][7:0] scale;
    bit [7:0][4:0] rq_shift;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t s;
    s.kset = 3'd0;
    s.border = 32'd0;
    s.base = {8'd224, 8'd192, 8'd128, 8'd0};
    s.shift = {3'd4, 3'd3, 3'd1, 3'd0};
    for (int k = 0; k < 8; k++) begin
      s.scale[k] = 8'd1;
      s.rq_shift[k] = 5'd0;
    end
    return s;
  endfunction

  function automatic bit [7:0] compand(settings_t s, bit [9:0] pixel);
    int segment;
    int knee;
    int value;
    if (pixel < 128) segment = 0;
    else if (pixel < 256) segment = 1;
    else if (pixel < 512) segment = 2;
    else segment = 3;
    knee = (segment == 0) ? 0 : (64 << segment);
    value = int'(s.base[segment]) + ((int'(pixel) - knee) >> s.shift[segment]);
    return (value > 255) ? 8'd255 : value[7:0];
  endfunction

  function automatic bit [7:0] requantize(int sum, bit [7:0] scale, bit [4:0] shift);
    int product;
    int rounding;
    int value;
    rounding = (shift == 0) ? 0 : (1 << (shift - 1));
    product = sum * int'({24'd0, scale});
    value = (product + rounding) >>> shift;
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return value[7:0];
  endfunction

  // xorshift, so that every simulator draws the same stimulus
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  class frame_record;
    int number;
    settings_t settings;
    bit [191:0] weights [WORDS];
    int kernel [8][3][3][4];
    quad_row_t rows [$];
    longint row_cycle [$];
    bit closed;
    int rows_out;
    int rows_dropped;
    bit status_out;

    function void unpack_kernel();
      for (int k = 0; k < 8; k++)
        for (int ky = 0; ky < 3; ky++)
          for (int kx = 0; kx < 3; kx++)
            for (int c = 0; c < 4; c++) begin
              int word_index;
              int lane;
              bit [7:0] weight;
              word_index = 4 * (2 - ky) + c;
              lane = 8 * kx + k;
              weight = weights[word_index][8*lane+:8];
              kernel[k][ky][kx][c] = int'($signed(weight));
            end
    endfunction

    function bit [31:0] quad(int r, int x);
      if (r < 0 || r >= rows.size() || x < 0 || x >= COLUMNS) return settings.border;
      return rows[r][x];
    endfunction

    function void features(int o, ref feature_row_t words);
      for (int x = 0; x < COLUMNS; x++) begin
        bit [31:0] window [3][3];
        for (int ky = 0; ky < 3; ky++)
          for (int kx = 0; kx < 3; kx++)
            window[ky][kx] = quad(o + ky - 1, x + kx - 1);
        for (int k = 0; k < 8; k++) begin
          int sum;
          sum = 0;
          for (int ky = 0; ky < 3; ky++)
            for (int kx = 0; kx < 3; kx++)
              for (int c = 0; c < 4; c++)
                sum += kernel[k][ky][kx][c] * int'({24'd0, window[ky][kx][8*c+:8]});
          words[x][8*k+:8] = requantize(sum, settings.scale[k], settings.rq_shift[k]);
        end
      end
    endfunction
  endclass

  class model;

    // weight store, which reset does not clear
    bit [191:0] store [SETS][WORDS];
    bit store_known [SETS][WORDS];

    settings_t staged;
    frame_record frames [$];
    frame_record open_frame;
    int frame_count;

    // status counters since the last status beat
    int line_errors;
    int discarded;
    int rejected;
    int overruns;

    // parser
    bit hunting;
    bit discarding;
    bit in_packet;
    bit [31:0] header;
    bit [31:0] packet_data [6];
    int data_count;

    // ingest of each slice
    bit aligned [SLICES];
    bit parity [SLICES];
    bit line_open [SLICES];
    bit line_long [SLICES];
    int line_beats [SLICES];
    bit [79:0] line_buffer [SLICES][BEATS];
    bit [79:0] first_line [SLICES][BEATS];
    slice_row_t slice_rows [SLICES][$];
    longint slice_row_cycle [SLICES][$];
    longint beat_cycle [SLICES];
    bit hold_full [SLICES];
    bit empty_frames;

    // output side
    int out_frame;
    int row_position;
    bit [127:0] row_beats [ROW_BEATS];
    longint row_beat_cycle [ROW_BEATS];
    int overrun_policy [string];
    bit dropped_rows [string];
    int drops_counted [int];
    int deferred_rejects [int];
    int repeat_first [string];
    int repeat_count [string];
    bit in_reset;
    longint cycle;

    // results
    int row_cycles_max;
    int rows_checked;
    int status_checked;
    int line_errors_reported;
    string problem;

    function new();
      for (int s = 0; s < SETS; s++)
        for (int j = 0; j < WORDS; j++)
          store_known[s][j] = 0;
      reset();
      row_cycles_max = 0;
      rows_checked = 0;
      status_checked = 0;
      line_errors_reported = 0;
    endfunction

    function void reset();
      staged = reset_settings();
      frames.delete();
      open_frame = null;
      frame_count = 0;
      line_errors = 0;
      discarded = 0;
      rejected = 0;
      overruns = 0;
      hunting = 1;
      discarding = 0;
      in_packet = 0;
      data_count = 0;
      for (int s = 0; s < SLICES; s++) begin
        aligned[s] = 0;
        parity[s] = 0;
        line_open[s] = 0;
        line_long[s] = 0;
        line_beats[s] = 0;
        slice_rows[s].delete();
        slice_row_cycle[s].delete();
        beat_cycle[s] = 0;
        hold_full[s] = 0;
      end
      out_frame = 0;
      row_position = 0;
      overrun_policy.delete();
      dropped_rows.delete();
      drops_counted.delete();
      deferred_rejects.delete();
      repeat_first.delete();
      repeat_count.delete();
      in_reset = 0;
    endfunction

    function void note_problem(string text);
      if (problem == "") problem = text;
    endfunction

    function bit set_in_use(int set);
      foreach (frames[i])
        if (int'(frames[i].settings.kset) == set && !frames[i].status_out) return 1;
      return 0;
    endfunction

    // sequencer words, in the order the array takes them

    function void seq_word(bit [31:0] data, bit first, bit last);
      if (in_reset) return;
      if (first) begin
        if (in_packet) rejected++;
        hunting = 0;
        discarding = 0;
        in_packet = 0;
        decode_header(data, last);
        return;
      end
      if (hunting) return;
      if (discarding) begin
        if (last) discarding = 0;
        return;
      end
      if (!in_packet) begin
        note_problem($sformatf("word %h without seq_first outside a packet", data));
        return;
      end
      packet_data[data_count] = data;
      data_count++;
      if (data_count == needed_words(header)) begin
        in_packet = 0;
        if (!last) begin
          rejected++;
          discarding = 1;
        end else begin
          execute();
        end
      end else if (last) begin
        in_packet = 0;
        rejected++;
      end
    endfunction

    function int needed_words(bit [31:0] word);
      case (word[31:28])
        4'd3: return 1;
        4'd4: return 6;
        default: return 0;
      endcase
    endfunction

    function bit header_valid(bit [31:0] word);
      case (word[31:28])
        4'd1, 4'd2: return 1;
        4'd3: return register_known(word[7:0]);
        4'd4: return word[10:8] != 3'd7 && word[3:0] <= 4'd11;
        default: return 0;
      endcase
    endfunction

    function bit register_known(bit [7:0] address);
      return address == 8'h00 || address == 8'h04 || (address >= 8'h08 && address <= 8'h0B) || (address >= 8'h10 && address <= 8'h17);
    endfunction

    function void decode_header(bit [31:0] word, bit last);
      header = word;
      data_count = 0;
      if (!header_valid(word)) begin
        rejected++;
        discarding = !last;
        return;
      end
      if (needed_words(word) == 0) begin
        if (last) execute();
        else begin
          rejected++;
          discarding = 1;
        end
        return;
      end
      if (last) begin
        rejected++;
        return;
      end
      in_packet = 1;
    endfunction

    function void execute();
      case (header[31:28])
        4'd1: frame_start();
        4'd2: frame_end();
        4'd3: register_write(header[7:0], packet_data[0]);
        4'd4: weight_write(int'(header[10:8]), int'(header[3:0]), {packet_data[5], packet_data[4], packet_data[3], packet_data[2], packet_data[1], packet_data[0]});
        default: ;
      endcase
    endfunction

    function void register_write(bit [7:0] address, bit [31:0] value);
      if (address == 8'h00) begin
        if (value[2:0] == 3'd7) begin
          rejected++;
          return;
        end
        staged.kset = value[2:0];
      end else if (address == 8'h04) begin
        staged.border = value;
      end else if (address >= 8'h08 && address <= 8'h0B) begin
        staged.base[address - 8'h08] = value[7:0];
        staged.shift[address - 8'h08] = value[10:8];
      end else begin
        staged.scale[address - 8'h10] = value[7:0];
        staged.rq_shift[address - 8'h10] = value[12:8];
      end
    endfunction

    function void weight_write(int set, int word, bit [191:0] value);
      if (set_in_use(set)) begin
        discarded++;
        return;
      end
      store[set][word] = value;
      store_known[set][word] = 1;
    endfunction

    function void frame_start();
      frame_record f;
      if (open_frame != null) begin
        rejected++;
        close_frame();
      end
      f = new();
      frame_count++;
      f.number = frame_count;
      f.settings = staged;
      for (int j = 0; j < WORDS; j++) begin
        if (!store_known[staged.kset][j]) note_problem($sformatf("frame %0d uses set %0d word %0d, never written", f.number, staged.kset, j));
        f.weights[j] = store[staged.kset][j];
      end
      f.unpack_kernel();
      frames.push_back(f);
      open_frame = f;
      for (int s = 0; s < SLICES; s++) begin
        line_open[s] = 0;
        parity[s] = 0;
        aligned[s] = 0;
      end
    endfunction

    function void frame_end();
      if (open_frame == null) begin
        rejected++;
        return;
      end
      close_frame();
    endfunction

    // a half row dropped by the close counts once per slice, and so does a line
    // still open whose last beat came at least 16 cycles before. Complete rows
    // that not every slice has are discarded without an error
    function void close_frame();
      for (int s = 0; s < SLICES; s++) begin
        if (line_open[s] && !line_long[s]) begin
          if ((parity[s] == 1 || line_beats[s] != BEATS) && cycle - beat_cycle[s] < 16)
            note_problem($sformatf("frame %0d closed inside a line of slice %0d", open_frame.number, s));
          else
            line_errors++;
        end else if (parity[s] == 1) begin
          line_errors++;
        end
        line_open[s] = 0;
        parity[s] = 0;
        slice_rows[s].delete();
        slice_row_cycle[s].delete();
      end
      if (open_frame.rows.size() == 0 && !empty_frames) note_problem($sformatf("frame %0d closed without a row", open_frame.number));
      open_frame.closed = 1;
      open_frame = null;
    endfunction

    // pixel beats, in the cycle the array samples them

    function void pixel_beat(int s, bit first, bit frame, bit [79:0] data);
      if (in_reset) return;
      beat_cycle[s] = cycle;
      if (first) begin
        end_line(s);
        if (frame) begin
          aligned[s] = 1;
          parity[s] = 0;
        end
        if (open_frame != null && aligned[s]) begin
          if (hold_full[s]) begin
            line_errors++;
          end else begin
            line_open[s] = 1;
            line_long[s] = 0;
            line_beats[s] = 0;
          end
        end
      end
      if (!line_open[s]) return;
      if (line_beats[s] == BEATS) begin
        if (parity[s] == 1) note_problem($sformatf("slice %0d: beat after a complete second line", s));
        if (!line_long[s]) line_errors++;
        line_long[s] = 1;
        return;
      end
      line_buffer[s][line_beats[s]] = data;
      line_beats[s]++;
      if (line_beats[s] == BEATS && parity[s] == 1) begin
        complete_row(s);
        line_open[s] = 0;
        parity[s] = 0;
      end
    endfunction

    // a line of the even parity is judged when the next one starts
    function void end_line(int s);
      if (!line_open[s]) return;
      line_open[s] = 0;
      if (line_long[s]) return;
      if (line_beats[s] < BEATS) begin
        line_errors++;
        return;
      end
      first_line[s] = line_buffer[s];
      parity[s] = 1;
    endfunction

    function void complete_row(int s);
      slice_row_t row;
      for (int q = 0; q < QUADS; q++) begin
        bit [9:0] p [4];
        p[0] = first_line[s][q / 4][20*(q%4)+:10];
        p[1] = first_line[s][q / 4][20*(q%4)+10+:10];
        p[2] = line_buffer[s][q / 4][20*(q%4)+:10];
        p[3] = line_buffer[s][q / 4][20*(q%4)+10+:10];
        for (int c = 0; c < 4; c++)
          row[q][8*c+:8] = compand(open_frame.settings, p[c]);
      end
      slice_rows[s].push_back(row);
      slice_row_cycle[s].push_back(cycle);
      merge_rows();
    endfunction

    function void merge_rows();
      quad_row_t row;
      longint last;
      for (int s = 0; s < SLICES; s++)
        if (slice_rows[s].size() == 0) return;
      last = 0;
      for (int s = 0; s < SLICES; s++) begin
        slice_row_t part;
        longint done;
        part = slice_rows[s][0];
        slice_rows[s].delete(0);
        done = slice_row_cycle[s].pop_front();
        for (int q = 0; q < QUADS; q++)
          row[QUADS*s+q] = part[q];
        if (done > last) last = done;
      end
      open_frame.rows.push_back(row);
      open_frame.row_cycle.push_back(last);
    endfunction

    // overrun expectations: 1 allows a flagged row, 2 requires one

    function void expect_overrun(int number, int row, int policy);
      overrun_policy[$sformatf("%0d.%0d", number, row)] = policy;
    endfunction

    function int policy_of(int number, int row);
      string key;
      key = $sformatf("%0d.%0d", number, row);
      if (overrun_policy.exists(key)) return overrun_policy[key];
      return 0;
    endfunction

    // a row dropped whole never reaches the link and counts as an overrun in the
    // status beat of frame counted_in, the first one sent after the drop
    function void expect_dropped(int number, int row, int counted_in);
      dropped_rows[$sformatf("%0d.%0d", number, row)] = 1;
      if (drops_counted.exists(counted_in)) drops_counted[counted_in]++;
      else drops_counted[counted_in] = 1;
    endfunction

    // words read while test_mode is high repeat the word read before them,
    // because the feature buffer is not enabled and its read data hold
    function void expect_repeat(int number, int row, int first, int count);
      repeat_first[$sformatf("%0d.%0d", number, row)] = first;
      repeat_count[$sformatf("%0d.%0d", number, row)] = count;
    endfunction

    function void row_words(frame_record f, ref feature_row_t words);
      string key;
      f.features(f.rows_out, words);
      key = $sformatf("%0d.%0d", f.number, f.rows_out);
      if (!repeat_first.exists(key)) return;
      for (int w = repeat_first[key]; w < repeat_first[key] + repeat_count[key]; w++)
        words[w] = words[repeat_first[key] - 1];
    endfunction

    function void skip_dropped(frame_record f);
      while (f.rows_out < f.rows.size() && dropped_rows.exists($sformatf("%0d.%0d", f.number, f.rows_out))) begin
        f.rows_out++;
        f.rows_dropped++;
      end
    endfunction

    // a frame start that waits is rejected at its capture, which can come after
    // the status beat of frame number although the model took the word before it
    function void defer_rejected(int number);
      if (deferred_rejects.exists(number)) deferred_rejects[number]++;
      else deferred_rejects[number] = 1;
    endfunction

    function int drops_in(int number);
      return drops_counted.exists(number) ? drops_counted[number] : 0;
    endfunction

    function int rejects_deferred(int number);
      return deferred_rejects.exists(number) ? deferred_rejects[number] : 0;
    endfunction

    // ISP beats, in the order the array sends them; returns a mismatch or ""

    function frame_record sending_frame();
      if (out_frame >= frames.size()) return null;
      return frames[out_frame];
    endfunction

    function bit row_ready(frame_record f);
      if (f.closed) return f.rows_out < f.rows.size();
      return f.rows_out + 1 < f.rows.size();
    endfunction

    function string isp_beat(bit [127:0] data, bit first, bit last, bit error);
      frame_record f;
      f = sending_frame();
      if (first && last) begin
        if (row_position != 0) return $sformatf("status beat at beat %0d of a row", row_position);
        if (f != null) skip_dropped(f);
        if (error) return "isp_error on a status beat";
        return status_beat(data);
      end
      if (error && !last) return "isp_error without isp_last";
      if (first) begin
        if (f != null) skip_dropped(f);
        if (row_position != 0) return $sformatf("isp_first at beat %0d of a row", row_position);
        if (f == null) return "feature row with no frame open";
        if (f.rows_out == f.rows.size() && f.closed) return $sformatf("feature row %0d of frame %0d where its status beat belongs", f.rows_out, f.number);
        if (!row_ready(f)) return $sformatf("feature row %0d of frame %0d before its input rows are complete", f.rows_out, f.number);
        if (f.rows_out + 1 < f.rows.size()) begin
          int latency;
          latency = int'(cycle - f.row_cycle[f.rows_out + 1]);
          if (latency > row_cycles_max) row_cycles_max = latency;
        end
      end else if (row_position == 0) begin
        return "beat without isp_first outside a row";
      end
      row_beats[row_position] = data;
      row_beat_cycle[row_position] = cycle;
      row_position++;
      if (last != (row_position == ROW_BEATS)) return $sformatf("isp_last %0d at beat %0d", last, row_position - 1);
      if (last) begin
        row_position = 0;
        return finish_row(f, error);
      end
      return "";
    endfunction

    function string finish_row(frame_record f, bit error);
      feature_row_t words;
      int policy;
      int first_bad;
      row_words(f, words);
      policy = policy_of(f.number, f.rows_out);
      first_bad = -1;
      for (int w = 0; w < COLUMNS; w++)
        if (row_beats[w / 2][64*(w%2)+:64] != words[w]) begin
          first_bad = w;
          break;
        end
      if (error) begin
        if (policy == 0) return $sformatf("frame %0d row %0d flagged with isp_error, no overrun possible", f.number, f.rows_out);
        if (first_bad >= 0)
          for (int w = first_bad; w < COLUMNS; w++)
            if (row_beats[w / 2][64*(w%2)+:64] != 64'd0 && row_beats[w / 2][64*(w%2)+:64] != words[w])
              return $sformatf("frame %0d row %0d overrun: word %0d is %h, expected %h or zero after the first lost word %0d", f.number, f.rows_out, w, row_beats[w / 2][64*(w%2)+:64], words[w], first_bad);
        if (first_bad >= 0)
          for (int w = first_bad; w < COLUMNS; w++)
            if (row_beats[w / 2][64*(w%2)+:64] != 64'd0)
              return $sformatf("frame %0d row %0d overrun: word %0d is %h after the lost word %0d", f.number, f.rows_out, w, row_beats[w / 2][64*(w%2)+:64], first_bad);
        overruns++;
      end else begin
        if (policy == 2) return $sformatf("frame %0d row %0d should carry isp_error", f.number, f.rows_out);
        if (first_bad >= 0) begin
          int wrong [SLICES] = '{default: 0};
          for (int w = 0; w < COLUMNS; w++)
            if (row_beats[w / 2][64*(w%2)+:64] != words[w]) wrong[w / QUADS]++;
          return $sformatf("frame %0d row %0d word %0d (slice %0d quad %0d, beat %0d at cycle %0d): got %h, expected %h; wrong words by slice %0d %0d %0d %0d",
                           f.number, f.rows_out, first_bad, first_bad / QUADS, first_bad % QUADS, first_bad / 2,
                           row_beat_cycle[first_bad / 2], row_beats[first_bad / 2][64*(first_bad%2)+:64], words[first_bad],
                           wrong[0], wrong[1], wrong[2], wrong[3]);
        end
      end
      f.rows_out++;
      rows_checked++;
      return "";
    endfunction

    function bit [15:0] saturate(int count);
      return (count > 16'hFFFF) ? 16'hFFFF : count[15:0];
    endfunction

    function bit [127:0] status_expected(frame_record f);
      int sent;
      int overrun_rows;
      int rejected_now;
      sent = f.rows.size() - f.rows_dropped;
      overrun_rows = overruns + drops_in(f.number);
      rejected_now = rejected - rejects_deferred(f.number);
      return {32'd0, saturate(rejected_now), saturate(discarded), saturate(line_errors), saturate(overrun_rows), saturate(sent), saturate(f.number)};
    endfunction

    function string status_beat(bit [127:0] data);
      frame_record f;
      bit [127:0] expected;
      f = sending_frame();
      if (f == null) return "status beat with no frame";
      if (!f.closed || f.rows_out != f.rows.size()) return $sformatf("status beat after %0d rows of frame %0d, expected %0d", f.rows_out, f.number, f.rows.size());
      expected = status_expected(f);
      if (data != expected)
        return $sformatf("frame %0d status: got frame %0d rows %0d overruns %0d line errors %0d discarded %0d rejected %0d top %h, expected %0d %0d %0d %0d %0d %0d",
                         f.number, data[15:0], data[31:16], data[47:32], data[63:48], data[79:64], data[95:80], data[127:96],
                         expected[15:0], expected[31:16], expected[47:32], expected[63:48], expected[79:64], expected[95:80]);
      line_errors_reported += int'(data[63:48]);
      line_errors = 0;
      discarded = 0;
      rejected = rejects_deferred(f.number);
      overruns = 0;
      f.status_out = 1;
      out_frame++;
      status_checked++;
      return "";
    endfunction

    // rows cut by a reset are not completed, so the beats seen so far must match
    function string cut_row();
      frame_record f;
      feature_row_t words;
      f = sending_frame();
      if (row_position == 0 || f == null) return "";
      row_words(f, words);
      for (int w = 0; w < 2 * row_position; w++)
        if (row_beats[w / 2][64*(w%2)+:64] != words[w])
          return $sformatf("frame %0d row %0d cut by reset: word %0d got %h, expected %h", f.number, f.rows_out, w, row_beats[w / 2][64*(w%2)+:64], words[w]);
      return "";
    endfunction

    function bit idle();
      if (open_frame != null) return 0;
      return out_frame == frames.size() && row_position == 0;
    endfunction

  endclass

endpackage
