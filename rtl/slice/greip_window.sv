module greip_window
  import greip_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,

  input  logic            halo_w_in_valid,
  input  logic [31:0]     halo_w_in_data,
  input  logic            halo_e_in_valid,
  input  logic [31:0]     halo_e_in_data,

  input  logic [31:0]     border,

  input  logic            word_border,
  input  logic [1:0]      word_group,
  input  logic [1:0]      word_step,
  input  logic [7:0]      word_quad,
  input  logic            word_last,
  input  logic            row_running,
  input  logic            pass_start_row,
  input  logic            pass_end_row,
  input  logic            pass_memory,
  input  logic            candidate_valid,
  input  logic            candidate,
  input  logic            keep_write,
  input  logic [1:0]      keep_rows,
  input  logic [1:0]      memory_drop,
  input  logic            memory_in_use,

  output logic [1:0]      hold_read,
  output logic [6:0]      hold_read_address,
  input  logic [63:0]     hold_read_data [2],

  // one activation for each kernel column
  output logic [2:0][7:0] activation
);

  // halo quads of the complete rows, oldest at the head
  logic [31:0] west_head;
  logic [31:0] east_head;
  logic [1:0]  halo_kept;

  // the row in use keeps its entries until its pass ends
  assign halo_kept = keep_rows + 2'(memory_in_use && !pass_end_row);

  greip_halo_queue u_west (
    .clk        (clk),
    .rst_n      (rst_n),
    .halo_valid (halo_w_in_valid),
    .halo_data  (halo_w_in_data),
    .pop        (pass_end_row),
    .trim       (keep_write),
    .trim_count (halo_kept),
    .head       (west_head)
  );

  greip_halo_queue u_east (
    .clk        (clk),
    .rst_n      (rst_n),
    .halo_valid (halo_e_in_valid),
    .halo_data  (halo_e_in_data),
    .pop        (pass_end_row),
    .trim       (keep_write),
    .trim_count (halo_kept),
    .head       (east_head)
  );

  // pass schedule
  localparam logic [1:0] LAST_STEP = 2'(GROUP_STEPS - 1);

  logic row_read;
  logic shift;
  logic last_shift;
  logic fetch_free;
  logic window_busy;

  // beat b + 1 is read while the lanes are on quad 4b + 2
  assign row_read = row_running && word_group == 2'd0 && !word_step[1]
                    && word_quad[1:0] == 2'd2 && word_quad[7:2] != 6'd63;
  assign shift = row_running && word_group == 2'd2 && word_step == LAST_STEP;
  assign last_shift = row_running && word_last;
  assign fetch_free = !row_running || word_quad[7:1] == 7'h7f;
  assign window_busy = row_running && !word_last;

  // beat 0 of the next row is read ahead, so a pass can start on it at once
  logic [1:0] prime_phase;
  logic       prime_memory;
  logic       prime_go;
  logic       fetch_primed;
  logic       window_primed;
  logic       prime_load;

  logic       prime_dropped;

  // a dropped row loses its read-ahead, and the next candidate is fetched anew
  assign prime_go = prime_phase == 2'd0 && !fetch_primed && candidate_valid && fetch_free
                    && !pass_start_row && !memory_drop[candidate];
  assign prime_dropped = memory_drop[prime_memory] && (prime_phase != 2'd0 || fetch_primed);
  assign prime_load = fetch_primed && !window_primed && (!window_busy || last_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime_phase <= '0;
      prime_memory <= 1'b0;
      fetch_primed <= 1'b0;
      window_primed <= 1'b0;
    end
    else if (pass_start_row || prime_dropped) begin
      prime_phase <= '0;
      fetch_primed <= 1'b0;
      window_primed <= 1'b0;
    end
    else begin
      if (prime_go) begin
        prime_phase <= 2'd1;
        prime_memory <= candidate;
      end
      else if (prime_phase != 2'd0) begin
        prime_phase <= prime_phase + 2'd1;
      end
      if (prime_phase == 2'd3) begin
        fetch_primed <= 1'b1;
      end
      if (prime_load) begin
        window_primed <= 1'b1;
      end
    end
  end

  // holding memory read
  logic       read_now;
  logic       read_memory;
  logic [6:0] read_address;
  logic       read_return;
  logic       return_memory;

  always_comb begin
    read_now = row_read || prime_go || (prime_phase == 2'd1 && !pass_start_row);
    read_memory = pass_memory;
    read_address = {word_step[0], word_quad[7:2] + 6'd1};
    if (!row_read) begin
      read_memory = prime_go ? candidate : prime_memory;
      read_address = {prime_phase == 2'd1, 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_read <= '0;
      read_return <= 1'b0;
    end
    else begin
      hold_read[0] <= read_now && !read_memory;
      hold_read[1] <= read_now && read_memory;
      read_return <= hold_read != 2'b00;
    end
    hold_read_address <= read_address;
    return_memory <= hold_read[1];
  end

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !test_mode) begin
      assert (!(row_read && (prime_go || prime_phase == 2'd1)));
    end
  end

  // both lines of one beat, even line first
  logic [63:0] fetch_even;
  logic [63:0] fetch_odd;
  logic        fetch_clk;

  greip_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (read_return),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_odd <= hold_read_data[return_memory];
    fetch_even <= fetch_odd;
  end

  logic [31:0] fetch_quad [4];

  for (genvar i = 0; i < 4; i++) begin : g_fetch_quad
    assign fetch_quad[i] = {fetch_odd[16*i +: 16], fetch_even[16*i +: 16]};
  end

  // quads x - 1, x and x + 1
  logic [31:0] window [3];
  logic        window_clk;

  greip_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift || prime_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  logic [1:0] incoming;

  assign incoming = word_quad[1:0] + 2'd2;

  always_ff @(posedge window_clk) begin
    window[0] <= window[1];
    window[1] <= prime_load ? fetch_quad[0] : window[2];
    window[2] <= prime_load ? fetch_quad[1] : fetch_quad[incoming];
  end

  // step t takes channel t of quads x - 1, x and x + 1
  logic [31:0] source [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      source[p] = window[p];
    end
    if (word_quad == 8'd0) begin
      source[0] = west_head;
    end
    if (word_quad == 8'd255) begin
      source[2] = east_head;
    end
    if (word_border) begin
      for (int p = 0; p < 3; p++) begin
        source[p] = border;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      activation[p] <= source[p][8*word_step +: 8];
    end
  end

endmodule
