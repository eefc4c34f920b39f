module greip_top
  import greip_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix0_valid,
  input  logic         pix0_first,
  input  logic         pix0_frame,
  input  logic [79:0]  pix0_data,
  input  logic         pix1_valid,
  input  logic         pix1_first,
  input  logic         pix1_frame,
  input  logic [79:0]  pix1_data,
  input  logic         pix2_valid,
  input  logic         pix2_first,
  input  logic         pix2_frame,
  input  logic [79:0]  pix2_data,
  input  logic         pix3_valid,
  input  logic         pix3_first,
  input  logic         pix3_frame,
  input  logic [79:0]  pix3_data,

  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [31:0]  seq_data,
  input  logic         seq_first,
  input  logic         seq_last,

  output logic         isp_valid,
  input  logic         isp_ready,
  output logic [127:0] isp_data,
  output logic         isp_first,
  output logic         isp_last,
  output logic         isp_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // reset
  logic               top_rst_n;
  logic               reset_stage_n;

  // slice pins, index 0 to 3 west to east
  logic               slice_rst_n [4];
  logic               slice_pix_valid [4];
  logic               slice_pix_first [4];
  logic               slice_pix_frame [4];
  logic [79:0]        slice_pix_data [4];
  logic               halo_w_out_valid [4];
  logic [31:0]        halo_w_out_data [4];
  logic               halo_e_out_valid [4];
  logic [31:0]        halo_e_out_data [4];
  logic               halo_w_in_valid [4];
  logic [31:0]        halo_w_in_data [4];
  logic               halo_e_in_valid [4];
  logic [31:0]        halo_e_in_data [4];
  logic               slice_wgt_valid [4];
  logic               slice_wgt_first [4];
  logic [8*LANES-1:0] slice_wgt_data [4];
  logic               slice_cfg_valid [4];
  logic [7:0]         slice_cfg_addr [4];
  logic [31:0]        slice_cfg_data [4];
  logic               slice_feat_rd_en [4];
  logic               slice_feat_rd_sel [4];
  logic [7:0]         slice_feat_rd_addr [4];
  logic [63:0]        slice_feat_rd_data [4];
  logic               slice_row_ready [4];
  logic               slice_error [4];

  // slice stage outputs towards the edges
  logic [63:0]        stage_feat_rd_data [4];
  logic               stage_row_ready [4];
  logic               stage_error [4];

  // edge registers towards the stages, west feeds slices 0 and 1, east 2 and 3
  logic               west_wgt_valid;
  logic               west_wgt_first;
  logic [8*LANES-1:0] west_wgt_data;
  logic               west_cfg_valid;
  logic [7:0]         west_cfg_addr;
  logic [31:0]        west_cfg_data;
  logic               west_feat_rd_en;
  logic               west_feat_rd_sel;
  logic [7:0]         west_feat_rd_addr;
  logic               east_wgt_valid;
  logic               east_wgt_first;
  logic [8*LANES-1:0] east_wgt_data;
  logic               east_cfg_valid;
  logic [7:0]         east_cfg_addr;
  logic [31:0]        east_cfg_data;
  logic               east_feat_rd_en;
  logic               east_feat_rd_sel;
  logic [7:0]         east_feat_rd_addr;

  // edge registers towards the top's units
  logic [63:0]        west_return_data;
  logic [63:0]        east_return_data;
  logic               edge_row_ready [4];
  logic               edge_error [4];

  // parser
  logic               reg_write_valid;
  logic [7:0]         reg_write_address;
  logic [31:0]        reg_write_data;
  logic               marker_valid;
  logic               marker_start;
  logic               marker_close;
  logic               start_ready;
  logic               end_ready;
  logic               frame_open;
  logic               weight_write_valid;
  logic [6:0]         weight_write_address;
  logic [8*LANES-1:0] weight_write_data;
  logic               weight_write_done;
  logic               packet_rejected;
  logic               weight_discarded;

  // configuration
  logic               capture;
  logic               activate;
  logic               release_active;
  logic [2:0]         captured_kset;
  logic [31:0]        captured_border;
  logic [10:0]        captured_compand [4];
  logic [12:0]        captured_rq [8];
  logic [2:0]         active_kset;
  logic [7:0]         set_in_use;

  // broadcast
  logic               read_valid;
  logic               read_first;
  logic [6:0]         read_address;
  logic               origin_cfg_valid;
  logic [7:0]         origin_cfg_addr;
  logic [31:0]        origin_cfg_data;
  logic               row_readable;
  logic               row_sel;
  logic               row_last;
  logic               frame_done;
  logic               window_close;
  logic               window_sel;

  // weight store
  logic               store_wgt_valid;
  logic               store_wgt_first;
  logic [8*LANES-1:0] store_wgt_data;

  // collector
  logic               origin_feat_rd_en;
  logic               origin_feat_rd_sel;
  logic [7:0]         origin_feat_rd_addr;
  logic               return_valid;
  logic [1:0]         return_slice;

  // scan chains are stitched in layout
  assign scan_out[24:20] = '0;

  greip_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset_stage_n (reset_stage_n),
    .top_rst_n     (top_rst_n)
  );

  // pixel port registers, one above each slice
  greip_pixel_register u_pixel0 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .pix_valid  (pix0_valid),
    .pix_first  (pix0_first),
    .pix_frame  (pix0_frame),
    .pix_data   (pix0_data),
    .out_valid  (slice_pix_valid[0]),
    .out_first  (slice_pix_first[0]),
    .out_frame  (slice_pix_frame[0]),
    .out_data   (slice_pix_data[0])
  );

  greip_pixel_register u_pixel1 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .pix_valid  (pix1_valid),
    .pix_first  (pix1_first),
    .pix_frame  (pix1_frame),
    .pix_data   (pix1_data),
    .out_valid  (slice_pix_valid[1]),
    .out_first  (slice_pix_first[1]),
    .out_frame  (slice_pix_frame[1]),
    .out_data   (slice_pix_data[1])
  );

  greip_pixel_register u_pixel2 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .pix_valid  (pix2_valid),
    .pix_first  (pix2_first),
    .pix_frame  (pix2_frame),
    .pix_data   (pix2_data),
    .out_valid  (slice_pix_valid[2]),
    .out_first  (slice_pix_first[2]),
    .out_frame  (slice_pix_frame[2]),
    .out_data   (slice_pix_data[2])
  );

  greip_pixel_register u_pixel3 (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .pix_valid  (pix3_valid),
    .pix_first  (pix3_first),
    .pix_frame  (pix3_frame),
    .pix_data   (pix3_data),
    .out_valid  (slice_pix_valid[3]),
    .out_first  (slice_pix_first[3]),
    .out_frame  (slice_pix_frame[3]),
    .out_data   (slice_pix_data[3])
  );

  greip_parser u_parser (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .reset_pin_n          (rst_n),
    .seq_valid            (seq_valid),
    .seq_ready            (seq_ready),
    .seq_data             (seq_data),
    .seq_first            (seq_first),
    .seq_last             (seq_last),
    .reg_write_valid      (reg_write_valid),
    .reg_write_address    (reg_write_address),
    .reg_write_data       (reg_write_data),
    .marker_valid         (marker_valid),
    .marker_start         (marker_start),
    .marker_close         (marker_close),
    .start_ready          (start_ready),
    .end_ready            (end_ready),
    .frame_open           (frame_open),
    .weight_write_valid   (weight_write_valid),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data),
    .weight_write_done    (weight_write_done),
    .set_in_use           (set_in_use),
    .packet_rejected      (packet_rejected),
    .weight_discarded     (weight_discarded)
  );

  greip_config u_config (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .reset_pin_n       (rst_n),
    .reg_write_valid   (reg_write_valid),
    .reg_write_address (reg_write_address),
    .reg_write_data    (reg_write_data),
    .capture           (capture),
    .activate          (activate),
    .release_active    (release_active),
    .captured_kset     (captured_kset),
    .captured_border   (captured_border),
    .captured_compand  (captured_compand),
    .captured_rq       (captured_rq),
    .active_kset       (active_kset),
    .set_in_use        (set_in_use)
  );

  greip_broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .reset_pin_n      (rst_n),
    .marker_valid     (marker_valid),
    .marker_start     (marker_start),
    .marker_close     (marker_close),
    .start_ready      (start_ready),
    .end_ready        (end_ready),
    .frame_open       (frame_open),
    .capture          (capture),
    .activate         (activate),
    .release_active   (release_active),
    .captured_kset    (captured_kset),
    .captured_border  (captured_border),
    .captured_compand (captured_compand),
    .captured_rq      (captured_rq),
    .active_kset      (active_kset),
    .row_ready        (edge_row_ready),
    .read_valid       (read_valid),
    .read_first       (read_first),
    .read_address     (read_address),
    .cfg_valid        (origin_cfg_valid),
    .cfg_addr         (origin_cfg_addr),
    .cfg_data         (origin_cfg_data),
    .row_readable     (row_readable),
    .row_sel          (row_sel),
    .row_last         (row_last),
    .frame_done       (frame_done),
    .window_close     (window_close),
    .window_sel       (window_sel)
  );

  greip_weight_store u_weight_store (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .reset_pin_n   (rst_n),
    .test_mode     (test_mode),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_address  (read_address),
    .write_valid   (weight_write_valid),
    .write_address (weight_write_address),
    .write_data    (weight_write_data),
    .write_done    (weight_write_done),
    .wgt_valid     (store_wgt_valid),
    .wgt_first     (store_wgt_first),
    .wgt_data      (store_wgt_data)
  );

  greip_collector u_collector (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .reset_pin_n       (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .row_readable      (row_readable),
    .row_sel           (row_sel),
    .row_last          (row_last),
    .frame_done        (frame_done),
    .window_close      (window_close),
    .window_sel        (window_sel),
    .feat_rd_en        (origin_feat_rd_en),
    .feat_rd_sel       (origin_feat_rd_sel),
    .feat_rd_addr      (origin_feat_rd_addr),
    .return_valid      (return_valid),
    .return_slice      (return_slice),
    .west_return_data  (west_return_data),
    .east_return_data  (east_return_data),
    .line_error        (edge_error),
    .packet_rejected   (packet_rejected),
    .weight_discarded  (weight_discarded),
    .isp_valid         (isp_valid),
    .isp_ready         (isp_ready),
    .isp_data          (isp_data),
    .isp_first         (isp_first),
    .isp_last          (isp_last),
    .isp_error         (isp_error)
  );

  // edge registers
  greip_edge #(.OUTER_SLICE(0)) u_edge_west (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .wgt_valid          (store_wgt_valid),
    .wgt_first          (store_wgt_first),
    .wgt_data           (store_wgt_data),
    .cfg_valid          (origin_cfg_valid),
    .cfg_addr           (origin_cfg_addr),
    .cfg_data           (origin_cfg_data),
    .feat_rd_en         (origin_feat_rd_en),
    .feat_rd_sel        (origin_feat_rd_sel),
    .feat_rd_addr       (origin_feat_rd_addr),
    .stage_wgt_valid    (west_wgt_valid),
    .stage_wgt_first    (west_wgt_first),
    .stage_wgt_data     (west_wgt_data),
    .stage_cfg_valid    (west_cfg_valid),
    .stage_cfg_addr     (west_cfg_addr),
    .stage_cfg_data     (west_cfg_data),
    .stage_feat_rd_en   (west_feat_rd_en),
    .stage_feat_rd_sel  (west_feat_rd_sel),
    .stage_feat_rd_addr (west_feat_rd_addr),
    .return_valid       (return_valid),
    .return_slice       (return_slice),
    .outer_feat_rd_data (stage_feat_rd_data[0]),
    .inner_feat_rd_data (stage_feat_rd_data[1]),
    .outer_row_ready    (stage_row_ready[0]),
    .inner_row_ready    (stage_row_ready[1]),
    .outer_error        (stage_error[0]),
    .inner_error        (stage_error[1]),
    .return_data        (west_return_data),
    .edge_outer_row_ready (edge_row_ready[0]),
    .edge_inner_row_ready (edge_row_ready[1]),
    .edge_outer_error   (edge_error[0]),
    .edge_inner_error   (edge_error[1])
  );

  greip_edge #(.OUTER_SLICE(3)) u_edge_east (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .wgt_valid          (store_wgt_valid),
    .wgt_first          (store_wgt_first),
    .wgt_data           (store_wgt_data),
    .cfg_valid          (origin_cfg_valid),
    .cfg_addr           (origin_cfg_addr),
    .cfg_data           (origin_cfg_data),
    .feat_rd_en         (origin_feat_rd_en),
    .feat_rd_sel        (origin_feat_rd_sel),
    .feat_rd_addr       (origin_feat_rd_addr),
    .stage_wgt_valid    (east_wgt_valid),
    .stage_wgt_first    (east_wgt_first),
    .stage_wgt_data     (east_wgt_data),
    .stage_cfg_valid    (east_cfg_valid),
    .stage_cfg_addr     (east_cfg_addr),
    .stage_cfg_data     (east_cfg_data),
    .stage_feat_rd_en   (east_feat_rd_en),
    .stage_feat_rd_sel  (east_feat_rd_sel),
    .stage_feat_rd_addr (east_feat_rd_addr),
    .return_valid       (return_valid),
    .return_slice       (return_slice),
    .outer_feat_rd_data (stage_feat_rd_data[3]),
    .inner_feat_rd_data (stage_feat_rd_data[2]),
    .outer_row_ready    (stage_row_ready[3]),
    .inner_row_ready    (stage_row_ready[2]),
    .outer_error        (stage_error[3]),
    .inner_error        (stage_error[2]),
    .return_data        (east_return_data),
    .edge_outer_row_ready (edge_row_ready[3]),
    .edge_inner_row_ready (edge_row_ready[2]),
    .edge_outer_error   (edge_error[3]),
    .edge_inner_error   (edge_error[2])
  );

  // channel between slices 0 and 1, stage of slice 0
  greip_channel u_channel01 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_stage_n       (reset_stage_n),
    .edge_wgt_valid      (west_wgt_valid),
    .edge_wgt_first      (west_wgt_first),
    .edge_wgt_data       (west_wgt_data),
    .edge_cfg_valid      (west_cfg_valid),
    .edge_cfg_addr       (west_cfg_addr),
    .edge_cfg_data       (west_cfg_data),
    .edge_feat_rd_en     (west_feat_rd_en),
    .edge_feat_rd_sel    (west_feat_rd_sel),
    .edge_feat_rd_addr   (west_feat_rd_addr),
    .edge_feat_rd_data   (stage_feat_rd_data[0]),
    .edge_row_ready      (stage_row_ready[0]),
    .edge_error          (stage_error[0]),
    .slice_rst_n         (slice_rst_n[0]),
    .slice_wgt_valid     (slice_wgt_valid[0]),
    .slice_wgt_first     (slice_wgt_first[0]),
    .slice_wgt_data      (slice_wgt_data[0]),
    .slice_cfg_valid     (slice_cfg_valid[0]),
    .slice_cfg_addr      (slice_cfg_addr[0]),
    .slice_cfg_data      (slice_cfg_data[0]),
    .slice_feat_rd_en    (slice_feat_rd_en[0]),
    .slice_feat_rd_sel   (slice_feat_rd_sel[0]),
    .slice_feat_rd_addr  (slice_feat_rd_addr[0]),
    .slice_feat_rd_data  (slice_feat_rd_data[0]),
    .slice_row_ready     (slice_row_ready[0]),
    .slice_error         (slice_error[0]),
    .eastward_in_valid   (halo_e_out_valid[0]),
    .eastward_in_data    (halo_e_out_data[0]),
    .eastward_out_valid  (halo_w_in_valid[1]),
    .eastward_out_data   (halo_w_in_data[1]),
    .westward_in_valid   (halo_w_out_valid[1]),
    .westward_in_data    (halo_w_out_data[1]),
    .westward_out_valid  (halo_e_in_valid[0]),
    .westward_out_data   (halo_e_in_data[0])
  );

  // channel between slices 2 and 3, stage of slice 3
  greip_channel u_channel23 (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset_stage_n       (reset_stage_n),
    .edge_wgt_valid      (east_wgt_valid),
    .edge_wgt_first      (east_wgt_first),
    .edge_wgt_data       (east_wgt_data),
    .edge_cfg_valid      (east_cfg_valid),
    .edge_cfg_addr       (east_cfg_addr),
    .edge_cfg_data       (east_cfg_data),
    .edge_feat_rd_en     (east_feat_rd_en),
    .edge_feat_rd_sel    (east_feat_rd_sel),
    .edge_feat_rd_addr   (east_feat_rd_addr),
    .edge_feat_rd_data   (stage_feat_rd_data[3]),
    .edge_row_ready      (stage_row_ready[3]),
    .edge_error          (stage_error[3]),
    .slice_rst_n         (slice_rst_n[3]),
    .slice_wgt_valid     (slice_wgt_valid[3]),
    .slice_wgt_first     (slice_wgt_first[3]),
    .slice_wgt_data      (slice_wgt_data[3]),
    .slice_cfg_valid     (slice_cfg_valid[3]),
    .slice_cfg_addr      (slice_cfg_addr[3]),
    .slice_cfg_data      (slice_cfg_data[3]),
    .slice_feat_rd_en    (slice_feat_rd_en[3]),
    .slice_feat_rd_sel   (slice_feat_rd_sel[3]),
    .slice_feat_rd_addr  (slice_feat_rd_addr[3]),
    .slice_feat_rd_data  (slice_feat_rd_data[3]),
    .slice_row_ready     (slice_row_ready[3]),
    .slice_error         (slice_error[3]),
    .eastward_in_valid   (halo_e_out_valid[2]),
    .eastward_in_data    (halo_e_out_data[2]),
    .eastward_out_valid  (halo_w_in_valid[3]),
    .eastward_out_data   (halo_w_in_data[3]),
    .westward_in_valid   (halo_w_out_valid[3]),
    .westward_in_data    (halo_w_out_data[3]),
    .westward_out_valid  (halo_e_in_valid[2]),
    .westward_out_data   (halo_e_in_data[2])
  );

  // top centre, stages of slices 1 and 2 and the centre halo pair
  greip_center u_center (
    .clk                      (clk),
    .scan_en                  (scan_en),
    .reset_stage_n            (reset_stage_n),
    .west_edge_wgt_valid      (west_wgt_valid),
    .west_edge_wgt_first      (west_wgt_first),
    .west_edge_wgt_data       (west_wgt_data),
    .west_edge_cfg_valid      (west_cfg_valid),
    .west_edge_cfg_addr       (west_cfg_addr),
    .west_edge_cfg_data       (west_cfg_data),
    .west_edge_feat_rd_en     (west_feat_rd_en),
    .west_edge_feat_rd_sel    (west_feat_rd_sel),
    .west_edge_feat_rd_addr   (west_feat_rd_addr),
    .west_edge_feat_rd_data   (stage_feat_rd_data[1]),
    .west_edge_row_ready      (stage_row_ready[1]),
    .west_edge_error          (stage_error[1]),
    .west_slice_rst_n         (slice_rst_n[1]),
    .west_slice_wgt_valid     (slice_wgt_valid[1]),
    .west_slice_wgt_first     (slice_wgt_first[1]),
    .west_slice_wgt_data      (slice_wgt_data[1]),
    .west_slice_cfg_valid     (slice_cfg_valid[1]),
    .west_slice_cfg_addr      (slice_cfg_addr[1]),
    .west_slice_cfg_data      (slice_cfg_data[1]),
    .west_slice_feat_rd_en    (slice_feat_rd_en[1]),
    .west_slice_feat_rd_sel   (slice_feat_rd_sel[1]),
    .west_slice_feat_rd_addr  (slice_feat_rd_addr[1]),
    .west_slice_feat_rd_data  (slice_feat_rd_data[1]),
    .west_slice_row_ready     (slice_row_ready[1]),
    .west_slice_error         (slice_error[1]),
    .east_edge_wgt_valid      (east_wgt_valid),
    .east_edge_wgt_first      (east_wgt_first),
    .east_edge_wgt_data       (east_wgt_data),
    .east_edge_cfg_valid      (east_cfg_valid),
    .east_edge_cfg_addr       (east_cfg_addr),
    .east_edge_cfg_data       (east_cfg_data),
    .east_edge_feat_rd_en     (east_feat_rd_en),
    .east_edge_feat_rd_sel    (east_feat_rd_sel),
    .east_edge_feat_rd_addr   (east_feat_rd_addr),
    .east_edge_feat_rd_data   (stage_feat_rd_data[2]),
    .east_edge_row_ready      (stage_row_ready[2]),
    .east_edge_error          (stage_error[2]),
    .east_slice_rst_n         (slice_rst_n[2]),
    .east_slice_wgt_valid     (slice_wgt_valid[2]),
    .east_slice_wgt_first     (slice_wgt_first[2]),
    .east_slice_wgt_data      (slice_wgt_data[2]),
    .east_slice_cfg_valid     (slice_cfg_valid[2]),
    .east_slice_cfg_addr      (slice_cfg_addr[2]),
    .east_slice_cfg_data      (slice_cfg_data[2]),
    .east_slice_feat_rd_en    (slice_feat_rd_en[2]),
    .east_slice_feat_rd_sel   (slice_feat_rd_sel[2]),
    .east_slice_feat_rd_addr  (slice_feat_rd_addr[2]),
    .east_slice_feat_rd_data  (slice_feat_rd_data[2]),
    .east_slice_row_ready     (slice_row_ready[2]),
    .east_slice_error         (slice_error[2]),
    .eastward_in_valid        (halo_e_out_valid[1]),
    .eastward_in_data         (halo_e_out_data[1]),
    .eastward_out_valid       (halo_w_in_valid[2]),
    .eastward_out_data        (halo_w_in_data[2]),
    .westward_in_valid        (halo_w_out_valid[2]),
    .westward_in_data         (halo_w_out_data[2]),
    .westward_out_valid       (halo_e_in_valid[1]),
    .westward_out_data        (halo_e_in_data[1])
  );

  // border quads at the array ends, reset with the end slices
  greip_border_source u_border_west (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .border    (captured_border),
    .out_valid (halo_w_out_valid[0]),
    .in_valid  (halo_w_in_valid[0]),
    .in_data   (halo_w_in_data[0])
  );

  greip_border_source u_border_east (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .border    (captured_border),
    .out_valid (halo_e_out_valid[3]),
    .in_valid  (halo_e_in_valid[3]),
    .in_data   (halo_e_in_data[3])
  );

  // slices
  greip_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .pix_valid        (slice_pix_valid[0]),
    .pix_first        (slice_pix_first[0]),
    .pix_frame        (slice_pix_frame[0]),
    .pix_data         (slice_pix_data[0]),
    .halo_w_out_valid (halo_w_out_valid[0]),
    .halo_w_out_data  (halo_w_out_data[0]),
    .halo_e_out_valid (halo_e_out_valid[0]),
    .halo_e_out_data  (halo_e_out_data[0]),
    .halo_w_in_valid  (halo_w_in_valid[0]),
    .halo_w_in_data   (halo_w_in_data[0]),
    .halo_e_in_valid  (halo_e_in_valid[0]),
    .halo_e_in_data   (halo_e_in_data[0]),
    .wgt_valid        (slice_wgt_valid[0]),
    .wgt_first        (slice_wgt_first[0]),
    .wgt_data         (slice_wgt_data[0]),
    .cfg_valid        (slice_cfg_valid[0]),
    .cfg_addr         (slice_cfg_addr[0]),
    .cfg_data         (slice_cfg_data[0]),
    .feat_rd_en       (slice_feat_rd_en[0]),
    .feat_rd_sel      (slice_feat_rd_sel[0]),
    .feat_rd_addr     (slice_feat_rd_addr[0]),
    .feat_rd_data     (slice_feat_rd_data[0]),
    .ctl_row_ready    (slice_row_ready[0]),
    .ctl_error        (slice_error[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[4:0]),
    .scan_out         (scan_out[4:0])
  );

  greip_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .pix_valid        (slice_pix_valid[1]),
    .pix_first        (slice_pix_first[1]),
    .pix_frame        (slice_pix_frame[1]),
    .pix_data         (slice_pix_data[1]),
    .halo_w_out_valid (halo_w_out_valid[1]),
    .halo_w_out_data  (halo_w_out_data[1]),
    .halo_e_out_valid (halo_e_out_valid[1]),
    .halo_e_out_data  (halo_e_out_data[1]),
    .halo_w_in_valid  (halo_w_in_valid[1]),
    .halo_w_in_data   (halo_w_in_data[1]),
    .halo_e_in_valid  (halo_e_in_valid[1]),
    .halo_e_in_data   (halo_e_in_data[1]),
    .wgt_valid        (slice_wgt_valid[1]),
    .wgt_first        (slice_wgt_first[1]),
    .wgt_data         (slice_wgt_data[1]),
    .cfg_valid        (slice_cfg_valid[1]),
    .cfg_addr         (slice_cfg_addr[1]),
    .cfg_data         (slice_cfg_data[1]),
    .feat_rd_en       (slice_feat_rd_en[1]),
    .feat_rd_sel      (slice_feat_rd_sel[1]),
    .feat_rd_addr     (slice_feat_rd_addr[1]),
    .feat_rd_data     (slice_feat_rd_data[1]),
    .ctl_row_ready    (slice_row_ready[1]),
    .ctl_error        (slice_error[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:5]),
    .scan_out         (scan_out[9:5])
  );

  greip_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .pix_valid        (slice_pix_valid[2]),
    .pix_first        (slice_pix_first[2]),
    .pix_frame        (slice_pix_frame[2]),
    .pix_data         (slice_pix_data[2]),
    .halo_w_out_valid (halo_w_out_valid[2]),
    .halo_w_out_data  (halo_w_out_data[2]),
    .halo_e_out_valid (halo_e_out_valid[2]),
    .halo_e_out_data  (halo_e_out_data[2]),
    .halo_w_in_valid  (halo_w_in_valid[2]),
    .halo_w_in_data   (halo_w_in_data[2]),
    .halo_e_in_valid  (halo_e_in_valid[2]),
    .halo_e_in_data   (halo_e_in_data[2]),
    .wgt_valid        (slice_wgt_valid[2]),
    .wgt_first        (slice_wgt_first[2]),
    .wgt_data         (slice_wgt_data[2]),
    .cfg_valid        (slice_cfg_valid[2]),
    .cfg_addr         (slice_cfg_addr[2]),
    .cfg_data         (slice_cfg_data[2]),
    .feat_rd_en       (slice_feat_rd_en[2]),
    .feat_rd_sel      (slice_feat_rd_sel[2]),
    .feat_rd_addr     (slice_feat_rd_addr[2]),
    .feat_rd_data     (slice_feat_rd_data[2]),
    .ctl_row_ready    (slice_row_ready[2]),
    .ctl_error        (slice_error[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[14:10]),
    .scan_out         (scan_out[14:10])
  );

  greip_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .pix_valid        (slice_pix_valid[3]),
    .pix_first        (slice_pix_first[3]),
    .pix_frame        (slice_pix_frame[3]),
    .pix_data         (slice_pix_data[3]),
    .halo_w_out_valid (halo_w_out_valid[3]),
    .halo_w_out_data  (halo_w_out_data[3]),
    .halo_e_out_valid (halo_e_out_valid[3]),
    .halo_e_out_data  (halo_e_out_data[3]),
    .halo_w_in_valid  (halo_w_in_valid[3]),
    .halo_w_in_data   (halo_w_in_data[3]),
    .halo_e_in_valid  (halo_e_in_valid[3]),
    .halo_e_in_data   (halo_e_in_data[3]),
    .wgt_valid        (slice_wgt_valid[3]),
    .wgt_first        (slice_wgt_first[3]),
    .wgt_data         (slice_wgt_data[3]),
    .cfg_valid        (slice_cfg_valid[3]),
    .cfg_addr         (slice_cfg_addr[3]),
    .cfg_data         (slice_cfg_data[3]),
    .feat_rd_en       (slice_feat_rd_en[3]),
    .feat_rd_sel      (slice_feat_rd_sel[3]),
    .feat_rd_addr     (slice_feat_rd_addr[3]),
    .feat_rd_data     (slice_feat_rd_data[3]),
    .ctl_row_ready    (slice_row_ready[3]),
    .ctl_error        (slice_error[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:15]),
    .scan_out         (scan_out[19:15])
  );

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;

  assign checks_off = rst_n !== 1'b1 || top_rst_n !== 1'b1;

  // weights reach every slice two cycles after the store's output register, the
  // same word in all four, so four cycles after the store's address register
  for (genvar s = 0; s < 4; s++) begin : g_weight_check
    assert property (@(posedge clk) disable iff (checks_off) slice_wgt_valid[s] == $past(store_wgt_valid, 2));
    assert property (@(posedge clk) disable iff (checks_off) slice_wgt_first[s] == $past(store_wgt_first, 2));
    assert property (@(posedge clk) disable iff (checks_off) !slice_wgt_valid[s] || slice_wgt_data[s] == $past(store_wgt_data, 2));
  end

  // every slice sees the same weight, configuration and read request
  for (genvar s = 1; s < 4; s++) begin : g_lockstep_check
    assert property (@(posedge clk) disable iff (checks_off) slice_wgt_valid[s] == slice_wgt_valid[0] && slice_wgt_first[s] == slice_wgt_first[0]);
    assert property (@(posedge clk) disable iff (checks_off) slice_wgt_data[s] === slice_wgt_data[0]);
    assert property (@(posedge clk) disable iff (checks_off) slice_cfg_valid[s] == slice_cfg_valid[0]);
    assert property (@(posedge clk) disable iff (checks_off) slice_cfg_addr[s] === slice_cfg_addr[0] && slice_cfg_data[s] === slice_cfg_data[0]);
    assert property (@(posedge clk) disable iff (checks_off) slice_feat_rd_en[s] == slice_feat_rd_en[0]);
    assert property (@(posedge clk) disable iff (checks_off) slice_feat_rd_sel[s] === slice_feat_rd_sel[0] && slice_feat_rd_addr[s] === slice_feat_rd_addr[0]);
  end

  // each halo link delivers at the neighbour's pins one cycle after the sender's pins
  for (genvar s = 0; s < 3; s++) begin : g_halo_check
    assert property (@(posedge clk) disable iff (checks_off) halo_w_in_valid[s + 1] == $past(halo_e_out_valid[s]));
    assert property (@(posedge clk) disable iff (checks_off) !halo_w_in_valid[s + 1] || halo_w_in_data[s + 1] == $past(halo_e_out_data[s]));
    assert property (@(posedge clk) disable iff (checks_off) halo_e_in_valid[s] == $past(halo_w_out_valid[s + 1]));
    assert property (@(posedge clk) disable iff (checks_off) !halo_e_in_valid[s] || halo_e_in_data[s] == $past(halo_w_out_data[s + 1]));
  end

  assert property (@(posedge clk) disable iff (checks_off) halo_w_in_valid[0] == $past(halo_w_out_valid[0]));
  assert property (@(posedge clk) disable iff (checks_off) halo_e_in_valid[3] == $past(halo_e_out_valid[3]));
  assert property (@(posedge clk) disable iff (checks_off) !halo_w_in_valid[0] || halo_w_in_data[0] == $past(captured_border));
  assert property (@(posedge clk) disable iff (checks_off) !halo_e_in_valid[3] || halo_e_in_data[3] == $past(captured_border));

  // isp link, ready latency two
  assert property (@(posedge clk) disable iff (checks_off) !isp_valid || $past(isp_ready, 2));

endmodule
