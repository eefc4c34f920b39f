module greip_broadcast
  import greip_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  input  logic        marker_valid,
  input  logic        marker_start,
  input  logic        marker_close,
  output logic        start_ready,
  output logic        end_ready,
  output logic        frame_open,

  output logic        capture,
  output logic        activate,
  output logic        release_active,
  input  logic [2:0]  captured_kset,
  input  logic [31:0] captured_border,
  input  logic [10:0] captured_compand [4],
  input  logic [12:0] captured_rq [8],
  input  logic [2:0]  active_kset,

  input  logic        row_ready [4],

  output logic        read_valid,
  output logic        read_first,
  output logic [6:0]  read_address,

  output logic        cfg_valid,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_data,

  output logic        row_readable,
  output logic        row_sel,
  output logic        row_last,
  output logic        frame_done,
  output logic        window_close,
  output logic        window_sel
);

  // a feature row is readable, and the next frame's first pass may write the
  // slices' settings, this many cycles after a pass's last weight word
  localparam int PASS_SETTLE = 72;
  localparam int HALO_WAIT = 8;
  localparam int FRAME_SETTLE = 32;
  localparam int WORD_BITS = $clog2(WORDS_PER_QUAD);

  localparam logic [3:0] STEP_FRAME_CLOSE = 4'd0;
  localparam logic [3:0] STEP_FRAME_OPEN = 4'd5;
  localparam logic [3:0] STEP_BORDER = 4'd0;
  localparam logic [3:0] STEP_PASS = 4'd9;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_MARKER,
    CFG_PASS
  } cfg_state_t;

  typedef enum logic [1:0] {
    PASS_LEADING,
    PASS_ROW,
    PASS_TRAILING
  } pass_kind_t;

  // configuration writes
  cfg_state_t  cfg_state;
  logic [3:0]           cfg_step;
  logic                 cfg_step_last;
  logic                 job_start;
  logic                 job_target_captured;
  logic                 marker_accept;
  logic                 frame_close_write;
  logic                 next_cfg_valid;
  logic [7:0]           next_cfg_addr;
  logic [31:0]          next_cfg_data;

  // frame records: the active frame and a captured frame waiting for its first pass
  logic                 active_valid;
  logic                 active_ended;
  logic                 active_closing;
  logic                 active_settled;
  logic                 active_had_row;
  logic [4:0]           active_settle;
  logic [1:0]           active_rows;
  logic                 captured_valid;
  logic                 captured_ended;
  logic                 captured_closing;
  logic                 captured_settled;
  logic [4:0]           captured_settle;
  logic [1:0]           captured_rows;
  logic                 active_settle_event;
  logic                 captured_settle_event;

  // rows that only some slices completed are dropped once a closed frame settles
  logic                 keep_pending;
  logic                 keep_due;
  logic                 keep_write;

  // complete rows not yet taken
  logic [1:0]           row_count [4];
  logic [1:0]           rows_available;
  logic [3:0]           since_report;
  logic                 any_report;
  logic                 row_waiting;

  // pass sequencing
  logic                 decide;
  logic                 start_leading;
  logic                 start_row;
  logic                 start_trailing;
  logic                 skip_trailing;
  logic                 pass_begin;
  pass_kind_t  pass_kind;
  logic                 pass_border;
  logic                 pass_features;
  logic                 pass_buffer;
  logic                 feature_buffer;
  logic                 running;
  logic [WORD_BITS-1:0] word;
  logic [7:0]           quad;
  logic [6:0]           base;
  logic [2:0]           pass_kset;
  logic                 last_read;
  logic [6:0]           since_pass_end;
  logic                 row_pending;
  logic                 row_pending_sel;
  logic                 row_pending_last;

  // markers; a frame start also waits for the previous frame's first pass
  assign end_ready = cfg_state == CFG_IDLE && !keep_due;
  assign start_ready = end_ready && !captured_valid;
  assign marker_accept = marker_valid && (marker_start ? start_ready : end_ready);
  assign capture = marker_accept && marker_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (marker_accept) begin
      frame_open <= marker_start;
    end
  end

  // frame settle counters
  assign active_settle_event = active_closing && !active_settled && active_settle == 5'(FRAME_SETTLE - 1);
  assign captured_settle_event = captured_closing && !captured_settled && captured_settle == 5'(FRAME_SETTLE - 1);

  // rows reported by every slice
  always_comb begin
    rows_available = row_count[0];
    any_report = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (row_count[s] < rows_available) begin
        rows_available = row_count[s];
      end
      any_report = any_report || row_ready[s];
    end
  end

  // the keep write waits until a pass just started has taken its row in the slices
  assign keep_due = keep_pending || active_settle_event || captured_settle_event;
  assign keep_write = keep_due && cfg_state == CFG_IDLE && !pass_begin && !(running && quad == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_pending <= 1'b0;
    end else begin
      keep_pending <= keep_due && !keep_write;
    end
  end

  // pass decision
  assign decide = cfg_state == CFG_IDLE && !running && !marker_accept && !keep_due;

  always_comb begin
    start_leading = 1'b0;
    start_row = 1'b0;
    start_trailing = 1'b0;
    skip_trailing = 1'b0;
    if (decide) begin
      if (active_valid) begin
        if (active_settled && active_rows == 2'd0) begin
          start_trailing = active_had_row;
          skip_trailing = !active_had_row;
        end else if (row_waiting) begin
          start_row = 1'b1;
        end
      end else if (captured_valid && since_pass_end >= 7'(PASS_SETTLE)) begin
        start_leading = 1'b1;
      end
    end
  end

  assign pass_kset = start_leading ? captured_kset : active_kset;

  // configuration write sequence
  assign cfg_step_last = cfg_state == CFG_PASS ? cfg_step == STEP_PASS
                       : job_start ? cfg_step == STEP_FRAME_OPEN : cfg_step == STEP_FRAME_CLOSE;
  assign frame_close_write = cfg_state == CFG_MARKER && cfg_step == STEP_FRAME_CLOSE;

  always_comb begin
    next_cfg_valid = cfg_state != CFG_IDLE || keep_write;
    next_cfg_addr = REG_FRAME;
    next_cfg_data = '0;
    if (keep_write) begin
      next_cfg_addr = REG_KEEP;
      next_cfg_data = 32'(rows_available);
    end else if (cfg_state == CFG_MARKER) begin
      if (cfg_step == STEP_FRAME_CLOSE) begin
        next_cfg_addr = REG_FRAME;
        next_cfg_data = 32'd0;
      end else if (cfg_step == STEP_FRAME_OPEN) begin
        next_cfg_addr = REG_FRAME;
        next_cfg_data = 32'd1;
      end else begin
        next_cfg_addr = REG_COMPAND + 8'(cfg_step - 4'd1);
        next_cfg_data = 32'(captured_compand[2'(cfg_step - 4'd1)]);
      end
    end else begin
      if (cfg_step == STEP_BORDER) begin
        next_cfg_addr = REG_BORDER;
        next_cfg_data = captured_border;
      end else if (cfg_step == STEP_PASS) begin
        next_cfg_addr = REG_PASS;
        next_cfg_data = 32'({pass_features, pass_border});
      end else begin
        next_cfg_addr = REG_RQ + 8'(cfg_step - 4'd1);
        next_cfg_data = 32'(captured_rq[3'(cfg_step - 4'd1)]);
      end
    end
  end

  // the pass starts with its PASS write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_valid <= 1'b0;
      pass_begin <= 1'b0;
    end else begin
      cfg_valid <= next_cfg_valid;
      pass_begin <= start_row || start_trailing || (cfg_state == CFG_PASS && cfg_step == STEP_PASS - 4'd1);
      if (marker_accept) begin
        cfg_state <= CFG_MARKER;
      end else if (start_leading || start_row || start_trailing) begin
        cfg_state <= CFG_PASS;
      end else if (cfg_state != CFG_IDLE && cfg_step_last) begin
        cfg_state <= CFG_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= next_cfg_addr;
    cfg_data <= next_cfg_data;
    if (marker_accept) begin
      cfg_step <= marker_start && !marker_close ? STEP_FRAME_CLOSE + 4'd1 : STEP_FRAME_CLOSE;
      job_start <= marker_start;
      job_target_captured <= !marker_start && captured_valid;
    end else if (start_leading) begin
      cfg_step <= STEP_BORDER;
    end else if (start_row || start_trailing) begin
      cfg_step <= STEP_PASS;
    end else begin
      cfg_step <= cfg_step + 4'd1;
    end
  end

  // frame records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_ended <= 1'b0;
      active_closing <= 1'b0;
      active_settled <= 1'b0;
      active_had_row <= 1'b0;
      active_settle <= '0;
      active_rows <= '0;
      captured_valid <= 1'b0;
      captured_ended <= 1'b0;
      captured_closing <= 1'b0;
      captured_settled <= 1'b0;
      captured_settle <= '0;
      captured_rows <= '0;
    end else begin
      // settle after the frame bit is cleared
      if (active_closing && !active_settled) begin
        active_settle <= active_settle + 5'd1;
      end
      if (active_settle_event) begin
        active_settled <= 1'b1;
        active_rows <= rows_available;
      end
      if (captured_closing && !captured_settled) begin
        captured_settle <= captured_settle + 5'd1;
      end
      if (captured_settle_event) begin
        captured_settled <= 1'b1;
        captured_rows <= rows_available - (active_valid ? active_rows : 2'd0);
      end

      // markers
      if (marker_accept) begin
        if (marker_start) begin
          captured_valid <= 1'b1;
          captured_ended <= 1'b0;
          captured_closing <= 1'b0;
          captured_settled <= 1'b0;
          captured_settle <= '0;
          captured_rows <= '0;
          if (marker_close) begin
            active_ended <= 1'b1;
          end
        end else if (captured_valid) begin
          captured_ended <= 1'b1;
        end else begin
          active_ended <= 1'b1;
        end
      end
      if (frame_close_write) begin
        if (job_target_captured) begin
          captured_closing <= 1'b1;
          captured_settle <= '0;
        end else begin
          active_closing <= 1'b1;
          active_settle <= '0;
        end
      end

      // passes
      if (start_row) begin
        active_had_row <= 1'b1;
        if (active_settled) begin
          active_rows <= active_rows - 2'd1;
        end
      end
      if (skip_trailing || (last_read && pass_kind == PASS_TRAILING)) begin
        active_valid <= 1'b0;
      end

      // the captured frame becomes active at its first weight word
      if (pass_begin && pass_kind == PASS_LEADING) begin
        active_valid <= 1'b1;
        active_ended <= captured_ended;
        active_closing <= captured_closing;
        active_settled <= captured_settled || captured_settle_event;
        active_had_row <= 1'b0;
        active_settle <= captured_settle + 5'(captured_closing && !captured_settled);
        active_rows <= captured_settle_event ? rows_available : captured_rows;
        captured_valid <= 1'b0;
        captured_closing <= 1'b0;
        captured_settled <= 1'b0;
        captured_settle <= '0;
      end
    end
  end

  // row reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        row_count[s] <= '0;
      end
      since_report <= 4'(HALO_WAIT);
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (keep_write) begin
          row_count[s] <= rows_available;
        end else if (row_ready[s] && !start_row && row_count[s] != 2'd3) begin
          row_count[s] <= row_count[s] + 2'd1;
        end else if (!row_ready[s] && start_row) begin
          row_count[s] <= row_count[s] - 2'd1;
        end
      end
      if (any_report) begin
        since_report <= '0;
      end else if (since_report < 4'(HALO_WAIT)) begin
        since_report <= since_report + 4'd1;
      end
    end
  end

  // taken a cycle late; a take keeps the decision busy for a whole pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_waiting <= 1'b0;
    end else begin
      row_waiting <= rows_available != 2'd0 && since_report >= 4'(HALO_WAIT);
    end
  end

  // pass kind and flags
  always_ff @(posedge clk) begin
    if (start_leading || start_row || start_trailing) begin
      pass_kind <= start_leading ? PASS_LEADING : start_row ? PASS_ROW : PASS_TRAILING;
      pass_border <= start_leading || start_trailing;
      pass_features <= start_trailing || (start_row && active_had_row);
      base <= 7'(pass_kset) * 7'(WORDS_PER_QUAD);
    end
  end

  // weight reads, one word a cycle for 256 quads
  assign last_read = running && word == WORD_BITS'(WORDS_PER_QUAD - 1) && quad == 8'(QUADS - 1);
  assign read_valid = running;
  assign read_first = running && word == '0 && quad == 8'd0;
  assign read_address = base + 7'(word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      feature_buffer <= 1'b0;
    end else begin
      if (pass_begin) begin
        running <= 1'b1;
      end else if (last_read) begin
        running <= 1'b0;
      end
      if (pass_begin && pass_features) begin
        feature_buffer <= !feature_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_begin) begin
      word <= '0;
      quad <= '0;
      pass_buffer <= feature_buffer;
    end else if (running) begin
      if (word == WORD_BITS'(WORDS_PER_QUAD - 1)) begin
        word <= '0;
        quad <= quad + 8'd1;
      end else begin
        word <= word + 1'b1;
      end
    end
  end

  // feature rows for the collector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_pass_end <= '1;
      row_pending <= 1'b0;
    end else begin
      if (last_read) begin
        since_pass_end <= '0;
      end else if (since_pass_end != '1) begin
        since_pass_end <= since_pass_end + 7'd1;
      end
      if (last_read && pass_features) begin
        row_pending <= 1'b1;
      end else if (row_readable) begin
        row_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      row_pending_sel <= pass_buffer;
      row_pending_last <= pass_kind == PASS_TRAILING;
    end
  end

  assign row_readable = row_pending && since_pass_end == 7'(PASS_SETTLE);
  assign row_sel = row_pending_sel;
  assign row_last = row_pending_last;
  assign frame_done = skip_trailing;
  assign window_close = pass_begin && pass_features;
  assign window_sel = feature_buffer;
  assign activate = pass_begin && pass_kind == PASS_LEADING;
  assign release_active = skip_trailing || (last_read && pass_kind == PASS_TRAILING);

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;

  assign checks_off = reset_pin_n !== 1'b1 || rst_n !== 1'b1;

  assert property (@(posedge clk) disable iff (checks_off) !(captured_settle_event && active_valid) || active_settled);
  assert property (@(posedge clk) disable iff (checks_off) !(pass_begin && pass_kind == PASS_LEADING && frame_close_write && job_target_captured));
  assert property (@(posedge clk) disable iff (checks_off) !start_leading || (!active_valid && captured_valid));
  assert property (@(posedge clk) disable iff (checks_off) !pass_begin || (!running && cfg_state == CFG_PASS && cfg_step == STEP_PASS));
  assert property (@(posedge clk) disable iff (checks_off) !(row_readable && frame_done));
  assert property (@(posedge clk) disable iff (checks_off) frame_open == (captured_valid ? !captured_ended : active_valid && !active_ended));

endmodule
