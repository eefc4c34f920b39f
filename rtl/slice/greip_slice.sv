module greip_slice
  import greip_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pix_valid,
  input  logic               pix_first,
  input  logic               pix_frame,
  input  logic [79:0]        pix_data,

  output logic               halo_w_out_valid,
  output logic [31:0]        halo_w_out_data,
  output logic               halo_e_out_valid,
  output logic [31:0]        halo_e_out_data,
  input  logic               halo_w_in_valid,
  input  logic [31:0]        halo_w_in_data,
  input  logic               halo_e_in_valid,
  input  logic [31:0]        halo_e_in_data,

  input  logic               wgt_valid,
  input  logic               wgt_first,
  input  logic [8*LANES-1:0] wgt_data,

  input  logic               cfg_valid,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_data,

  input  logic               feat_rd_en,
  input  logic               feat_rd_sel,
  input  logic [7:0]         feat_rd_addr,
  output logic [63:0]        feat_rd_data,

  output logic               ctl_row_ready,
  output logic               ctl_error,

  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [4:0]         scan_in,
  output logic [4:0]         scan_out
);

  assign scan_out = '0;

  // registers
  logic            pass_border;
  logic            pass_features;
  logic            frame_open;
  logic            frame_opening;
  logic            frame_closing;
  logic            keep_write;
  logic [1:0]      keep_rows;
  logic [31:0]     border;
  logic [3:0][7:0] compand_base;
  logic [3:0][2:0] compand_shift;
  logic [7:0][7:0] requant_scale;
  logic [7:0][4:0] requant_shift;

  greip_slice_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .pass_border   (pass_border),
    .pass_features (pass_features),
    .frame_open    (frame_open),
    .frame_opening (frame_opening),
    .frame_closing (frame_closing),
    .keep_write    (keep_write),
    .keep_rows     (keep_rows),
    .border        (border),
    .compand_base  (compand_base),
    .compand_shift (compand_shift),
    .requant_scale (requant_scale),
    .requant_shift (requant_shift)
  );

  // ingest
  logic [1:0]  memory_free;
  logic [1:0]  memory_drop;
  logic        memory_in_use;
  logic        row_start;
  logic        row_start_memory;
  logic        row_drop;
  logic        row_finish;
  logic        fill_memory;
  logic [1:0]  hold_write;
  logic [6:0]  hold_write_address;
  logic [63:0] hold_write_data;

  greip_ingest u_ingest (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid),
    .pix_first          (pix_first),
    .pix_frame          (pix_frame),
    .pix_data           (pix_data),
    .compand_base       (compand_base),
    .compand_shift      (compand_shift),
    .frame_open         (frame_open),
    .frame_opening      (frame_opening),
    .frame_closing      (frame_closing),
    .memory_free        (memory_free),
    .row_start          (row_start),
    .row_start_memory   (row_start_memory),
    .row_drop           (row_drop),
    .row_finish         (row_finish),
    .fill_memory        (fill_memory),
    .hold_write         (hold_write),
    .hold_write_address (hold_write_address),
    .hold_write_data    (hold_write_data),
    .halo_w_out_valid   (halo_w_out_valid),
    .halo_w_out_data    (halo_w_out_data),
    .halo_e_out_valid   (halo_e_out_valid),
    .halo_e_out_data    (halo_e_out_data),
    .ctl_row_ready      (ctl_row_ready),
    .ctl_error          (ctl_error)
  );

  // control
  logic       word_valid;
  logic [1:0] word_group;
  logic [1:0] word_step;
  logic [7:0] word_quad;
  logic       word_border;
  logic       word_features;
  logic       word_buffer;
  logic       word_last;
  logic       row_running;
  logic       pass_start_row;
  logic       pass_end_row;
  logic       pass_memory;
  logic       candidate_valid;
  logic       candidate;

  greip_slice_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .wgt_valid        (wgt_valid),
    .wgt_first        (wgt_first),
    .pass_border      (pass_border),
    .pass_features    (pass_features),
    .row_start        (row_start),
    .row_start_memory (row_start_memory),
    .row_drop         (row_drop),
    .row_finish       (row_finish),
    .fill_memory      (fill_memory),
    .keep_write       (keep_write),
    .keep_rows        (keep_rows),
    .memory_free      (memory_free),
    .memory_drop      (memory_drop),
    .memory_in_use    (memory_in_use),
    .word_valid       (word_valid),
    .word_group       (word_group),
    .word_step        (word_step),
    .word_quad        (word_quad),
    .word_border      (word_border),
    .word_features    (word_features),
    .word_buffer      (word_buffer),
    .word_last        (word_last),
    .row_running      (row_running),
    .pass_start_row   (pass_start_row),
    .pass_end_row     (pass_end_row),
    .pass_memory      (pass_memory),
    .candidate_valid  (candidate_valid),
    .candidate        (candidate)
  );

  // holding memories
  logic [1:0]  hold_read;
  logic [6:0]  hold_read_address;
  logic [63:0] hold_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_hold
    greip_mem_hold u_memory (
      .clk           (clk),
      .test_mode     (test_mode),
      .write         (hold_write[m]),
      .write_address (hold_write_address),
      .write_data    (hold_write_data),
      .read          (hold_read[m]),
      .read_address  (hold_read_address),
      .read_data     (hold_read_data[m])
    );

    // in test_mode scan shift and capture never read or write the array
    always_ff @(posedge clk) begin
      assert (!test_mode || !(u_memory.u_macro.ren_in || u_memory.u_macro.wen_in));
    end
  end

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // read requests and data of the cycle before, for the checks only
  logic [1:0]  read_before;
  logic [63:0] data_before [2];

  always_ff @(posedge clk) begin
    read_before <= hold_read;
    data_before <= hold_read_data;
  end

  // ingest writes the filling memory, the window reads a complete one, and a
  // memory is read only when the window asks, so its data hold between reads
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert ((hold_read & hold_write) == 2'b00);
      assert (read_before[0] || hold_read_data[0] === data_before[0]);
      assert (read_before[1] || hold_read_data[1] === data_before[1]);
    end
  end

  // window
  logic [2:0][7:0] activation;

  greip_window u_window (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .halo_w_in_valid   (halo_w_in_valid),
    .halo_w_in_data    (halo_w_in_data),
    .halo_e_in_valid   (halo_e_in_valid),
    .halo_e_in_data    (halo_e_in_data),
    .border            (border),
    .word_border       (word_border),
    .word_group        (word_group),
    .word_step         (word_step),
    .word_quad         (word_quad),
    .word_last         (word_last),
    .row_running       (row_running),
    .pass_start_row    (pass_start_row),
    .pass_end_row      (pass_end_row),
    .pass_memory       (pass_memory),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate),
    .keep_write        (keep_write),
    .keep_rows         (keep_rows),
    .memory_drop       (memory_drop),
    .memory_in_use     (memory_in_use),
    .hold_read         (hold_read),
    .hold_read_address (hold_read_address),
    .hold_read_data    (hold_read_data),
    .activation        (activation)
  );

  // lanes
  logic [LANES-1:0][23:0] accumulator;
  logic                   sum_valid;
  logic [1:0]             sum_group;
  logic [1:0]             sum_step;
  logic [7:0]             sum_quad;
  logic                   sum_features;
  logic                   sum_buffer;

  greip_lanes u_lanes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wgt_data        (wgt_data),
    .activation      (activation),
    .word_valid      (word_valid),
    .word_group      (word_group),
    .word_step       (word_step),
    .word_quad       (word_quad),
    .word_features   (word_features),
    .word_buffer     (word_buffer),
    .accumulator     (accumulator),
    .sum_valid       (sum_valid),
    .sum_group       (sum_group),
    .sum_step        (sum_step),
    .sum_quad        (sum_quad),
    .sum_features    (sum_features),
    .sum_buffer      (sum_buffer)
  );

  // partial sums
  logic [7:0][23:0] completed;
  logic [7:0]       completed_quad;
  logic             completed_buffer;
  logic             completed_start;

  greip_psum u_psum (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .word_valid       (word_valid),
    .word_group       (word_group),
    .word_step        (word_step),
    .word_quad        (word_quad),
    .accumulator      (accumulator),
    .sum_valid        (sum_valid),
    .sum_group        (sum_group),
    .sum_step         (sum_step),
    .sum_quad         (sum_quad),
    .sum_features     (sum_features),
    .sum_buffer       (sum_buffer),
    .completed        (completed),
    .completed_quad   (completed_quad),
    .completed_buffer (completed_buffer),
    .completed_start  (completed_start)
  );

  // requantize
  logic [63:0] feature;
  logic        feature_done;

  greip_requant u_requant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .requant_scale   (requant_scale),
    .requant_shift   (requant_shift),
    .completed       (completed),
    .completed_start (completed_start),
    .feature         (feature),
    .feature_done    (feature_done)
  );

  // feature buffers
  greip_feature u_feature (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .feature        (feature),
    .feature_done   (feature_done),
    .feature_quad   (completed_quad),
    .feature_buffer (completed_buffer),
    .feat_rd_en     (feat_rd_en),
    .feat_rd_sel    (feat_rd_sel),
    .feat_rd_addr   (feat_rd_addr),
    .feat_rd_data   (feat_rd_data)
  );

endmodule
