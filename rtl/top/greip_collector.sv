module greip_collector
  import greip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_pin_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         row_readable,
  input  logic         row_sel,
  input  logic         row_last,
  input  logic         frame_done,
  input  logic         window_close,
  input  logic         window_sel,

  output logic         feat_rd_en,
  output logic         feat_rd_sel,
  output logic [7:0]   feat_rd_addr,
  output logic         return_valid,
  output logic [1:0]   return_slice,
  input  logic [63:0]  west_return_data,
  input  logic [63:0]  east_return_data,

  input  logic         line_error [4],
  input  logic         packet_rejected,
  input  logic         weight_discarded,

  output logic         isp_valid,
  input  logic         isp_ready,
  output logic [127:0] isp_data,
  output logic         isp_first,
  output logic         isp_last,
  output logic         isp_error
);

  // request register to edge return register: edge, stage, 3 in the slice, stage, edge
  localparam int RETURN_LATENCY = 7;
  localparam int JOBS = 4;
  localparam int FIFO_WORDS = 512;
  localparam int ROW_WORDS = 4 * QUADS;
  localparam int ROW_BEATS = ROW_WORDS / 2;

  // row jobs, each with the number of its frame; status beats take no entry
  logic [15:0]  job_frame [JOBS];
  logic         job_sel [JOBS];
  logic         job_closed [JOBS];
  logic         job_error [JOBS];
  logic [2:0]   job_tail;
  logic [2:0]   job_issue;
  logic [2:0]   job_head;
  logic         job_full;
  logic         enqueue;
  logic         job_dropped;
  logic         status_event;
  logic [15:0]  status_frame;

  // word issue
  logic [1:0]   issue_entry;
  logic         issue_valid;
  logic         issue_closed;
  logic         issue_word;
  logic         issue_advance;
  logic [9:0]   word_count;
  logic [9:0]   fifo_words;
  logic         request_valid;
  logic         request_zero;
  logic [1:0]   request_slice;
  logic         tag_valid [1:RETURN_LATENCY];
  logic         tag_zero [1:RETURN_LATENCY];
  logic [1:0]   tag_slice [1:RETURN_LATENCY];

  // fifo: memory 0 holds the even words of the stream, memory 1 the odd words
  logic [8:0]   write_index;
  logic         write_to [2];
  logic         read_issue [2];
  logic         port_enable [2];
  logic         port_write [2];
  logic [7:0]   port_address [2];
  logic [63:0]  port_write_data;
  logic [63:0]  memory_data [2];
  logic [7:0]   read_pointer [2];
  logic [8:0]   occupancy [2];
  logic         read_stage [2];
  logic         data_stage [2];
  logic [63:0]  queue_head [2];
  logic [1:0]   queue_count [2];
  logic [1:0]   queue_claims [2];
  logic [8:0]   occupancy_write [2];
  logic [9:0]   fifo_words_issued;
  logic         write_clk;

  // link
  logic         ready_q;
  logic [1:0]   head_entry;
  logic         head_valid;
  logic         status_turn;
  logic         send_status;
  logic         send_beat;
  logic         row_end;
  logic [8:0]   beat_count;
  logic [127:0] status_word;
  logic         link_clk;

  // status counters
  logic [15:0]  frame_number;
  logic [15:0]  rows_sent;
  logic [15:0]  overruns;
  logic [15:0]  line_errors;
  logic [15:0]  discarded_writes;
  logic [15:0]  rejected_packets;
  logic [2:0]   line_error_count;
  logic         row_overrun;
  logic         rows_pending;
  logic [1:0]   overruns_pending;
  logic [15:0]  rows_total;
  logic [15:0]  overruns_total;

  function automatic logic [15:0] saturate(logic [15:0] value, logic [2:0] increment);
    return value > 16'hFFFF - 16'(increment) ? 16'hFFFF : value + 16'(increment);
  endfunction

  // job queue; a dropped row still ends its frame
  assign job_full = job_tail - job_head == 3'(JOBS);
  assign enqueue = row_readable && !job_full;
  assign job_dropped = row_readable && job_full;
  assign status_event = frame_done || (row_readable && row_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_frame <= 16'd1;
    end else if (status_event) begin
      status_frame <= status_frame + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (window_close && job_sel[j] == window_sel) begin
        job_closed[j] <= 1'b1;
      end
    end
    if (issue_word && issue_closed) begin
      job_error[issue_entry] <= 1'b1;
    end
    if (enqueue) begin
      job_frame[job_tail[1:0]] <= status_frame;
      job_sel[job_tail[1:0]] <= row_sel;
      job_closed[job_tail[1:0]] <= 1'b0;
      job_error[job_tail[1:0]] <= 1'b0;
    end
  end

  // read the slices' feature buffers, or write zeros once the window has closed
  assign issue_entry = job_issue[1:0];
  assign issue_valid = job_issue != job_tail;
  assign issue_closed = job_closed[issue_entry] || (window_close && window_sel == job_sel[issue_entry]);
  assign issue_word = issue_valid && fifo_words < 10'(FIFO_WORDS);
  assign issue_advance = issue_word && word_count == 10'(ROW_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_tail <= '0;
      job_issue <= '0;
      word_count <= '0;
      request_valid <= 1'b0;
      feat_rd_en <= 1'b0;
    end else begin
      if (enqueue) begin
        job_tail <= job_tail + 3'd1;
      end
      if (issue_advance) begin
        job_issue <= job_issue + 3'd1;
      end
      if (issue_word) begin
        word_count <= word_count + 10'd1;
      end
      request_valid <= issue_word;
      feat_rd_en <= issue_word && !issue_closed;
    end
  end

  always_ff @(posedge clk) begin
    request_zero <= issue_closed;
    request_slice <= word_count[9:8];
    feat_rd_sel <= job_sel[issue_entry];
    feat_rd_addr <= word_count[7:0];
  end

  // return tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= RETURN_LATENCY; k++) begin
        tag_valid[k] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= request_valid;
      for (int k = 2; k <= RETURN_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_zero[1] <= request_zero;
    tag_slice[1] <= request_slice;
    for (int k = 2; k <= RETURN_LATENCY; k++) begin
      tag_zero[k] <= tag_zero[k - 1];
      tag_slice[k] <= tag_slice[k - 1];
    end
  end

  // each edge registers its own select, so the tag leaves a cycle ahead of the data
  assign return_valid = tag_valid[RETURN_LATENCY - 2] && !tag_zero[RETURN_LATENCY - 2];
  assign return_slice = tag_slice[RETURN_LATENCY - 2];

  // fifo ports, writes first and reads in the free cycles
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_to[m] = tag_valid[RETURN_LATENCY] && write_index[0] == 1'(m);
      queue_claims[m] = 2'(queue_count[m]) + 2'(read_stage[m]) + 2'(data_stage[m]);
      read_issue[m] = occupancy[m] != 9'd0 && !write_to[m]
                   && (queue_claims[m] < 2'd2 || (send_beat && queue_claims[m] == 2'd2));
      occupancy_write[m] = occupancy[m] + 9'(write_to[m]);
    end
  end

  assign fifo_words_issued = fifo_words + 10'(issue_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      fifo_words <= '0;
      for (int m = 0; m < 2; m++) begin
        port_enable[m] <= 1'b0;
        port_write[m] <= 1'b0;
        read_pointer[m] <= '0;
        occupancy[m] <= '0;
        read_stage[m] <= 1'b0;
        data_stage[m] <= 1'b0;
      end
    end else begin
      if (tag_valid[RETURN_LATENCY]) begin
        write_index <= write_index + 9'd1;
      end
      case ({read_issue[1], read_issue[0]})
        2'b00: fifo_words <= fifo_words_issued;
        2'b11: fifo_words <= fifo_words_issued - 10'd2;
        default: fifo_words <= fifo_words_issued - 10'd1;
      endcase
      for (int m = 0; m < 2; m++) begin
        port_enable[m] <= write_to[m] || read_issue[m];
        port_write[m] <= write_to[m];
        if (read_issue[m]) begin
          read_pointer[m] <= read_pointer[m] + 8'd1;
        end
        occupancy[m] <= read_issue[m] ? occupancy[m] - 9'd1 : occupancy_write[m];
        read_stage[m] <= read_issue[m];
        data_stage[m] <= read_stage[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      port_address[m] <= write_to[m] ? write_index[8:1] : read_pointer[m];
    end
  end

  // the data registers of the fifo and the link move only while rows flow
  greip_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (tag_valid[RETURN_LATENCY]),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (tag_zero[RETURN_LATENCY]) begin
      port_write_data <= '0;
    end else begin
      port_write_data <= tag_slice[RETURN_LATENCY][1] ? east_return_data : west_return_data;
    end
  end

  greip_mem_feat u_fifo_even (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (port_enable[0]),
    .write      (port_write[0]),
    .address    (port_address[0]),
    .write_data (port_write_data),
    .read_data  (memory_data[0])
  );

  greip_mem_feat u_fifo_odd (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (port_enable[1]),
    .write      (port_write[1]),
    .address    (port_address[1]),
    .write_data (port_write_data),
    .read_data  (memory_data[1])
  );

  // two-entry queue behind each memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        queue_count[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        queue_count[m] <= queue_count[m] + 2'(data_stage[m]) - 2'(send_beat);
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_queue
    logic        queue_clk;
    logic [63:0] entry [2];

    greip_clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (data_stage[m] || send_beat),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (send_beat) begin
        entry[0] <= data_stage[m] && queue_count[m] == 2'd1 ? memory_data[m] : entry[1];
        entry[1] <= memory_data[m];
      end else begin
        entry[queue_count[m][0]] <= memory_data[m];
      end
    end

    assign queue_head[m] = entry[0];
  end

  // link, ready latency two: ready_q holds the pin of the cycle before; the
  // status beats of earlier frames go ahead of a row, so a frame's beat
  // follows its rows that were not dropped and comes before the next frame's
  assign head_entry = job_head[1:0];
  assign head_valid = job_head != job_tail;
  assign status_turn = frame_number != (head_valid ? job_frame[head_entry] : status_frame);
  assign send_status = ready_q && status_turn;
  assign send_beat = ready_q && head_valid && !status_turn && queue_count[0] != 2'd0 && queue_count[1] != 2'd0;
  assign row_end = send_beat && beat_count == 9'(ROW_BEATS - 1);

  assign status_word = {32'b0, rejected_packets, discarded_writes, line_errors, overruns_total, rows_total, frame_number};

  always_ff @(posedge clk) begin
    ready_q <= isp_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      beat_count <= '0;
      isp_valid <= 1'b0;
      isp_first <= 1'b0;
      isp_last <= 1'b0;
      isp_error <= 1'b0;
    end else begin
      if (send_beat) begin
        beat_count <= beat_count + 9'd1;
      end
      if (row_end) begin
        job_head <= job_head + 3'd1;
      end
      isp_valid <= send_status || send_beat;
      isp_first <= send_status || (send_beat && beat_count == 9'd0);
      isp_last <= send_status || row_end;
      isp_error <= row_end && job_error[head_entry];
    end
  end

  greip_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (send_status || send_beat),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    isp_data <= send_status ? status_word : {queue_head[1], queue_head[0]};
  end

  // status counters, cleared by the status beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_error_count <= '0;
    end else begin
      line_error_count <= 3'(line_error[0]) + 3'(line_error[1]) + 3'(line_error[2]) + 3'(line_error[3]);
    end
  end

  // rows and overruns follow the row end, which settles late, so they are
  // counted a cycle late and the status word adds the pending ones
  assign row_overrun = row_end && job_error[head_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_pending <= 1'b0;
      overruns_pending <= '0;
    end else begin
      rows_pending <= row_end;
      overruns_pending <= 2'(row_overrun) + 2'(job_dropped);
    end
  end

  assign rows_total = saturate(rows_sent, 3'(rows_pending));
  assign overruns_total = saturate(overruns, 3'(overruns_pending));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= 16'd1;
      rows_sent <= '0;
      overruns <= '0;
      line_errors <= '0;
      discarded_writes <= '0;
      rejected_packets <= '0;
    end else if (send_status) begin
      frame_number <= frame_number + 16'd1;
      rows_sent <= '0;
      overruns <= '0;
      line_errors <= 16'(line_error_count);
      discarded_writes <= 16'(weight_discarded);
      rejected_packets <= 16'(packet_rejected);
    end else begin
      rows_sent <= rows_total;
      overruns <= overruns_total;
      line_errors <= saturate(line_errors, line_error_count);
      if (weight_discarded && discarded_writes != 16'hFFFF) begin
        discarded_writes <= discarded_writes + 16'd1;
      end
      if (packet_rejected && rejected_packets != 16'hFFFF) begin
        rejected_packets <= rejected_packets + 16'd1;
      end
    end
  end

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;
  logic port_conflict;
  logic queue_overflow;
  logic occupancy_overflow;

  assign checks_off = reset_pin_n !== 1'b1 || rst_n !== 1'b1;
  assign port_conflict = (port_write[0] && read_stage[0]) || (port_write[1] && read_stage[1]);
  assign queue_overflow = queue_count[0] > 2'd2 || queue_count[1] > 2'd2;
  assign occupancy_overflow = occupancy[0] > 9'd256 || occupancy[1] > 9'd256;

  assert property (@(posedge clk) disable iff (checks_off) fifo_words <= 10'(FIFO_WORDS));
  assert property (@(posedge clk) disable iff (checks_off) !port_conflict);
  assert property (@(posedge clk) disable iff (checks_off) !queue_overflow);
  assert property (@(posedge clk) disable iff (checks_off) !occupancy_overflow);
  assert property (@(posedge clk) disable iff (checks_off) !(row_readable && frame_done));
  assert property (@(posedge clk) disable iff (checks_off) job_issue - job_head <= job_tail - job_head);

endmodule
