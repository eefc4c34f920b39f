`timescale 1ns/1ps

module greip_tb;

  import greip_model::*;

  localparam longint WATCHDOG_CYCLES = 300000;

  // every stimulus changes at the falling edge and every output is read there
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic seq_valid = 1'b0;
  logic seq_ready;
  logic [31:0] seq_data = 32'd0;
  logic seq_first = 1'b0;
  logic seq_last = 1'b0;

  logic pix_valid [SLICES] = '{default: 1'b0};
  logic pix_first [SLICES] = '{default: 1'b0};
  logic pix_frame [SLICES] = '{default: 1'b0};
  logic [79:0] pix_data [SLICES] = '{default: 80'd0};

  logic isp_valid;
  logic isp_ready = 1'b1;
  logic [127:0] isp_data;
  logic isp_first;
  logic isp_last;
  logic isp_error;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [24:0] scan_in = 25'd0;
  logic [24:0] scan_out;

  greip_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix0_valid(pix_valid[0]),
    .pix0_first(pix_first[0]),
    .pix0_frame(pix_frame[0]),
    .pix0_data(pix_data[0]),
    .pix1_valid(pix_valid[1]),
    .pix1_first(pix_first[1]),
    .pix1_frame(pix_frame[1]),
    .pix1_data(pix_data[1]),
    .pix2_valid(pix_valid[2]),
    .pix2_first(pix_first[2]),
    .pix2_frame(pix_frame[2]),
    .pix2_data(pix_data[2]),
    .pix3_valid(pix_valid[3]),
    .pix3_first(pix_first[3]),
    .pix3_frame(pix_frame[3]),
    .pix3_data(pix_data[3]),
    .seq_valid(seq_valid),
    .seq_ready(seq_ready),
    .seq_data(seq_data),
    .seq_first(seq_first),
    .seq_last(seq_last),
    .isp_valid(isp_valid),
    .isp_ready(isp_ready),
    .isp_data(isp_data),
    .isp_first(isp_first),
    .isp_last(isp_last),
    .isp_error(isp_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  model reference = new();
  random_source stimulus = new(64'd1);
  random_source isp_random = new(64'd2);
  random_source filler = new(64'd3);
  string test_name = "workload";
  string part_name = "";
  int seed = 1;

  // run control

  function automatic void fail(string text);
    string part;
    part = (part_name == "") ? "" : {", part ", part_name};
    $display("BENCH FAIL: %s (cycle %0d, test %s%s)", text, cycle, test_name, part);
    $error("%s", text);
    $finish;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    real period;
    real half;
    half = 0.5;
    if ($value$plusargs("period_ns=%f", period)) half = period / 2.0;
    forever begin
      /* verilator lint_off ZERODLY */
      #(half);
      /* verilator lint_on ZERODLY */
      clk = 1'b1;
      cycle++;
      /* verilator lint_off ZERODLY */
      #(half);
      /* verilator lint_on ZERODLY */
      clk = 1'b0;
    end
  end

  initial begin
    wait_until(WATCHDOG_CYCLES);
    fail("watchdog");
  end

  // reset

  bit in_reset = 1'b1;
  bit reset_seen = 1'b0;
  int reset_age = 0;
  int release_age = 0;
  longint release_cycle = 0;
  bit release_bypassed = 1'b0;
  bit seq_pause = 1'b0;

  always @(negedge clk) begin
    if (in_reset) begin
      reset_age++;
      if (reset_age >= 10) reset_seen = 1'b1;
    end else begin
      release_age++;
    end
  end

  // the array may take a few cycles to see rst_n fall, so the sequencer pauses
  // meanwhile and no packet can complete inside that window
  task automatic reset_pulse(int low_cycles);
    string cut;
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_age = 0;
    seq_pause = 1'b1;
    reference.in_reset = 1'b1;
    for (int i = 0; i < low_cycles; i++) begin
      @(negedge clk);
      if (i == 9) seq_pause = 1'b0;
    end
    cut = reference.cut_row();
    if (cut != "") fail(cut);
    reference.reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_age = 0;
    release_cycle = cycle;
    release_bypassed = test_mode;
    seq_pause = 1'b0;
  endtask

  // sequencer

  typedef struct {
    bit [31:0] data;
    bit first;
    bit last;
  } seq_item_t;

  seq_item_t seq_queue [$];
  longint taken_cycle [$];
  longint start_taken_cycle = -1;

  always @(negedge clk) begin
    if (seq_queue.size() == 0 || seq_pause) begin
      seq_valid = 1'b0;
      seq_first = 1'b0;
      seq_last = 1'b0;
      seq_data = filler.word();
    end else begin
      seq_valid = 1'b1;
      seq_data = seq_queue[0].data;
      seq_first = seq_queue[0].first;
      seq_last = seq_queue[0].last;
      if (seq_ready === 1'b1) begin
        reference.cycle = cycle;
        reference.seq_word(seq_data, seq_first, seq_last);
        void'(seq_queue.pop_front());
        taken_cycle.push_back(cycle);
        if (seq_first && seq_last && seq_data[31:28] == 4'd1) start_taken_cycle = cycle;
      end
    end
  end

  function automatic void push_word(bit [31:0] data, bit first, bit last);
    seq_item_t item;
    item.data = data;
    item.first = first;
    item.last = last;
    seq_queue.push_back(item);
  endfunction

  function automatic void send_frame_start(bit [27:0] spare = 28'd0);
    push_word({4'd1, spare}, 1'b1, 1'b1);
  endfunction

  function automatic void send_frame_end();
    push_word({4'd2, 28'd0}, 1'b1, 1'b1);
  endfunction

  function automatic void send_register(bit [7:0] address, bit [31:0] value);
    push_word({4'd3, 20'd0, address}, 1'b1, 1'b0);
    push_word(value, 1'b0, 1'b1);
  endfunction

  function automatic bit [31:0] weight_header(int set, int word);
    return {4'd4, 17'd0, 3'(set), 4'd0, 4'(word)};
  endfunction

  function automatic void send_weight(int set, int word, bit [191:0] value);
    push_word(weight_header(set, word), 1'b1, 1'b0);
    for (int i = 0; i < 6; i++)
      push_word(value[32*i+:32], 1'b0, i == 5);
  endfunction

  task automatic flush_sequencer(int limit = 30000);
    longint start;
    start = cycle;
    while (seq_queue.size() != 0) begin
      if (cycle - start > longint'(limit)) fail($sformatf("sequencer stalled with %0d words left", seq_queue.size()));
      @(negedge clk);
    end
  endtask

  // weights and settings

  function automatic bit [191:0] random_weights(int limit);
    bit [191:0] value;
    for (int lane = 0; lane < 24; lane++)
      value[8*lane+:8] = 8'(stimulus.range(-limit, limit - 1));
    return value;
  endfunction

  function automatic void load_set(int set, int limit = 128);
    for (int j = 0; j < WORDS; j++)
      send_weight(set, j, random_weights(limit));
  endfunction

  // the weights of each output channel add up to 0 to 8, so a smooth image
  // gives mid-range features instead of saturating
  function automatic void load_balanced_set(int set, int limit);
    bit [191:0] words [WORDS];
    for (int j = 0; j < WORDS; j++)
      words[j] = random_weights(limit);
    for (int k = 0; k < 8; k++) begin
      int sum;
      int target;
      sum = 0;
      for (int j = 0; j < WORDS; j++)
        for (int p = 0; p < 3; p++)
          sum += int'($signed(words[j][8*(8*p+k)+:8]));
      target = stimulus.range(0, 8);
      while (sum != target) begin
        int j;
        int lane;
        int weight;
        j = stimulus.range(0, WORDS - 1);
        lane = 8 * stimulus.range(0, 2) + k;
        weight = int'($signed(words[j][8*lane+:8]));
        if (sum > target && weight > -limit) begin
          words[j][8*lane+:8] = 8'(weight - 1);
          sum--;
        end else if (sum < target && weight < limit - 1) begin
          words[j][8*lane+:8] = 8'(weight + 1);
          sum++;
        end
      end
    end
    for (int j = 0; j < WORDS; j++)
      send_weight(set, j, words[j]);
  endfunction

  function automatic void send_kset(int set);
    send_register(8'h00, 32'(set));
  endfunction

  function automatic void send_border(bit [31:0] value);
    send_register(8'h04, value);
  endfunction

  function automatic void send_requantize(int low_scale, int high_scale, int low_shift, int high_shift);
    for (int k = 0; k < 8; k++)
      send_register(8'h10 + 8'(k), {19'd0, 5'(stimulus.range(low_shift, high_shift)), 8'(stimulus.range(low_scale, high_scale))});
  endfunction

  function automatic void send_compand();
    for (int s = 0; s < 4; s++)
      send_register(8'h08 + 8'(s), {21'd0, 3'(stimulus.range(0, 7)), 8'(stimulus.range(0, 255))});
  endfunction

  // pixels

  int pixel_style = 0;
  int line_count = 0;
  int slice_skew [SLICES] = '{default: 0};
  int stagger = 0;
  int late_slice = 0;
  longint last_row_cycle = 0;

  function automatic bit [79:0] make_beat(int s, int b);
    bit [79:0] beat;
    for (int j = 0; j < 8; j++) begin
      int value;
      if (pixel_style == 0) begin
        value = stimulus.range(0, 1023);
      end else begin
        int x;
        x = 512 * s + 8 * b + j;
        value = 160 + ((3 * x + 7 * line_count) % 480) + stimulus.range(0, 47);
      end
      beat[10*j+:10] = 10'(value);
    end
    return beat;
  endfunction

  task automatic drive_line(int s, bit frame_flag, bit [79:0] beats [$], int spacing);
    foreach (beats[b]) begin
      @(negedge clk);
      if (frame_flag && b == 0 && (in_reset || release_age < 20)) fail("bench: pix_frame too close to a reset");
      pix_valid[s] = 1'b1;
      pix_first[s] = (b == 0);
      pix_frame[s] = frame_flag && (b == 0);
      pix_data[s] = beats[b];
      reference.cycle = cycle;
      reference.pixel_beat(s, b == 0, frame_flag && (b == 0), beats[b]);
      for (int k = 1; k < spacing; k++) begin
        @(negedge clk);
        pix_valid[s] = 1'b0;
        pix_first[s] = 1'b0;
        pix_frame[s] = 1'b0;
        pix_data[s] = filler.wide()[79:0];
      end
    end
    @(negedge clk);
    pix_valid[s] = 1'b0;
    pix_first[s] = 1'b0;
    pix_frame[s] = 1'b0;
  endtask

  task automatic drive_lines(bit [3:0] mask, bit frame_flag, int count, int spacing);
    bit [79:0] beats [SLICES][$];
    for (int s = 0; s < SLICES; s++)
      if (mask[s])
        for (int b = 0; b < count; b++)
          beats[s].push_back(make_beat(s, b));
    line_count++;
    fork
      if (mask[0]) begin
        idle_cycles(slice_skew[0]);
        drive_line(0, frame_flag, beats[0], spacing);
      end
      if (mask[1]) begin
        idle_cycles(slice_skew[1]);
        drive_line(1, frame_flag, beats[1], spacing);
      end
      if (mask[2]) begin
        idle_cycles(slice_skew[2]);
        drive_line(2, frame_flag, beats[2], spacing);
      end
      if (mask[3]) begin
        idle_cycles(slice_skew[3]);
        drive_line(3, frame_flag, beats[3], spacing);
      end
    join
  endtask

  task automatic send_row(bit frame_flag, int spacing, int line_period);
    longint start;
    start = cycle;
    drive_lines(4'hF, frame_flag, BEATS, spacing);
    wait_until(start + longint'(line_period));
    drive_lines(4'hF, 1'b0, BEATS, spacing);
    last_row_cycle = cycle;
  endtask

  task automatic send_rows(int rows, bit frame_flag, int row_period, int line_period, int spacing);
    for (int r = 0; r < rows; r++) begin
      longint start;
      start = cycle;
      if (stagger != 0) begin
        for (int s = 0; s < SLICES; s++) slice_skew[s] = (s == late_slice) ? stagger : 0;
        late_slice = (late_slice + 1) % SLICES;
      end
      send_row(frame_flag && r == 0, spacing, line_period);
      if (r < rows - 1) wait_until(start + longint'(row_period));
    end
  endtask

  // frames

  task automatic begin_frame(output frame_record f, input bit [27:0] spare = 28'd0);
    send_frame_start(spare);
    flush_sequencer();
    f = reference.open_frame;
    if (f == null) fail("bench: frame start did not open a frame");
  endtask

  task automatic end_frame();
    idle_cycles(100);
    send_frame_end();
    flush_sequencer();
  endtask

  task automatic wait_status(frame_record f, int limit = 80000);
    longint start;
    start = cycle;
    while (!f.status_out) begin
      if (cycle - start > longint'(limit)) fail($sformatf("no status beat for frame %0d", f.number));
      @(negedge clk);
    end
  endtask

  task automatic wait_row_start(frame_record f, int row, int limit = 40000);
    longint start;
    start = cycle;
    while (!(f.rows_out == row && reference.row_position > 0 && reference.sending_frame() == f)) begin
      if (cycle - start > longint'(limit)) fail($sformatf("feature row %0d of frame %0d never started", row, f.number));
      @(negedge clk);
    end
  endtask

  task automatic settle_run(int limit = 80000);
    longint start;
    start = cycle;
    flush_sequencer();
    while (!reference.idle()) begin
      if (cycle - start > longint'(limit)) fail($sformatf("output incomplete: %0d of %0d frames reported, %0d rows checked", reference.out_frame, reference.frames.size(), reference.rows_checked));
      @(negedge clk);
    end
    idle_cycles(300);
    if (reference.problem != "") fail({"bench: ", reference.problem});
  endtask

  task automatic finish_run(int limit = 80000);
    settle_run(limit);
    if (reference.status_checked == 0) fail("no status beat checked");
    $display("%s: %0d rows and %0d status beats checked in %0d cycles", test_name, reference.rows_checked, reference.status_checked, cycle);
    if (test_name == "workload") begin
      $display("FIGURE row_cycles %0d", reference.row_cycles_max);
      $display("FIGURE dropped_lines %0d", reference.line_errors_reported);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ISP link: ready pattern, stalls and checks in one process

  bit shifting = 1'b0;
  int isp_mode = 0;
  bit isp_hold = 1'b0;
  int isp_max_low = 100;
  int isp_max_high = 100;
  int isp_burst = 0;
  bit isp_level = 1'b1;
  int isp_stall = 0;
  int isp_grants = 0;
  longint grant_cycle = 0;
  bit ready_1 = 1'b0;
  bit ready_2 = 1'b0;
  int stall_frame [$];
  int stall_row [$];
  int stall_length [$];
  int stall_mode [$];

  function automatic void plan_stall(int number, int row, int length, int mode_after);
    stall_frame.push_back(number);
    stall_row.push_back(row);
    stall_length.push_back(length);
    stall_mode.push_back(mode_after);
  endfunction

  always @(negedge clk) begin
    bit ready;
    longint ready_cycle;
    if (reference.problem != "") fail({"bench: ", reference.problem});

    if (in_reset && reset_age >= 10) begin
      if (isp_valid !== 1'b0) fail("isp_valid not low in reset");
      if (seq_ready !== 1'b0) fail("seq_ready not low in reset");
    end
    // rst_n is first sampled high at edge release_cycle + 1, and seq_ready rises four
    // edges later, or two in test_mode, which bypasses the synchronizer
    ready_cycle = release_cycle + (release_bypassed ? 3 : 5);
    if (!in_reset && reset_seen && cycle < ready_cycle && seq_ready !== 1'b0) fail("seq_ready high before the array leaves reset");
    if (!in_reset && reset_seen && cycle == ready_cycle && seq_ready !== 1'b1) fail("seq_ready not high in the first cycle out of reset");
    if (reset_seen && !in_reset && $isunknown({isp_valid, seq_ready})) fail("isp_valid or seq_ready unknown");

    if (reset_seen && !shifting && isp_valid === 1'b1) begin
      string why;
      frame_record sending;
      if (!ready_2) fail("isp_valid without isp_ready two cycles earlier");
      if ($isunknown({isp_first, isp_last, isp_error, isp_data})) fail("unknown bits on an ISP beat");
      sending = reference.sending_frame();
      if (isp_first && !isp_last && sending != null)
        foreach (stall_frame[i])
          if (stall_frame[i] == sending.number && stall_row[i] == sending.rows_out) begin
            isp_stall = stall_length[i];
            isp_mode = stall_mode[i];
          end
      reference.cycle = cycle;
      why = reference.isp_beat(isp_data, isp_first, isp_last, isp_error);
      if (why != "") fail(why);
    end

    if (isp_hold) begin
      ready = isp_grants > 0;
      if (ready) begin
        isp_grants--;
        grant_cycle = cycle;
      end
    end else if (isp_stall > 0) begin
      ready = 1'b0;
      isp_stall--;
    end else if (isp_mode == 0) begin
      ready = 1'b1;
    end else begin
      if (isp_burst == 0) begin
        isp_level = !isp_level;
        isp_burst = isp_level ? isp_random.range(1, isp_max_high) : isp_random.range(1, isp_max_low);
      end
      isp_burst--;
      ready = isp_level;
    end
    isp_ready = ready;
    ready_2 = ready_1;
    ready_1 = ready;
  end

  // packets that must be rejected, one kind per number

  localparam int REJECT_KINDS = 17;

  function automatic void send_rejected(int kind);
    case (kind)
      0: push_word(32'h0000_0000, 1'b1, 1'b1);
      1: begin
        push_word(32'h7000_0000, 1'b1, 1'b0);
        push_word(32'h0000_1234, 1'b0, 1'b1);
      end
      2: push_word({4'd3, 20'd0, 8'h04}, 1'b1, 1'b1);
      3: begin
        push_word({4'd3, 20'd0, 8'h04}, 1'b1, 1'b0);
        push_word(32'h1111_1111, 1'b0, 1'b0);
        push_word(32'h2222_2222, 1'b0, 1'b1);
      end
      4: begin
        push_word(weight_header(2, 0), 1'b1, 1'b0);
        push_word(32'h0101_0101, 1'b0, 1'b0);
        push_word(32'h0202_0202, 1'b0, 1'b0);
        push_word(32'h0303_0303, 1'b0, 1'b1);
      end
      5: begin
        push_word(weight_header(2, 1), 1'b1, 1'b0);
        push_word(32'h0404_0404, 1'b0, 1'b0);
        push_word(32'h0505_0505, 1'b0, 1'b0);
        push_word(32'h0606_0606, 1'b0, 1'b0);
        push_word(32'h0707_0707, 1'b0, 1'b0);
        push_word(32'h0808_0808, 1'b0, 1'b0);
        push_word(32'h0909_0909, 1'b0, 1'b0);
        push_word(32'h0A0A_0A0A, 1'b0, 1'b1);
      end
      6: begin
        push_word(weight_header(7, 0), 1'b1, 1'b0);
        for (int i = 0; i < 6; i++) push_word(32'hA5A5_A5A5, 1'b0, i == 5);
      end
      7: begin
        push_word(weight_header(1, 12), 1'b1, 1'b0);
        for (int i = 0; i < 6; i++) push_word(32'h5A5A_5A5A, 1'b0, i == 5);
      end
      8: begin
        push_word(weight_header(0, 15), 1'b1, 1'b0);
        for (int i = 0; i < 6; i++) push_word(32'h3C3C_3C3C, 1'b0, i == 5);
      end
      9: begin
        push_word({4'd3, 20'd0, 8'h01}, 1'b1, 1'b0);
        push_word(32'h0000_0001, 1'b0, 1'b1);
      end
      10: begin
        push_word({4'd3, 20'd0, 8'h0C}, 1'b1, 1'b0);
        push_word(32'h0000_0333, 1'b0, 1'b1);
      end
      11: begin
        push_word({4'd3, 20'd0, 8'h18}, 1'b1, 1'b0);
        push_word(32'h0000_0F0F, 1'b0, 1'b1);
      end
      12: begin
        push_word({4'd3, 20'd0, 8'hFF}, 1'b1, 1'b0);
        push_word(32'hFFFF_FFFF, 1'b0, 1'b1);
      end
      13: begin
        push_word({4'd3, 20'd0, 8'h00}, 1'b1, 1'b0);
        push_word(32'h0000_0007, 1'b0, 1'b1);
      end
      14: begin
        push_word({4'd1, 28'd0}, 1'b1, 1'b0);
        push_word(32'h0000_0000, 1'b0, 1'b1);
      end
      15: begin
        push_word({4'd3, 20'd0, 8'h08}, 1'b1, 1'b0);
        send_register(8'h17, 32'h0000_0E40);
      end
      default: begin
        push_word({4'd2, 28'd0}, 1'b1, 1'b0);
        push_word(32'h2000_0000, 1'b0, 1'b1);
      end
    endcase
  endfunction

  // a weight write whose last data word is replaced by the header of a register write:
  // the weight write is rejected and the register write is taken
  function automatic void send_interrupted_weight(bit [7:0] address, bit [31:0] value);
    push_word(weight_header(2, 1), 1'b1, 1'b0);
    for (int i = 0; i < 5; i++)
      push_word({4{8'(8'h09 + i)}}, 1'b0, 1'b0);
    send_register(address, value);
  endfunction

  // runs

  task automatic test_workload();
    frame_record first;
    frame_record second;
    longint boundary;
    pixel_style = 1;
    load_balanced_set(1, 40);
    load_balanced_set(2, 40);
    send_kset(1);
    send_border(32'hA0B0_C0D0);
    send_requantize(48, 80, 10, 10);
    flush_sequencer();

    begin_frame(first);
    idle_cycles(5000);
    send_rows(4, 1'b1, 5000, 2500, 1);
    boundary = last_row_cycle;
    end_frame();

    load_balanced_set(0, 40);
    send_kset(2);
    send_border(32'hB8A8_C8D8);
    send_requantize(48, 80, 10, 10);
    begin_frame(second);
    wait_until(boundary + 12500);
    send_rows(4, 1'b1, 5000, 2500, 1);
    end_frame();
    finish_run();
  endtask

  // reset while a line, a packet and an ISP row are in flight
  task automatic reset_in_traffic(frame_record f, int output_row, bit cut_packet, int low_cycles, bit [191:0] new_word, int new_word_index);
    wait_row_start(f, output_row);
    fork
      begin
        drive_lines(4'hF, 1'b0, BEATS, 2);
        drive_lines(4'hF, 1'b0, BEATS, 1);
        drive_lines(4'hF, 1'b0, BEATS, 1);
      end
      begin
        if (cut_packet) begin
          push_word(weight_header(6, 3), 1'b1, 1'b0);
          push_word(32'h0000_0000, 1'b0, 1'b0);
        end
        idle_cycles(100);
        if (seq_queue.size() != 0) fail("bench: cut packet not started before the reset");
        fork
          reset_pulse(low_cycles);
          begin
            idle_cycles(12);
            // what is left of the cut packet looks like a BORDER write and a frame start
            if (cut_packet) begin
              push_word(32'h3000_0004, 1'b0, 1'b0);
              push_word(32'hDEAD_BEEF, 1'b0, 1'b0);
              push_word(32'h1000_0000, 1'b0, 1'b1);
            end
            send_weight(0, new_word_index, new_word);
          end
        join
      end
    join
    flush_sequencer();
  endtask

  task automatic test_reset();
    frame_record first;
    frame_record second;
    frame_record third;
    pixel_style = 0;
    load_set(0);
    load_set(6);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    begin_frame(first);
    idle_cycles(4700);
    send_rows(3, 1'b1, 4900, 200, 1);
    reset_in_traffic(first, 1, 1'b1, 40, random_weights(128), 5);
    if (reference.frames.size() != 0) fail("bench: frames left after reset");

    send_requantize(32, 127, 14, 16);
    begin_frame(second);
    idle_cycles(4700);
    send_rows(2, 1'b1, 4900, 200, 1);
    reset_in_traffic(second, 0, 1'b0, 32, random_weights(128), 7);

    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    begin_frame(third);
    idle_cycles(200);
    send_rows(2, 1'b1, 4900, 200, 1);
    end_frame();
    finish_run();
  endtask

  task automatic test_frame_edges();
    frame_record zero;
    frame_record old_frame;
    frame_record new_frame;
    frame_record check_frame;
    longint boundary;
    // the first frame runs on the reset values of every register, with small
    // weights so that some features stay below saturation
    pixel_style = 0;
    stagger = 200;
    load_balanced_set(0, 2);
    load_set(1);
    load_set(2);
    flush_sequencer();

    begin_frame(zero);
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();

    wait_status(zero);
    send_kset(1);
    send_border(32'h10F0_E020);
    send_requantize(32, 127, 14, 16);
    begin_frame(old_frame);

    // a row before pix_frame is ignored, although the slices were aligned in the frame before
    idle_cycles(200);
    send_row(1'b0, 1, 300);
    idle_cycles(4000);

    // the ISP stalls on the old frame's second row while the new frame's first
    // passes run, which must leave that row's feature buffer alone
    plan_stall(old_frame.number, 1, 5000, 0);
    send_rows(3, 1'b1, 4900, 300, 1);
    boundary = last_row_cycle;
    end_frame();

    // the new frame starts in the old frame's last row pass, and the weight
    // write to the old set lands in its trailing border pass
    wait_until(boundary + 1500);
    send_kset(2);
    send_border(32'h0000_FFFF);
    send_requantize(32, 127, 14, 16);
    send_compand();
    begin_frame(new_frame);
    wait_until(boundary + 4500);
    send_weight(1, 4, random_weights(128));
    flush_sequencer();
    wait_until(boundary + 7000);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();

    wait_status(new_frame);
    send_kset(1);
    send_border(32'h8040_2010);
    begin_frame(check_frame);
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();
    finish_run();
  endtask

  task automatic test_packet_order();
    frame_record first;
    frame_record second;
    frame_record third;
    frame_record fourth;
    frame_record fifth;
    frame_record empty;
    longint fourth_start;
    longint earliest;
    int first_behind;
    pixel_style = 0;
    load_set(3);
    load_set(5);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    // first pass starts at once
    send_kset(3);
    begin_frame(first);
    send_kset(5);
    send_weight(3, 0, random_weights(128));
    flush_sequencer();
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();

    // first pass waits behind the previous frame's trailing pass
    wait_status(first);
    begin_frame(second);
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();
    send_kset(3);
    begin_frame(third);
    send_kset(5);
    send_weight(3, 1, random_weights(128));
    flush_sequencer();
    wait_until(last_row_cycle + 5000);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();

    // set 3 is free again once its frame has reported
    wait_status(third);
    send_weight(3, 2, random_weights(128));
    send_kset(3);
    begin_frame(fourth);
    fourth_start = cycle;
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();

    // the fifth frame's first pass waits for the fourth frame's three passes, and the
    // sixth frame start comes before that pass, so its capture waits as well
    earliest = fourth_start + 3 * PASS_CYCLES + 64;
    send_kset(5);
    send_border(stimulus.word());
    begin_frame(fifth);
    idle_cycles(100);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();
    send_kset(3);
    send_border(stimulus.word());
    send_requantize(32, 127, 14, 16);
    flush_sequencer();

    // seq_ready is registered, so the kset packet right behind the start still goes
    // in; it must be held until the capture, and nothing after it may go in
    first_behind = taken_cycle.size() + 1;
    send_frame_start();
    send_kset(5);
    send_weight(3, 3, random_weights(128));
    send_border(stimulus.word());
    send_compand();
    send_requantize(32, 127, 14, 16);
    while (taken_cycle.size() < first_behind + 3) begin
      if (cycle > earliest + 500) fail("words behind a waiting frame start are never taken");
      @(negedge clk);
    end
    if (start_taken_cycle >= earliest) fail("bench: the sixth frame start comes too late to wait");
    for (int i = first_behind; i < first_behind + 3; i++)
      if (taken_cycle[i] > start_taken_cycle + 2 && taken_cycle[i] < earliest)
        fail($sformatf("word taken at cycle %0d behind a frame start that waits (taken at %0d, first pass of the frame before it not before %0d)", taken_cycle[i], start_taken_cycle, earliest));
    flush_sequencer();

    // line 0 only once the capture is done
    idle_cycles(200);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();

    // pairs of frames without rows: the first frame's end, once settled, lets the
    // second frame's first pass start, and the second frame's end follows after a
    // gap, so that for some gap it settles in the cycle in which that pass begins
    // and for others just before or after
    reference.empty_frames = 1'b1;
    for (int gap = 0; gap <= 10; gap++) begin
      wait_status(reference.frames[reference.frames.size() - 1]);
      begin_frame(empty);
      idle_cycles(PASS_CYCLES + 300);
      send_frame_end();
      flush_sequencer();
      idle_cycles(gap);
      send_frame_start();
      send_frame_end();
      flush_sequencer();
    end
    finish_run();
  endtask

  task automatic test_realign();
    frame_record cut_frame;
    frame_record next_frame;
    pixel_style = 0;
    load_set(0);
    load_set(4);
    send_kset(4);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    begin_frame(cut_frame);
    idle_cycles(4700);
    send_rows(1, 1'b1, 4900, 300, 1);
    drive_lines(4'hF, 1'b0, BEATS, 1);
    idle_cycles(200);

    // the sensor runs on through the reset; three of its lines come after the frame start
    fork
      begin
        drive_lines(4'hF, 1'b0, BEATS, 8);
        idle_cycles(100);
        drive_lines(4'hF, 1'b0, BEATS, 1);
        idle_cycles(150);
        drive_lines(4'hF, 1'b0, BEATS, 1);
        idle_cycles(150);
        drive_lines(4'hF, 1'b0, BEATS, 1);
      end
      begin
        idle_cycles(200);
        fork
          reset_pulse(12);
          begin
            idle_cycles(10);
            send_requantize(32, 127, 14, 16);
            send_frame_start();
          end
        join
        flush_sequencer();
        next_frame = reference.open_frame;
      end
    join
    if (next_frame == null) fail("bench: no frame open after the reset");
    idle_cycles(300);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();
    finish_run();
  endtask

  task automatic test_backpressure();
    frame_record f;
    pixel_style = 0;
    load_set(2);
    send_kset(2);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();
    isp_mode = 1;
    isp_max_low = 150;
    isp_max_high = 150;

    begin_frame(f);
    // a stall inside the limit on a row whose window closes, then one far beyond it
    plan_stall(f.number, 1, 5500, 0);
    plan_stall(f.number, 3, 9500, 1);
    reference.expect_overrun(f.number, 3, 2);
    idle_cycles(4700);
    send_rows(6, 1'b1, 5000, 2500, 1);
    end_frame();
    finish_run();
  endtask

  task automatic test_errors();
    frame_record first;
    frame_record second;
    frame_record third;
    longint start;
    pixel_style = 0;
    load_set(1);
    load_set(2);
    send_kset(1);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    begin_frame(first);
    idle_cycles(4700);
    start = cycle;
    fork
      send_rows(1, 1'b1, 4900, 300, 1);
      begin
        idle_cycles(50);
        for (int kind = 0; kind < REJECT_KINDS; kind++) send_rejected(kind);
        send_interrupted_weight(8'h13, 32'h0000_0E60);
        // header bits outside the listed fields are not checked
        push_word(32'h3ABC_D514, 1'b1, 1'b0);
        push_word(32'h0000_0F50, 1'b0, 1'b1);
        send_weight(1, 9, random_weights(128));
        send_weight(2, 3, random_weights(128));
        send_kset(2);
        send_border(stimulus.word());
        send_register(8'h10, 32'h0000_0E7F);
        flush_sequencer();
      end
    join

    // short line on one slice, then a good row
    wait_until(start + 4900);
    drive_lines(4'b0010, 1'b0, 20, 1);
    send_row(1'b0, 1, 300);

    // long line on every slice
    wait_until(start + 2 * 4900);
    drive_lines(4'hF, 1'b0, 70, 1);
    send_row(1'b0, 1, 300);

    // short line on every slice
    wait_until(start + 3 * 4900);
    drive_lines(4'hF, 1'b0, 30, 1);
    send_row(1'b0, 1, 300);

    // half row on one slice when the frame closes
    idle_cycles(200);
    drive_lines(4'b0100, 1'b0, BEATS, 1);
    end_frame();
    wait_status(first);

    // frame end with no frame open
    send_frame_end();
    flush_sequencer();

    // both holding memories taken: the third row is dropped and sent again later
    begin_frame(second);
    idle_cycles(200);
    start = cycle;
    send_rows(2, 1'b1, 0, 64, 1);
    for (int s = 0; s < SLICES; s++) reference.hold_full[s] = 1'b1;
    send_row(1'b0, 1, 64);
    for (int s = 0; s < SLICES; s++) reference.hold_full[s] = 1'b0;
    wait_until(start + 15000);
    send_row(1'b0, 1, 300);

    // frame start while the frame is open, with a half row pending and spare header bits set
    idle_cycles(200);
    drive_lines(4'hF, 1'b0, BEATS, 1);
    idle_cycles(100);
    begin_frame(third, 28'h0A5_5A00);
    idle_cycles(300);
    send_rows(1, 1'b1, 4900, 300, 1);
    end_frame();
    finish_run();
  endtask

  task automatic test_random();
    int frames;
    int sets [$];
    pixel_style = stimulus.range(0, 1);
    isp_mode = 1;
    isp_max_low = stimulus.range(10, 200);
    isp_max_high = stimulus.range(isp_max_low, 400);
    while (sets.size() < 3) begin
      int set;
      set = stimulus.range(0, SETS - 1);
      if (!(set inside {sets})) sets.push_back(set);
    end
    foreach (sets[i]) load_set(sets[i], stimulus.range(16, 128));
    flush_sequencer();
    frames = stimulus.range(2, 3);
    for (int n = 0; n < frames; n++) begin
      frame_record f;
      int rows;
      int spacing;
      int line_period;
      int row_period;
      longint earliest;
      send_kset(sets[stimulus.range(0, 2)]);
      send_border(stimulus.word());
      if (stimulus.range(0, 1) == 1) send_compand();
      send_requantize(16, 127, 13, 16);
      earliest = (n == 0) ? 0 : last_row_cycle + 13000;
      begin_frame(f);
      for (int s = 0; s < SLICES; s++) slice_skew[s] = stimulus.range(0, 20);
      rows = stimulus.range(1, 3);
      spacing = (stimulus.range(0, 1) == 1) ? 1 : stimulus.range(2, 30);
      row_period = stimulus.range(4900, 5600);
      line_period = stimulus.range(64 * spacing + 30, row_period - 64 * spacing - 200);
      idle_cycles(stimulus.range(100, 4700));
      wait_until(earliest);
      fork
        send_rows(rows, 1'b1, row_period, line_period, spacing);
        begin
          int packets;
          packets = stimulus.range(0, 6);
          for (int i = 0; i < reference.frames.size() - 1; i++) wait_status(reference.frames[i]);
          for (int p = 0; p < packets; p++) begin
            case (stimulus.range(0, 3))
              0: send_rejected(stimulus.range(0, REJECT_KINDS - 1));
              1: send_weight(int'(f.settings.kset), stimulus.range(0, WORDS - 1), random_weights(128));
              2: begin
                int set;
                set = stimulus.range(0, SETS - 1);
                if (set != int'(f.settings.kset) && (set inside {sets})) send_weight(set, stimulus.range(0, WORDS - 1), random_weights(128));
              end
              default: send_requantize(16, 127, 13, 16);
            endcase
          end
          flush_sequencer();
        end
      join
      end_frame();
      for (int s = 0; s < SLICES; s++) slice_skew[s] = 0;
      repeat (stimulus.range(0, 2)) begin
        idle_cycles(stimulus.range(50, 400));
        drive_lines(4'hF, 1'b0, BEATS, 1);
      end
    end
    finish_run();
  endtask

  // sequencer waits, where up to allowed high cycles are accepted before allowed_end

  task automatic expect_ready_low(longint from_cycle, longint to_cycle, string what, int allowed = 0, longint allowed_end = 0);
    int high;
    int early;
    longint first_high;
    if (cycle > from_cycle) fail("bench: seq_ready check starts too late");
    high = 0;
    early = 0;
    first_high = -1;
    wait_until(from_cycle);
    while (cycle <= to_cycle) begin
      if (seq_ready !== 1'b0) begin
        if (high == 0) first_high = cycle;
        high++;
        if (cycle < allowed_end) early++;
      end
      @(negedge clk);
    end
    if (high > ((early < allowed) ? early : allowed))
      fail($sformatf("seq_ready high in %0d of the %0d cycles from %0d to %0d while %s, first at %0d", high, to_cycle - from_cycle + 1, from_cycle, to_cycle, what, first_high));
  endtask

  task automatic wait_ready_high(int count, longint limit, string what);
    int run;
    run = 0;
    while (run < count) begin
      if (cycle > limit) fail($sformatf("seq_ready not high for %0d cycles by cycle %0d %s", count, limit, what));
      run = (seq_ready === 1'b1) ? run + 1 : 0;
      @(negedge clk);
    end
  endtask

  task automatic restart_array();
    settle_run();
    reset_pulse(12);
  endtask

  task automatic test_seq_ready();
    frame_record first;
    frame_record second;
    int index;
    int count;
    longint start;
    longint last;
    pixel_style = 0;
    load_set(0);
    load_set(3);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    // three frame starts back to back. The second waits for the first frame's leading
    // pass to begin, and the third for the second frame's, which cannot begin before
    // the first frame's leading pass has ended
    reference.empty_frames = 1'b1;
    index = taken_cycle.size();
    count = reference.frames.size();
    repeat (3) send_frame_start();
    flush_sequencer();
    first = reference.frames[count];
    start = taken_cycle[index];

    // the third start is rejected when it is captured, after the first frame's status beat
    reference.defer_rejected(first.number);

    // three words may follow a waiting word before seq_ready falls, and it may rise
    // for a cycle or two as the second start is captured, some 20 cycles in
    expect_ready_low(taken_cycle[index + 2] + 4, start + PASS_CYCLES, "the frame starts wait for their capture", 2, start + 200);
    wait_ready_high(8, start + 3 * PASS_CYCLES, "after the third frame start");

    // rows sent once the sequencer may go on belong to the third frame
    idle_cycles(100);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();

    // a weight word waits for the end of the pass that reads the store, here the
    // leading pass, which a row pass follows at once
    restart_array();
    reference.empty_frames = 1'b0;
    send_kset(0);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();
    begin_frame(first);
    start = start_taken_cycle;
    fork
      begin
        idle_cycles(200);
        send_rows(1, 1'b1, 4900, 300, 1);
      end
      begin
        wait_until(start + 500);
        index = taken_cycle.size();
        send_weight(3, 5, random_weights(128));
        flush_sequencer();
        last = taken_cycle[index + 6];
        expect_ready_low(last + 4, start + PASS_CYCLES, "a weight word waits for the store");
        wait_ready_high(1, start + PASS_CYCLES + 300, "after the pass");
      end
    join
    end_frame();

    // the word written in the pass is used by the next frame
    send_kset(3);
    begin_frame(second);
    idle_cycles(200);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();
  endtask

  task automatic test_status_queue();
    frame_record f;
    frame_record first;
    frame_record second;
    frame_record third;
    longint boundary;
    pixel_style = 0;
    load_set(2);
    send_kset(2);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    // six frames without a row pass while the ISP holds isp_ready low
    reference.empty_frames = 1'b1;
    isp_hold = 1'b1;
    repeat (6) begin
      begin_frame(f);
      idle_cycles(3300);
      send_frame_end();
      flush_sequencer();
    end
    idle_cycles(300);
    isp_hold = 1'b0;
    foreach (reference.frames[i]) wait_status(reference.frames[i], 40000);

    // a stall over three frames. The first frame's four rows fill the queue and lose
    // their windows, so every row of the next two frames is dropped whole
    restart_array();
    reference.empty_frames = 1'b0;
    send_kset(2);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();
    isp_hold = 1'b1;
    begin_frame(first);
    for (int r = 0; r < 4; r++) reference.expect_overrun(first.number, r, 2);
    idle_cycles(4700);
    send_rows(4, 1'b1, 5000, 2500, 1);
    boundary = last_row_cycle;
    end_frame();

    begin_frame(second);
    for (int r = 0; r < 3; r++) reference.expect_dropped(second.number, r, first.number);
    wait_until(boundary + 7500);
    send_rows(3, 1'b1, 5000, 2500, 1);
    boundary = last_row_cycle;
    end_frame();

    begin_frame(third);
    for (int r = 0; r < 2; r++) reference.expect_dropped(third.number, r, first.number);
    wait_until(boundary + 7500);
    send_rows(2, 1'b1, 5000, 2500, 1);
    boundary = last_row_cycle;
    end_frame();

    // the third frame's last row is readable about 6,300 cycles after its input row
    wait_until(boundary + 8000);
    isp_hold = 1'b0;
    wait_status(second, 20000);
    wait_status(third, 20000);

    begin_frame(f);
    idle_cycles(200);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();
  endtask

  // the frame after a carry starts from its own pix_frame in every slice. It waits for
  // the status beat of the frame before, so that every beat counts the line errors
  // of its own frame and no line finds both holding memories taken
  task automatic follow_frame(inout frame_record f);
    wait_status(f);
    send_border(stimulus.word());
    begin_frame(f);
    idle_cycles(200);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();
  endtask

  task automatic test_frame_carry();
    frame_record f;
    longint start;
    pixel_style = 0;
    load_set(1);
    send_kset(1);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    // slice 2 ends the frame halfway through its second row, so the other
    // slices close it with a complete row that slice 2 lacks
    begin_frame(f);
    idle_cycles(200);
    start = cycle;
    send_row(1'b1, 1, 300);
    wait_until(start + 4900);
    start = cycle;
    drive_lines(4'hF, 1'b0, BEATS, 1);
    wait_until(start + 300);
    drive_lines(4'b0100, 1'b0, 10, 1);
    drive_lines(4'b1011, 1'b0, BEATS, 1);
    idle_cycles(20);
    send_frame_end();
    flush_sequencer();
    repeat (2) follow_frame(f);

    // the same carry after row 0's pass has ended. The halo queues next to each
    // leftover row must then drop their entry with no row in use
    wait_status(f);
    begin_frame(f);
    idle_cycles(200);
    start = cycle;
    send_row(1'b1, 1, 300);
    wait_until(start + 7000);
    start = cycle;
    drive_lines(4'hF, 1'b0, BEATS, 1);
    wait_until(start + 300);
    drive_lines(4'b0100, 1'b0, 10, 1);
    drive_lines(4'b1011, 1'b0, BEATS, 1);
    idle_cycles(20);
    send_frame_end();
    flush_sequencer();
    follow_frame(f);

    // two rows in the leading pass and the frame end in row 0's pass. Row 1 is
    // complete in every slice and must be kept, although oldest still names the
    // memory of row 0
    wait_status(f);
    begin_frame(f);
    start = start_taken_cycle;
    idle_cycles(200);
    send_rows(2, 1'b1, 0, 64, 1);
    wait_until(start + 4500);
    send_frame_end();
    flush_sequencer();
    follow_frame(f);

    // two rows in the leading pass, where slice 1 stops line 3 after 10 beats. The
    // frame settles before the pass ends, and the other slices must free row 1
    wait_status(f);
    begin_frame(f);
    idle_cycles(200);
    send_row(1'b1, 1, 64);
    drive_lines(4'hF, 1'b0, BEATS, 1);
    drive_lines(4'b0010, 1'b0, 10, 1);
    drive_lines(4'b1101, 1'b0, BEATS, 1);
    idle_cycles(20);
    send_frame_end();
    flush_sequencer();
    follow_frame(f);
  endtask

  task automatic test_scan_shift();
    frame_record f;
    pixel_style = 0;
    load_set(4);
    flush_sequencer();
    idle_cycles(100);

    // reset in test_mode, then shift with the clock gates open; in a netlist
    // the link's registers shift in the chains, so the link is not read
    test_mode = 1'b1;
    shifting = 1'b1;
    reset_pulse(3);
    idle_cycles(8);
    scan_en = 1'b1;
    for (int i = 0; i < 400; i++) begin
      scan_in = 25'(filler.word());
      @(negedge clk);
    end
    // capture mode and the reset together, so that the reset pipeline, out of
    // its chains again, resets the slices before test_mode falls
    scan_en = 1'b0;
    scan_in = 25'd0;
    fork
      reset_pulse(12);
      begin
        idle_cycles(6);
        test_mode = 1'b0;
      end
    join
    shifting = 1'b0;

    // test_mode holds the memories' enables low, so set 4 is still in the store
    send_kset(4);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    begin_frame(f);
    idle_cycles(200);
    send_rows(3, 1'b1, 4900, 300, 1);
    end_frame();
  endtask

  // the collector stops reading the slices with 256 beats in its memories
  // and two in each output queue
  localparam int COLLECTOR_WORDS = 516;

  // test_mode window, in cycles after a lone isp_ready: the slices' reads of
  // the two words that it frees fall inside, the collector's memory read
  // before it and the writes of the returned words after it
  localparam int TEST_MODE_FROM = 5;
  localparam int TEST_MODE_TO = 9;

  // isp_ready high for count cycles while the ISP is held
  task automatic grant_ready(int count);
    isp_grants = count;
    while (isp_grants != 0) @(negedge clk);
  endtask

  task automatic test_test_mode_read();
    frame_record f;
    feature_row_t words;
    longint start;
    int sent;
    int first;
    pixel_style = 0;
    load_set(6);
    send_kset(6);
    send_requantize(32, 127, 14, 16);
    send_border(stimulus.word());
    flush_sequencer();

    // output row 1 comes from the second feature pass after the reset, so
    // it is read from buffer 1
    begin_frame(f);
    idle_cycles(200);
    send_rows(2, 1'b1, 4900, 300, 1);
    end_frame();
    start = cycle;
    while (f.rows_out < 1) begin
      if (cycle - start > 20000) fail("feature row 0 never sent");
      @(negedge clk);
    end

    // the ISP stalls until row 1 has filled the collector, then takes beats
    // until the collector's next reads fall in the upper half of slice 3's row
    isp_hold = 1'b1;
    idle_cycles(5000);
    while (reference.row_position < 192) begin
      if (cycle - start > 40000) fail("feature row 1 never reached beat 192");
      grant_ready(1);
    end
    idle_cycles(200);
    sent = (reference.sending_frame() == f && f.rows_out == 1) ? reference.row_position : -1;
    first = COLLECTOR_WORDS + 2 * sent;
    if (first < 3 * QUADS + QUADS / 2 + 1 || first + 1 >= COLUMNS)
      fail($sformatf("bench: %0d beats of row 1 sent in the stall, next read at word %0d", sent, first));
    f.features(1, words);
    if (words[first] == words[first - 1] || words[first + 1] == words[first - 1])
      fail($sformatf("bench: words %0d and %0d equal word %0d", first, first + 1, first - 1));

    // one beat frees two words, read while test_mode is high
    reference.expect_repeat(f.number, 1, first, 2);
    grant_ready(1);
    wait_until(grant_cycle + TEST_MODE_FROM);
    test_mode = 1'b1;
    wait_until(grant_cycle + TEST_MODE_TO);
    test_mode = 1'b0;
    idle_cycles(50);
    isp_hold = 1'b0;
  endtask

  // runs of several parts, with a reset between parts

  string part_arg = "";
  int parts_run = 0;

  function automatic bit part_chosen(string name);
    return part_arg == "" || part_arg == name;
  endfunction

  task automatic start_part(string name);
    if (parts_run != 0) begin
      restart_array();
      isp_hold = 1'b0;
      reference.empty_frames = 1'b0;
    end
    part_name = name;
    parts_run++;
  endtask

  task automatic test_port_waits();
    if (!part_chosen("seq_ready") && !part_chosen("status_queue")) fail({"unknown part ", part_arg});
    if (part_chosen("seq_ready")) begin
      start_part("seq_ready");
      test_seq_ready();
    end
    if (part_chosen("status_queue")) begin
      start_part("status_queue");
      test_status_queue();
    end
    finish_run();
  endtask

  task automatic test_carry_and_scan();
    if (!part_chosen("frame_carry") && !part_chosen("scan_shift") && !part_chosen("test_mode_read")) fail({"unknown part ", part_arg});
    if (part_chosen("frame_carry")) begin
      start_part("frame_carry");
      test_frame_carry();
    end
    if (part_chosen("scan_shift")) begin
      start_part("scan_shift");
      test_scan_shift();
    end
    if (part_chosen("test_mode_read")) begin
      start_part("test_mode_read");
      test_test_mode_read();
    end
    finish_run();
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", part_arg));
    stimulus = new(64'(seed) * 64'd7919 + 64'd17);
    isp_random = new(64'(seed) * 64'd104729 + 64'd5);
    $display("test %s, seed %0d", test_name, seed);
    if (part_arg != "" && test_name != "port_waits" && test_name != "carry_and_scan") fail({"test ", test_name, " has no parts"});

    rst_n = 1'b0;
    reference.in_reset = 1'b1;
    idle_cycles(12);
    reference.reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_age = 0;
    release_cycle = cycle;

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "frame_edges": test_frame_edges();
      "packet_order": test_packet_order();
      "realign": test_realign();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "random": test_random();
      "port_waits": test_port_waits();
      "carry_and_scan": test_carry_and_scan();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
