module greip_center
  import greip_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_stage_n,

  input  logic               west_edge_wgt_valid,
  input  logic               west_edge_wgt_first,
  input  logic [8*LANES-1:0] west_edge_wgt_data,
  input  logic               west_edge_cfg_valid,
  input  logic [7:0]         west_edge_cfg_addr,
  input  logic [31:0]        west_edge_cfg_data,
  input  logic               west_edge_feat_rd_en,
  input  logic               west_edge_feat_rd_sel,
  input  logic [7:0]         west_edge_feat_rd_addr,
  output logic [63:0]        west_edge_feat_rd_data,
  output logic               west_edge_row_ready,
  output logic               west_edge_error,

  output logic               west_slice_rst_n,
  output logic               west_slice_wgt_valid,
  output logic               west_slice_wgt_first,
  output logic [8*LANES-1:0] west_slice_wgt_data,
  output logic               west_slice_cfg_valid,
  output logic [7:0]         west_slice_cfg_addr,
  output logic [31:0]        west_slice_cfg_data,
  output logic               west_slice_feat_rd_en,
  output logic               west_slice_feat_rd_sel,
  output logic [7:0]         west_slice_feat_rd_addr,
  input  logic [63:0]        west_slice_feat_rd_data,
  input  logic               west_slice_row_ready,
  input  logic               west_slice_error,

  input  logic               east_edge_wgt_valid,
  input  logic               east_edge_wgt_first,
  input  logic [8*LANES-1:0] east_edge_wgt_data,
  input  logic               east_edge_cfg_valid,
  input  logic [7:0]         east_edge_cfg_addr,
  input  logic [31:0]        east_edge_cfg_data,
  input  logic               east_edge_feat_rd_en,
  input  logic               east_edge_feat_rd_sel,
  input  logic [7:0]         east_edge_feat_rd_addr,
  output logic [63:0]        east_edge_feat_rd_data,
  output logic               east_edge_row_ready,
  output logic               east_edge_error,

  output logic               east_slice_rst_n,
  output logic               east_slice_wgt_valid,
  output logic               east_slice_wgt_first,
  output logic [8*LANES-1:0] east_slice_wgt_data,
  output logic               east_slice_cfg_valid,
  output logic [7:0]         east_slice_cfg_addr,
  output logic [31:0]        east_slice_cfg_data,
  output logic               east_slice_feat_rd_en,
  output logic               east_slice_feat_rd_sel,
  output logic [7:0]         east_slice_feat_rd_addr,
  input  logic [63:0]        east_slice_feat_rd_data,
  input  logic               east_slice_row_ready,
  input  logic               east_slice_error,

  input  logic               eastward_in_valid,
  input  logic [31:0]        eastward_in_data,
  output logic               eastward_out_valid,
  output logic [31:0]        eastward_out_data,
  input  logic               westward_in_valid,
  input  logic [31:0]        westward_in_data,
  output logic               westward_out_valid,
  output logic [31:0]        westward_out_data
);

  // stage of slice 1
  greip_slice_stage u_stage1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_stage_n      (reset_stage_n),
    .edge_wgt_valid     (west_edge_wgt_valid),
    .edge_wgt_first     (west_edge_wgt_first),
    .edge_wgt_data      (west_edge_wgt_data),
    .edge_cfg_valid     (west_edge_cfg_valid),
    .edge_cfg_addr      (west_edge_cfg_addr),
    .edge_cfg_data      (west_edge_cfg_data),
    .edge_feat_rd_en    (west_edge_feat_rd_en),
    .edge_feat_rd_sel   (west_edge_feat_rd_sel),
    .edge_feat_rd_addr  (west_edge_feat_rd_addr),
    .edge_feat_rd_data  (west_edge_feat_rd_data),
    .edge_row_ready     (west_edge_row_ready),
    .edge_error         (west_edge_error),
    .slice_rst_n        (west_slice_rst_n),
    .slice_wgt_valid    (west_slice_wgt_valid),
    .slice_wgt_first    (west_slice_wgt_first),
    .slice_wgt_data     (west_slice_wgt_data),
    .slice_cfg_valid    (west_slice_cfg_valid),
    .slice_cfg_addr     (west_slice_cfg_addr),
    .slice_cfg_data     (west_slice_cfg_data),
    .slice_feat_rd_en   (west_slice_feat_rd_en),
    .slice_feat_rd_sel  (west_slice_feat_rd_sel),
    .slice_feat_rd_addr (west_slice_feat_rd_addr),
    .slice_feat_rd_data (west_slice_feat_rd_data),
    .slice_row_ready    (west_slice_row_ready),
    .slice_error        (west_slice_error)
  );

  // stage of slice 2
  greip_slice_stage u_stage2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset_stage_n      (reset_stage_n),
    .edge_wgt_valid     (east_edge_wgt_valid),
    .edge_wgt_first     (east_edge_wgt_first),
    .edge_wgt_data      (east_edge_wgt_data),
    .edge_cfg_valid     (east_edge_cfg_valid),
    .edge_cfg_addr      (east_edge_cfg_addr),
    .edge_cfg_data      (east_edge_cfg_data),
    .edge_feat_rd_en    (east_edge_feat_rd_en),
    .edge_feat_rd_sel   (east_edge_feat_rd_sel),
    .edge_feat_rd_addr  (east_edge_feat_rd_addr),
    .edge_feat_rd_data  (east_edge_feat_rd_data),
    .edge_row_ready     (east_edge_row_ready),
    .edge_error         (east_edge_error),
    .slice_rst_n        (east_slice_rst_n),
    .slice_wgt_valid    (east_slice_wgt_valid),
    .slice_wgt_first    (east_slice_wgt_first),
    .slice_wgt_data     (east_slice_wgt_data),
    .slice_cfg_valid    (east_slice_cfg_valid),
    .slice_cfg_addr     (east_slice_cfg_addr),
    .slice_cfg_data     (east_slice_cfg_data),
    .slice_feat_rd_en   (east_slice_feat_rd_en),
    .slice_feat_rd_sel  (east_slice_feat_rd_sel),
    .slice_feat_rd_addr (east_slice_feat_rd_addr),
    .slice_feat_rd_data (east_slice_feat_rd_data),
    .slice_row_ready    (east_slice_row_ready),
    .slice_error        (east_slice_error)
  );

  // centre halo pair, reset with slice 1
  greip_halo_stage u_halo_eastward (
    .clk       (clk),
    .rst_n     (west_slice_rst_n),
    .in_valid  (eastward_in_valid),
    .in_data   (eastward_in_data),
    .out_valid (eastward_out_valid),
    .out_data  (eastward_out_data)
  );

  greip_halo_stage u_halo_westward (
    .clk       (clk),
    .rst_n     (west_slice_rst_n),
    .in_valid  (westward_in_valid),
    .in_data   (westward_in_data),
    .out_valid (westward_out_valid),
    .out_data  (westward_out_data)
  );

endmodule
