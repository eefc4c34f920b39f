module greip_pixel_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic        pix_frame,
  input  logic [79:0] pix_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_frame,
  output logic [79:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= pix_valid;
      out_first <= pix_first;
      out_frame <= pix_frame;
    end
  end

  // pixel data moves only with a beat, 64 cycles in a line period
  logic data_clk;

  greip_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (pix_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= pix_data;
  end

endmodule
