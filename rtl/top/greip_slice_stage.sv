module greip_slice_stage
  import greip_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_stage_n,

  input  logic               edge_wgt_valid,
  input  logic               edge_wgt_first,
  input  logic [8*LANES-1:0] edge_wgt_data,
  input  logic               edge_cfg_valid,
  input  logic [7:0]         edge_cfg_addr,
  input  logic [31:0]        edge_cfg_data,
  input  logic               edge_feat_rd_en,
  input  logic               edge_feat_rd_sel,
  input  logic [7:0]         edge_feat_rd_addr,
  output logic [63:0]        edge_feat_rd_data,
  output logic               edge_row_ready,
  output logic               edge_error,

  output logic               slice_rst_n,
  output logic               slice_wgt_valid,
  output logic               slice_wgt_first,
  output logic [8*LANES-1:0] slice_wgt_data,
  output logic               slice_cfg_valid,
  output logic [7:0]         slice_cfg_addr,
  output logic [31:0]        slice_cfg_data,
  output logic               slice_feat_rd_en,
  output logic               slice_feat_rd_sel,
  output logic [7:0]         slice_feat_rd_addr,
  input  logic [63:0]        slice_feat_rd_data,
  input  logic               slice_row_ready,
  input  logic               slice_error
);

  // second reset stage, also the reset of this stage's own control
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_stage_n;
  end

  // control
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      slice_wgt_valid <= 1'b0;
      slice_wgt_first <= 1'b0;
      slice_cfg_valid <= 1'b0;
      slice_feat_rd_en <= 1'b0;
      edge_row_ready <= 1'b0;
      edge_error <= 1'b0;
    end else begin
      slice_wgt_valid <= edge_wgt_valid;
      slice_wgt_first <= edge_wgt_first;
      slice_cfg_valid <= edge_cfg_valid;
      slice_feat_rd_en <= edge_feat_rd_en;
      edge_row_ready <= slice_row_ready;
      edge_error <= slice_error;
    end
  end

  // data
  always_ff @(posedge clk) begin
    slice_wgt_data <= edge_wgt_data;
    slice_cfg_addr <= edge_cfg_addr;
    slice_cfg_data <= edge_cfg_data;
    slice_feat_rd_sel <= edge_feat_rd_sel;
    slice_feat_rd_addr <= edge_feat_rd_addr;
  end

  // feature words return three cycles after the read at the slice's pins
  logic [2:0] read_return;
  logic       return_clk;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[1:0], slice_feat_rd_en};
    end
  end

  greip_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (read_return[2]),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    edge_feat_rd_data <= slice_feat_rd_data;
  end

endmodule
