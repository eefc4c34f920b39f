module greip_requant (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0][7:0]  requant_scale,
  input  logic [7:0][4:0]  requant_shift,

  input  logic [7:0][23:0] completed,
  input  logic             completed_start,

  output logic [63:0]      feature,
  output logic             feature_done
);

  // one channel per cycle, eight cycles per quad
  logic       active;
  logic [2:0] channel;
  logic       select;
  logic [2:0] selected;

  assign select = completed_start || active;
  assign selected = completed_start ? 3'd0 : channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel <= '0;
    end
    else if (select) begin
      active <= selected != 3'd7;
      channel <= selected + 3'd1;
    end
  end

  logic select_valid;
  logic select_last;
  logic multiply_valid;
  logic multiply_last;
  logic round_valid;
  logic round_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      multiply_valid <= 1'b0;
      round_valid <= 1'b0;
    end
    else begin
      select_valid <= select;
      multiply_valid <= select_valid;
      round_valid <= multiply_valid;
    end
    select_last <= selected == 3'd7;
    multiply_last <= select_last;
    round_last <= multiply_last;
  end

  logic stage_clk;

  greip_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (select || select_valid || multiply_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // select
  logic signed [23:0] sum;
  logic [7:0]         scale;
  logic [4:0]         select_shift;

  always_ff @(posedge stage_clk) begin
    sum <= completed[selected];
    scale <= requant_scale[selected];
    select_shift <= requant_shift[selected];
  end

  // multiply, split on the scale nibbles
  logic signed [27:0] sum_wide;
  logic signed [27:0] partial_low;
  logic signed [27:0] partial_high;
  logic signed [31:0] rounding;
  logic [4:0]         multiply_shift;

  assign sum_wide = 28'(sum);

  always_ff @(posedge stage_clk) begin
    partial_low <= sum_wide * $signed({24'd0, scale[3:0]});
    partial_high <= sum_wide * $signed({24'd0, scale[7:4]});
    rounding <= (select_shift == 5'd0) ? 32'sd0 : 32'sd1 <<< (select_shift - 5'd1);
    multiply_shift <= select_shift;
  end

  // product and rounding constant, 32 bits signed
  logic signed [31:0] rounded;
  logic [4:0]         round_shift;
  logic [30:0]        overflow_mask;

  always_ff @(posedge stage_clk) begin
    rounded <= 32'(partial_low) + (32'(partial_high) <<< 4) + rounding;
    round_shift <= multiply_shift;
    overflow_mask <= 31'h7fff_ffff << (6'(multiply_shift) + 6'd8);
  end

  // shift, relu and saturate, packed channel 0 first
  logic [7:0] low_byte;
  logic       overflow;
  logic [7:0] clamped;
  logic       pack_clk;

  assign low_byte = 8'(rounded >>> round_shift);
  assign overflow = (rounded[30:0] & overflow_mask) != '0;
  assign clamped = rounded[31] ? 8'd0 : overflow ? 8'd255 : low_byte;

  greip_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (round_valid),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    feature <= {clamped, feature[63:8]};
  end

  assign feature_done = round_valid && round_last;

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the pack register loads only with a channel from the round stage, or in
  // scan shift, where the gate's test enable opens its clock
  always_ff @(posedge pack_clk) begin
    assert (!reset_seen || !rst_n || scan_en || round_valid);
  end

endmodule
