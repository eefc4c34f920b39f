module greip_mem_feat (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [1:0]       selected;
  logic             read_bank;
  logic [1:0][63:0] bank_data;

  assign selected = {address[7], !address[7]};

  // read data follows the bank of the last read
  always_ff @(posedge clk) begin
    if (enable && !write && !test_mode) begin
      read_bank <= address[7];
    end
  end

  assign read_data = bank_data[read_bank];

  // two banks deep
  for (genvar row = 0; row < 2; row++) begin : g_row
    // scan shift and capture never touch the array
    always_ff @(posedge clk) begin
      assert (!test_mode || !(u_bank.u_macro.ce_in || u_bank.u_macro.we_in));
    end

    greip_mem_bank u_bank (
      .clk        (clk),
      .enable     (enable & selected[row] & ~test_mode),
      .write      (write & selected[row] & ~test_mode),
      .address    (address[6:0]),
      .write_data (write_data),
      .read_data  (bank_data[row])
    );
  end

endmodule
