module greip_halo_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        halo_valid,
  input  logic [31:0] halo_data,

  input  logic        pop,
  input  logic        trim,
  input  logic [1:0]  trim_count,
  output logic [31:0] head
);

  logic        arrival_valid;
  logic [31:0] arrival_data;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end
    else begin
      arrival_valid <= halo_valid;
    end
    arrival_data <= halo_data;
  end

  // two entries, one per holding memory
  logic [31:0] entry [2];
  logic [1:0]  count;
  logic [1:0]  popped;
  logic [1:0]  kept;

  // a trim drops the youngest entries, those of rows left over from a closed frame
  assign popped = (pop && count != 2'd0) ? count - 2'd1 : count;
  assign kept = (trim && popped > trim_count) ? trim_count : popped;
  assign head = entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end
    else if (arrival_valid && kept != 2'd2) begin
      count <= kept + 2'd1;
    end
    else begin
      count <= kept;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (arrival_valid && kept == 2'd0) begin
      entry[0] <= arrival_data;
    end
    if (arrival_valid && kept == 2'd1) begin
      entry[1] <= arrival_data;
    end
  end

endmodule
