module greip_channel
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
  input  logic               slice_error,

  input  logic               eastward_in_valid,
  input  logic [31:0]        eastward_in_data,
  output logic               eastward_out_valid,
  output logic [31:0]        eastward_out_data,
  input  logic               westward_in_valid,
  input  logic [31:0]        westward_in_data,
  output logic               westward_out_valid,
  output logic [31:0]        westward_out_data
);

  // stage of the outer slice
  greip_slice_stage u_stage (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_stage_n      (reset_stage_n),
    .edge_wgt_valid     (edge_wgt_valid),
    .edge_wgt_first     (edge_wgt_first),
    .edge_wgt_data      (edge_wgt_data),
    .edge_cfg_valid     (edge_cfg_valid),
    .edge_cfg_addr      (edge_cfg_addr),
    .edge_cfg_data      (edge_cfg_data),
    .edge_feat_rd_en    (edge_feat_rd_en),
    .edge_feat_rd_sel   (edge_feat_rd_sel),
    .edge_feat_rd_addr  (edge_feat_rd_addr),
    .edge_feat_rd_data  (edge_feat_rd_data),
    .edge_row_ready     (edge_row_ready),
    .edge_error         (edge_error),
    .slice_rst_n        (slice_rst_n),
    .slice_wgt_valid    (slice_wgt_valid),
    .slice_wgt_first    (slice_wgt_first),
    .slice_wgt_data     (slice_wgt_data),
    .slice_cfg_valid    (slice_cfg_valid),
    .slice_cfg_addr     (slice_cfg_addr),
    .slice_cfg_data     (slice_cfg_data),
    .slice_feat_rd_en   (slice_feat_rd_en),
    .slice_feat_rd_sel  (slice_feat_rd_sel),
    .slice_feat_rd_addr (slice_feat_rd_addr),
    .slice_feat_rd_data (slice_feat_rd_data),
    .slice_row_ready    (slice_row_ready),
    .slice_error        (slice_error)
  );

  // halo pair, reset with the outer slice
  greip_halo_stage u_halo_eastward (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .in_valid  (eastward_in_valid),
    .in_data   (eastward_in_data),
    .out_valid (eastward_out_valid),
    .out_data  (eastward_out_data)
  );

  greip_halo_stage u_halo_westward (
    .clk       (clk),
    .rst_n     (slice_rst_n),
    .in_valid  (westward_in_valid),
    .in_data   (westward_in_data),
    .out_valid (westward_out_valid),
    .out_data  (westward_out_data)
  );

endmodule
