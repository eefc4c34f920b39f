module greip_border_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] border,
  input  logic        out_valid,
  output logic        in_valid,
  output logic [31:0] in_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= border;
  end

endmodule
