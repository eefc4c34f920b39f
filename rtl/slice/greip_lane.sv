module greip_lane (
  input  logic        clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        clear,
  output logic [23:0] accumulator
);

  logic signed [11:0] weight_wide;
  logic signed [11:0] nibble_low;
  logic signed [11:0] nibble_high;
  logic signed [11:0] partial_low;
  logic signed [11:0] partial_high;
  logic signed [15:0] product;
  logic               restart;

  assign weight_wide = 12'($signed(weight));
  assign nibble_low = $signed({8'd0, activation[3:0]});
  assign nibble_high = $signed({8'd0, activation[7:4]});

  // multiply in two stages, then accumulate
  always_ff @(posedge clk) begin
    partial_low <= weight_wide * nibble_low;
    partial_high <= weight_wide * nibble_high;
    product <= 16'(partial_low) + (16'(partial_high) <<< 4);
    restart <= clear;
    accumulator <= (restart ? 24'd0 : accumulator) + 24'(product);
  end

endmodule
