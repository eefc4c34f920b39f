module greip_mem_feat (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // scan shift and capture never touch the array
  always_ff @(posedge clk) begin
    assert (!test_mode || !(u_macro.ce_in || u_macro.we_in));
  end

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write & ~test_mode),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~test_mode)
  );

endmodule
