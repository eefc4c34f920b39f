module greip_edge
  import greip_pkg::*;
#(
  parameter int OUTER_SLICE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               wgt_valid,
  input  logic               wgt_first,
  input  logic [8*LANES-1:0] wgt_data,
  input  logic               cfg_valid,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_data,
  input  logic               feat_rd_en,
  input  logic               feat_rd_sel,
  input  logic [7:0]         feat_rd_addr,

  output logic               stage_wgt_valid,
  output logic               stage_wgt_first,
  output logic [8*LANES-1:0] stage_wgt_data,
  output logic               stage_cfg_valid,
  output logic [7:0]         stage_cfg_addr,
  output logic [31:0]        stage_cfg_data,
  output logic               stage_feat_rd_en,
  output logic               stage_feat_rd_sel,
  output logic [7:0]         stage_feat_rd_addr,

  input  logic               return_valid,
  input  logic [1:0]         return_slice,
  input  logic [63:0]        outer_feat_rd_data,
  input  logic [63:0]        inner_feat_rd_data,
  input  logic               outer_row_ready,
  input  logic               inner_row_ready,
  input  logic               outer_error,
  input  logic               inner_error,

  output logic [63:0]        return_data,
  output logic               edge_outer_row_ready,
  output logic               edge_inner_row_ready,
  output logic               edge_outer_error,
  output logic               edge_inner_error
);

  localparam logic SIDE = OUTER_SLICE >= 2;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_wgt_valid <= 1'b0;
      stage_wgt_first <= 1'b0;
      stage_cfg_valid <= 1'b0;
      stage_feat_rd_en <= 1'b0;
      edge_outer_row_ready <= 1'b0;
      edge_inner_row_ready <= 1'b0;
      edge_outer_error <= 1'b0;
      edge_inner_error <= 1'b0;
    end else begin
      stage_wgt_valid <= wgt_valid;
      stage_wgt_first <= wgt_first;
      stage_cfg_valid <= cfg_valid;
      stage_feat_rd_en <= feat_rd_en;
      edge_outer_row_ready <= outer_row_ready;
      edge_inner_row_ready <= inner_row_ready;
      edge_outer_error <= outer_error;
      edge_inner_error <= inner_error;
    end
  end

  // data
  always_ff @(posedge clk) begin
    stage_wgt_data <= wgt_data;
    stage_cfg_addr <= cfg_addr;
    stage_cfg_data <= cfg_data;
    stage_feat_rd_sel <= feat_rd_sel;
    stage_feat_rd_addr <= feat_rd_addr;
  end

  // the select arrives a cycle ahead and is held here, next to the multiplexer
  logic return_enable;
  logic return_outer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_enable <= 1'b0;
    end else begin
      return_enable <= return_valid && return_slice[1] == SIDE;
    end
    return_outer <= return_slice == 2'(OUTER_SLICE);
  end

  // feature words, only while the collector reads
  logic return_clk;

  greip_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (return_enable),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= return_outer ? outer_feat_rd_data : inner_feat_rd_data;
  end

endmodule
