module greip_lanes
  import greip_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [8*LANES-1:0]     wgt_data,
  input  logic [2:0][7:0]        activation,

  input  logic                   word_valid,
  input  logic [1:0]             word_group,
  input  logic [1:0]             word_step,
  input  logic [7:0]             word_quad,
  input  logic                   word_features,
  input  logic                   word_buffer,

  output logic [LANES-1:0][23:0] accumulator,
  output logic                   sum_valid,
  output logic [1:0]             sum_group,
  output logic [1:0]             sum_step,
  output logic [7:0]             sum_quad,
  output logic                   sum_features,
  output logic                   sum_buffer
);

  logic [8*LANES-1:0] weight_word;

  // port register
  always_ff @(posedge clk) begin
    weight_word <= wgt_data;
  end

  // word tags along the activation, multiply and accumulate stages
  logic       stage_valid;
  logic [1:0] stage_group;
  logic [1:0] stage_step;
  logic [7:0] stage_quad;
  logic       stage_features;
  logic       stage_buffer;
  logic       multiply_valid;
  logic [1:0] multiply_group;
  logic [1:0] multiply_step;
  logic [7:0] multiply_quad;
  logic       multiply_features;
  logic       multiply_buffer;
  logic       product_valid;
  logic [1:0] product_group;
  logic [1:0] product_step;
  logic [7:0] product_quad;
  logic       product_features;
  logic       product_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end
    else begin
      stage_valid <= word_valid;
      multiply_valid <= stage_valid;
      product_valid <= multiply_valid;
      sum_valid <= product_valid;
    end
    stage_group <= word_group;
    stage_step <= word_step;
    stage_quad <= word_quad;
    stage_features <= word_features;
    stage_buffer <= word_buffer;
    multiply_group <= stage_group;
    multiply_step <= stage_step;
    multiply_quad <= stage_quad;
    multiply_features <= stage_features;
    multiply_buffer <= stage_buffer;
    product_group <= multiply_group;
    product_step <= multiply_step;
    product_quad <= multiply_quad;
    product_features <= multiply_features;
    product_buffer <= multiply_buffer;
    sum_group <= product_group;
    sum_step <= product_step;
    sum_quad <= product_quad;
    sum_features <= product_features;
    sum_buffer <= product_buffer;
  end

  // lanes run only while words are in flight
  logic lane_clk;

  greip_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (word_valid || stage_valid || multiply_valid || product_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // the activation register loads with the word, so the weight waits a cycle
  logic [8*LANES-1:0] weight_stage;

  always_ff @(posedge lane_clk) begin
    weight_stage <= weight_word;
  end

  // lane l = 8p + k serves output channel k with kernel column p
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    greip_lane u_lane (
      .clk         (lane_clk),
      .weight      (weight_stage[8*l +: 8]),
      .activation  (activation[l / 8]),
      .clear       (multiply_step == 2'd0),
      .accumulator (accumulator[l])
    );
  end

  // checks wait for the first reset, because rst_n itself starts random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the lane clock ticks only with a word in the port register or a stage
  // behind it, or in scan shift, where the gate's test enable opens it
  always_ff @(posedge lane_clk) begin
    assert (!reset_seen || !rst_n || scan_en || word_valid || stage_valid || multiply_valid || product_valid);
  end

endmodule
