module greip_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_stage_n,
  output logic top_rst_n
);

  logic rst_n_sync;

  greip_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // the slices take their second stage in the channels and the centre
  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n_sync;
    top_rst_n <= reset_stage_n;
  end

endmodule
