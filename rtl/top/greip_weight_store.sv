module greip_weight_store
  import greip_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reset_pin_n,
  input  logic               test_mode,

  input  logic               read_valid,
  input  logic               read_first,
  input  logic [6:0]         read_address,

  input  logic               write_valid,
  input  logic [6:0]         write_address,
  input  logic [8*LANES-1:0] write_data,
  output logic               write_done,

  output logic               wgt_valid,
  output logic               wgt_first,
  output logic [8*LANES-1:0] wgt_data
);

  localparam int BANKS = LANES / 8;

  logic               port_enable;
  logic               port_write;
  logic               port_read;
  logic               port_first;
  logic [6:0]         port_address;
  logic               memory_valid;
  logic               memory_first;
  logic [8*LANES-1:0] memory_data;

  // the broadcast has the port whenever it reads
  assign write_done = write_valid && !read_valid;

  // address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_enable <= read_valid || write_valid;
      port_write <= write_done;
      port_read <= read_valid;
      port_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= read_valid ? read_address : write_address;
  end

  // write data comes straight from the parser's packet register, which holds
  // until the parser takes the first data word of a later weight packet
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    greip_mem_wgt u_memory (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (port_enable),
      .write      (port_write),
      .address    (port_address),
      .write_data (write_data[64 * b +: 64]),
      .read_data  (memory_data[64 * b +: 64])
    );
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      memory_first <= 1'b0;
      wgt_valid <= 1'b0;
      wgt_first <= 1'b0;
    end else begin
      memory_valid <= port_read;
      memory_first <= port_first;
      wgt_valid <= memory_valid;
      wgt_first <= memory_first;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_valid) begin
      wgt_data <= memory_data;
    end
  end

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;

  assign checks_off = reset_pin_n !== 1'b1 || rst_n !== 1'b1;

  // one port, so a write never meets a pass read
  assert property (@(posedge clk) disable iff (checks_off) !(port_write && port_read));
  assert property (@(posedge clk) disable iff (checks_off) !port_first || port_read);

  // weights leave two cycles after the address register
  assert property (@(posedge clk) disable iff (checks_off) wgt_valid == $past(port_read, 2));
  assert property (@(posedge clk) disable iff (checks_off) wgt_first == $past(port_first, 2));
  assert property (@(posedge clk) disable iff (checks_off) !wgt_valid || wgt_data == $past(memory_data));

endmodule
