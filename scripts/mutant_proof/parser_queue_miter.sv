module parser_queue_miter
  import greip_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               reset_pin_n,
  input logic               seq_valid,
  input logic [31:0]        seq_data,
  input logic               seq_first,
  input logic               seq_last,
  input logic               start_ready,
  input logic               end_ready,
  input logic               frame_open,
  input logic               weight_write_done,
  input logic [7:0]         set_in_use
);

  logic               seq_ready [2];
  logic               reg_write_valid [2];
  logic [7:0]         reg_write_address [2];
  logic [31:0]        reg_write_data [2];
  logic               marker_valid [2];
  logic               marker_start [2];
  logic               marker_close [2];
  logic               weight_write_valid [2];
  logic [6:0]         weight_write_address [2];
  logic [8*LANES-1:0] weight_write_data [2];
  logic               packet_rejected [2];
  logic               weight_discarded [2];

  greip_parser u_original (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_pin_n          (reset_pin_n),
    .seq_valid            (seq_valid),
    .seq_ready            (seq_ready[0]),
    .seq_data             (seq_data),
    .seq_first            (seq_first),
    .seq_last             (seq_last),
    .reg_write_valid      (reg_write_valid[0]),
    .reg_write_address    (reg_write_address[0]),
    .reg_write_data       (reg_write_data[0]),
    .marker_valid         (marker_valid[0]),
    .marker_start         (marker_start[0]),
    .marker_close         (marker_close[0]),
    .start_ready          (start_ready),
    .end_ready            (end_ready),
    .frame_open           (frame_open),
    .weight_write_valid   (weight_write_valid[0]),
    .weight_write_address (weight_write_address[0]),
    .weight_write_data    (weight_write_data[0]),
    .weight_write_done    (weight_write_done),
    .set_in_use           (set_in_use),
    .packet_rejected      (packet_rejected[0]),
    .weight_discarded     (weight_discarded[0])
  );

  greip_parser_mutant u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_pin_n          (reset_pin_n),
    .seq_valid            (seq_valid),
    .seq_ready            (seq_ready[1]),
    .seq_data             (seq_data),
    .seq_first            (seq_first),
    .seq_last             (seq_last),
    .reg_write_valid      (reg_write_valid[1]),
    .reg_write_address    (reg_write_address[1]),
    .reg_write_data       (reg_write_data[1]),
    .marker_valid         (marker_valid[1]),
    .marker_start         (marker_start[1]),
    .marker_close         (marker_close[1]),
    .start_ready          (start_ready),
    .end_ready            (end_ready),
    .frame_open           (frame_open),
    .weight_write_valid   (weight_write_valid[1]),
    .weight_write_address (weight_write_address[1]),
    .weight_write_data    (weight_write_data[1]),
    .weight_write_done    (weight_write_done),
    .set_in_use           (set_in_use),
    .packet_rejected      (packet_rejected[1]),
    .weight_discarded     (weight_discarded[1])
  );

  // both copies start from zeros, with rst_n low in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the top reads the register write and the marker type only with their valids
  always_comb begin
    if (started) begin
      assert (seq_ready[0] == seq_ready[1]);
      assert (reg_write_valid[0] == reg_write_valid[1]);
      assert (!reg_write_valid[0] || (reg_write_address[0] == reg_write_address[1] && reg_write_data[0] == reg_write_data[1]));
      assert (marker_valid[0] == marker_valid[1]);
      assert (!marker_valid[0] || marker_start[0] == marker_start[1]);
      assert (marker_close[0] == marker_close[1]);
      assert (weight_write_valid[0] == weight_write_valid[1]);
      assert (weight_write_address[0] == weight_write_address[1]);
      assert (weight_write_data[0] == weight_write_data[1]);
      assert (packet_rejected[0] == packet_rejected[1]);
      assert (weight_discarded[0] == weight_discarded[1]);
    end
  end

endmodule
