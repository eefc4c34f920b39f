module greip_compand (
  input  logic [9:0]      pixel,
  input  logic [3:0][2:0] shift,
  output logic [1:0]      segment,
  output logic [8:0]      scaled,

  input  logic [3:0][7:0] base,
  input  logic [1:0]      stage_segment,
  input  logic [8:0]      stage_scaled,
  output logic [7:0]      value
);

  logic [8:0] offset;
  logic [9:0] sum;

  // knees at 128, 256 and 512 are powers of two, so the offset is a bit field
  always_comb begin
    if (pixel[9]) begin
      segment = 2'd3;
      offset = pixel[8:0];
    end
    else if (pixel[8]) begin
      segment = 2'd2;
      offset = {1'b0, pixel[7:0]};
    end
    else if (pixel[7]) begin
      segment = 2'd1;
      offset = {2'b0, pixel[6:0]};
    end
    else begin
      segment = 2'd0;
      offset = {2'b0, pixel[6:0]};
    end
  end

  assign scaled = offset >> shift[segment];

  // second stage
  assign sum = {2'b0, base[stage_segment]} + {1'b0, stage_scaled};
  assign value = (sum > 10'd255) ? 8'd255 : sum[7:0];

endmodule
