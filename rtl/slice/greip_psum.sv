module greip_psum
  import greip_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

  input  logic                   word_valid,
  input  logic [1:0]             word_group,
  input  logic [1:0]             word_step,
  input  logic [7:0]             word_quad,

  input  logic [LANES-1:0][23:0] accumulator,
  input  logic                   sum_valid,
  input  logic [1:0]             sum_group,
  input  logic [1:0]             sum_step,
  input  logic [7:0]             sum_quad,
  input  logic                   sum_features,
  input  logic                   sum_buffer,

  output logic [7:0][23:0]       completed,
  output logic [7:0]             completed_quad,
  output logic                   completed_buffer,
  output logic                   completed_start
);

  localparam logic [1:0] LAST_STEP = 2'(GROUP_STEPS - 1);

  logic       group_done;
  logic       lanes_valid;
  logic [1:0] lanes_group;
  logic [7:0] lanes_quad;
  logic       lanes_features;
  logic       lanes_buffer;
  logic       read_request;
  logic       write_request;

  // a quad is read at its word 5, after the previous quad's write at word 4,
  // so a gap between passes only delays the read; the read data reach the
  // first group's sum at word 8 with no cycle to spare
  assign group_done = sum_valid && sum_step == LAST_STEP;
  assign read_request = word_valid && word_group == 2'd1 && word_step == 2'd1;
  assign write_request = lanes_valid && lanes_group == 2'd2;

  // one read and one write per quad
  logic       memory_enable;
  logic       memory_write;
  logic [7:0] memory_address;
  logic       read_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      read_return <= 1'b0;
    end
    else begin
      memory_enable <= read_request || write_request;
      memory_write <= write_request;
      read_return <= memory_enable && !memory_write;
    end
    memory_address <= write_request ? lanes_quad : word_quad;
  end

  // two pending rows, older in [191:0] and newer in [383:192]
  logic [7:0][23:0] write_older;
  logic [7:0][23:0] write_newer;
  logic [383:0]     write_word;
  logic [383:0]     read_word;

  assign write_word = {write_newer, write_older};

  for (genvar m = 0; m < 3; m++) begin : g_memory
    greip_mem_psum u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (write_word[128*m +: 128]),
      .read_data  (read_word[128*m +: 128])
    );
  end

  logic [7:0][23:0] read_older;
  logic [7:0][23:0] read_newer;
  logic             read_clk;

  greip_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_older <= read_word[191:0];
    read_newer <= read_word[383:192];
  end

  // the kernel columns of each channel, then the pending row a cycle later
  logic [7:0][23:0] lanes_sum;
  logic [7:0][23:0] total;
  logic             lanes_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_valid <= 1'b0;
    end
    else begin
      lanes_valid <= group_done;
    end
    lanes_group <= sum_group;
    lanes_quad <= sum_quad;
    lanes_features <= sum_features;
    lanes_buffer <= sum_buffer;
  end

  greip_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (group_done),
    .scan_en   (scan_en),
    .gated_clk (lanes_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_channel
    logic [23:0] columns;
    logic [23:0] pending;

    always_comb begin
      columns = '0;
      for (int p = 0; p < LANES / 8; p++) begin
        columns = columns + accumulator[8*p + k];
      end
    end

    always_ff @(posedge lanes_clk) begin
      lanes_sum[k] <= columns;
    end

    always_comb begin
      case (lanes_group)
        2'd0: pending = read_older[k];
        2'd1: pending = read_newer[k];
        default: pending = 24'd0;
      endcase
    end

    assign total[k] = lanes_sum[k] + pending;
  end

  logic completed_clk;
  logic older_clk;
  logic newer_clk;

  greip_clock_gate u_completed_gate (
    .clk       (clk),
    .enable    (lanes_valid && lanes_group == 2'd0),
    .scan_en   (scan_en),
    .gated_clk (completed_clk)
  );

  greip_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (lanes_valid && lanes_group == 2'd1),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  greip_clock_gate u_newer_gate (
    .clk       (clk),
    .enable    (write_request),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  always_ff @(posedge completed_clk) begin
    completed <= total;
    completed_quad <= lanes_quad;
    completed_buffer <= lanes_buffer;
  end

  always_ff @(posedge older_clk) begin
    write_older <= total;
  end

  always_ff @(posedge newer_clk) begin
    write_newer <= total;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_start <= 1'b0;
    end
    else begin
      completed_start <= lanes_valid && lanes_group == 2'd0 && lanes_features;
    end
  end

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // quad of the read data, for the checks only
  logic [7:0] request_quad;
  logic [7:0] read_quad;

  always_ff @(posedge clk) begin
    if (memory_enable && !memory_write) begin
      request_quad <= memory_address;
    end
    if (read_return) begin
      read_quad <= request_quad;
    end
  end

  // the write of quad x and the read of quad x + 1 use different slots, and
  // the first two groups add the pending rows read for their own quad
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (!(read_request && write_request));
      assert (!(lanes_valid && lanes_group != 2'd2) || read_quad == lanes_quad);
    end
  end

endmodule
