module greip_feature (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [63:0] feature,
  input  logic        feature_done,
  input  logic [7:0]  feature_quad,
  input  logic        feature_buffer,

  input  logic        feat_rd_en,
  input  logic        feat_rd_sel,
  input  logic [7:0]  feat_rd_addr,
  output logic [63:0] feat_rd_data
);

  // the two buffers never see a read and a write in the same cycle, so each
  // port register takes either the read request or the write
  logic [1:0] memory_enable;
  logic [1:0] memory_write;
  logic [7:0] memory_address [2];
  logic [1:0] read_return;
  logic [63:0] read_word [2];

  for (genvar m = 0; m < 2; m++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = feature_done && feature_buffer == 1'(m);
    assign read_here = feat_rd_en && feat_rd_sel == 1'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable[m] <= 1'b0;
        memory_write[m] <= 1'b0;
        read_return[m] <= 1'b0;
      end
      else begin
        memory_enable[m] <= write_here || read_here;
        memory_write[m] <= write_here;
        read_return[m] <= memory_enable[m] && !memory_write[m];
      end
      memory_address[m] <= write_here ? feature_quad : feat_rd_addr;
    end

    greip_mem_feat u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (memory_enable[m]),
      .write      (memory_write[m]),
      .address    (memory_address[m]),
      .write_data (feature),
      .read_data  (read_word[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_return[1]) begin
      feat_rd_data <= read_word[1];
    end
    else if (read_return[0]) begin
      feat_rd_data <= read_word[0];
    end
  end

endmodule
