`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 1000;
  localparam int CONTROLS = 21;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic seq_ready;
  logic isp_valid;
  logic isp_first;
  logic isp_last;
  logic isp_error;

  // every input but the reset stays low, the state starts unknown
  greip_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix0_valid (1'b0),
    .pix0_first (1'b0),
    .pix0_frame (1'b0),
    .pix0_data  (80'd0),
    .pix1_valid (1'b0),
    .pix1_first (1'b0),
    .pix1_frame (1'b0),
    .pix1_data  (80'd0),
    .pix2_valid (1'b0),
    .pix2_first (1'b0),
    .pix2_frame (1'b0),
    .pix2_data  (80'd0),
    .pix3_valid (1'b0),
    .pix3_first (1'b0),
    .pix3_frame (1'b0),
    .pix3_data  (80'd0),
    .seq_valid  (1'b0),
    .seq_ready  (seq_ready),
    .seq_data   (32'd0),
    .seq_first  (1'b0),
    .seq_last   (1'b0),
    .isp_valid  (isp_valid),
    .isp_ready  (1'b0),
    .isp_data   (),
    .isp_first  (isp_first),
    .isp_last   (isp_last),
    .isp_error  (isp_error),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (25'd0),
    .scan_out   ()
  );

  always #0.5 clk = ~clk;

  // the slices' outputs are read inside the top, as no pin carries them
  wire [CONTROLS-1:0] controls = {
    seq_ready, isp_valid, isp_first, isp_last, isp_error,
    dut.u_slice0.halo_w_out_valid, dut.u_slice0.halo_e_out_valid, dut.u_slice0.ctl_row_ready, dut.u_slice0.ctl_error,
    dut.u_slice1.halo_w_out_valid, dut.u_slice1.halo_e_out_valid, dut.u_slice1.ctl_row_ready, dut.u_slice1.ctl_error,
    dut.u_slice2.halo_w_out_valid, dut.u_slice2.halo_e_out_valid, dut.u_slice2.ctl_row_ready, dut.u_slice2.ctl_error,
    dut.u_slice3.halo_w_out_valid, dut.u_slice3.halo_e_out_valid, dut.u_slice3.ctl_row_ready, dut.u_slice3.ctl_error
  };

  string names [CONTROLS] = '{
    "seq_ready", "isp_valid", "isp_first", "isp_last", "isp_error",
    "u_slice0.halo_w_out_valid", "u_slice0.halo_e_out_valid", "u_slice0.ctl_row_ready", "u_slice0.ctl_error",
    "u_slice1.halo_w_out_valid", "u_slice1.halo_e_out_valid", "u_slice1.ctl_row_ready", "u_slice1.ctl_error",
    "u_slice2.halo_w_out_valid", "u_slice2.halo_e_out_valid", "u_slice2.ctl_row_ready", "u_slice2.ctl_error",
    "u_slice3.halo_w_out_valid", "u_slice3.halo_e_out_valid", "u_slice3.ctl_row_ready", "u_slice3.ctl_error"
  };

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];

  // the outputs are read at each falling edge, from the one at which rst_n rises
  initial begin
    unknown = '{default: 0};
    first_unknown = '{default: -1};
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
      @(negedge clk);
    end
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0) begin
        failed++;
        $display("reset x: MISS %s unknown in %0d of %0d cycles, first in cycle %0d after rst_n rose", names[index],
                 unknown[index], CHECK_CYCLES, first_unknown[index]);
      end
    end
    if (failed > 0) begin
      $error("reset x: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
    end else begin
      $display("reset x: passed, %0d control outputs known in each of %0d cycles after %0d cycles of reset", CONTROLS,
               CHECK_CYCLES, RESET_CYCLES);
    end
  endtask

endmodule
