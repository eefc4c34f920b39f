module greip_slice_ctrl
  import greip_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       wgt_valid,
  input  logic       wgt_first,

  input  logic       pass_border,
  input  logic       pass_features,

  // holding memory events from ingest
  input  logic       row_start,
  input  logic       row_start_memory,
  input  logic       row_drop,
  input  logic       row_finish,
  input  logic       fill_memory,
  input  logic       keep_write,
  input  logic [1:0] keep_rows,
  output logic [1:0] memory_free,
  output logic [1:0] memory_drop,
  output logic       memory_in_use,

  // word in the weight port register
  output logic       word_valid,
  output logic [1:0] word_group,
  output logic [1:0] word_step,
  output logic [7:0] word_quad,
  output logic       word_border,
  output logic       word_features,
  output logic       word_buffer,
  output logic       word_last,

  output logic       row_running,
  output logic       pass_start_row,
  output logic       pass_end_row,
  output logic       pass_memory,
  output logic       candidate_valid,
  output logic       candidate
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    COMPLETE,
    IN_USE
  } memory_state_t;

  logic word_first;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end
    else begin
      word_valid <= wgt_valid;
      word_first <= wgt_first;
    end
  end

  // pass flags, sampled with the first word
  logic border_flag;
  logic features_flag;
  logic buffer_flag;
  logic feature_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      border_flag <= 1'b0;
      features_flag <= 1'b0;
      buffer_flag <= 1'b0;
      feature_count <= 1'b0;
    end
    else if (word_first) begin
      border_flag <= pass_border;
      features_flag <= pass_features;
      buffer_flag <= feature_count;
      if (pass_features) begin
        feature_count <= !feature_count;
      end
    end
  end

  assign word_border = word_first ? pass_border : border_flag;
  assign word_features = word_first ? pass_features : features_flag;
  assign word_buffer = word_first ? feature_count : buffer_flag;

  // word position, group g, step t and quad x of word 12x + 4g + t
  localparam logic [1:0] LAST_STEP = 2'(GROUP_STEPS - 1);

  logic [1:0] position_group;
  logic [1:0] position_step;
  logic [7:0] position_quad;
  logic       position_last;
  logic [1:0] next_group;
  logic [1:0] next_step;
  logic [7:0] next_quad;

  assign word_group = word_first ? 2'd0 : position_group;
  assign word_step = word_first ? 2'd0 : position_step;
  assign word_quad = word_first ? 8'd0 : position_quad;
  assign word_last = position_last && !word_first;

  // the first word restarts the count at word 1
  always_comb begin
    next_group = position_group;
    next_step = position_step + 2'd1;
    next_quad = position_quad;
    if (position_step == LAST_STEP) begin
      next_step = 2'd0;
      if (position_group == 2'd2) begin
        next_group = 2'd0;
        next_quad = position_quad + 8'd1;
      end
      else begin
        next_group = position_group + 2'd1;
      end
    end
    if (word_first) begin
      next_group = 2'd0;
      next_step = 2'd1;
      next_quad = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_group <= '0;
      position_step <= '0;
      position_quad <= '0;
      position_last <= 1'b0;
    end
    else if (word_valid) begin
      position_group <= next_group;
      position_step <= next_step;
      position_quad <= next_quad;
      position_last <= next_group == 2'd2 && next_step == LAST_STEP && next_quad == 8'd255;
    end
  end

  assign row_running = word_valid && !word_border;
  assign pass_start_row = word_first && !pass_border;
  assign pass_end_row = word_valid && !border_flag && word_last;

  // holding memories
  memory_state_t state [2];
  logic          oldest;
  logic [1:0]    complete;

  assign complete[0] = state[0] == COMPLETE;
  assign complete[1] = state[1] == COMPLETE;
  assign memory_free[0] = state[0] == FREE;
  assign memory_free[1] = state[1] == FREE;
  assign candidate_valid = complete != 2'b00;
  assign candidate = (complete == 2'b11) ? oldest : complete[1];
  assign memory_in_use = state[0] == IN_USE || state[1] == IN_USE;

  // rows beyond the kept ones are the youngest, left over from a closed frame
  for (genvar m = 0; m < 2; m++) begin : g_drop
    assign memory_drop[m] = keep_write && complete[m]
                            && (keep_rows == 2'd0 || (keep_rows == 2'd1 && complete == 2'b11 && oldest != 1'(m)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      oldest <= 1'b0;
      pass_memory <= 1'b0;
    end
    else begin
      for (int m = 0; m < 2; m++) begin
        if (row_start && row_start_memory == 1'(m)) begin
          state[m] <= FILLING;
        end
        else if (row_drop && fill_memory == 1'(m)) begin
          state[m] <= FREE;
        end
        else if (row_finish && fill_memory == 1'(m)) begin
          state[m] <= COMPLETE;
        end
        else if (memory_drop[m]) begin
          state[m] <= FREE;
        end
        else if (pass_start_row && candidate_valid && candidate == 1'(m)) begin
          state[m] <= IN_USE;
        end
        else if (pass_end_row && pass_memory == 1'(m) && state[m] == IN_USE) begin
          state[m] <= FREE;
        end
      end
      if (row_finish) begin
        oldest <= complete[!fill_memory] ? !fill_memory : fill_memory;
      end
      if (pass_start_row) begin
        pass_memory <= candidate;
      end
    end
  end

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a pass is 3,072 words in consecutive cycles, the first with wgt_first, so
  // the count stands at word 0 between passes and meets wgt_first only there
  logic at_word_zero;

  assign at_word_zero = position_group == 2'd0 && position_step == 2'd0 && position_quad == 8'd0;

  // in test_mode the top's scan chains drive the weight port with any values
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (word_valid || at_word_zero);
      assert (word_first == (word_valid && at_word_zero));
    end
  end

endmodule
