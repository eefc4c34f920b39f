module greip_config
  import greip_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_pin_n,

  input  logic        reg_write_valid,
  input  logic [7:0]  reg_write_address,
  input  logic [31:0] reg_write_data,

  input  logic        capture,
  input  logic        activate,
  input  logic        release_active,

  output logic [2:0]  captured_kset,
  output logic [31:0] captured_border,
  output logic [10:0] captured_compand [4],
  output logic [12:0] captured_rq [8],
  output logic [2:0]  active_kset,
  output logic [7:0]  set_in_use
);

  logic [2:0]  staged_kset;
  logic [31:0] staged_border;
  logic [10:0] staged_compand [4];
  logic [12:0] staged_rq [8];
  logic        captured_in_use;
  logic        active_in_use;

  // staged set, written by packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_kset <= '0;
      staged_border <= '0;
      for (int s = 0; s < 4; s++) begin
        staged_compand[s] <= {COMPAND_SHIFT_RESET[s], COMPAND_BASE_RESET[s]};
      end
      for (int k = 0; k < 8; k++) begin
        staged_rq[k] <= RQ_RESET[12:0];
      end
    end else if (reg_write_valid) begin
      if (reg_write_address == REG_KSET) begin
        staged_kset <= reg_write_data[2:0];
      end
      if (reg_write_address == REG_BORDER) begin
        staged_border <= reg_write_data;
      end
      for (int s = 0; s < 4; s++) begin
        if (reg_write_address == REG_COMPAND + 8'(s)) begin
          staged_compand[s] <= reg_write_data[10:0];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (reg_write_address == REG_RQ + 8'(k)) begin
          staged_rq[k] <= reg_write_data[12:0];
        end
      end
    end
  end

  // captured set, copied at a frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_kset <= '0;
      captured_border <= '0;
      for (int s = 0; s < 4; s++) begin
        captured_compand[s] <= {COMPAND_SHIFT_RESET[s], COMPAND_BASE_RESET[s]};
      end
      for (int k = 0; k < 8; k++) begin
        captured_rq[k] <= RQ_RESET[12:0];
      end
    end else if (capture) begin
      captured_kset <= staged_kset;
      captured_border <= staged_border;
      captured_compand <= staged_compand;
      captured_rq <= staged_rq;
    end
  end

  // kernel sets in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_in_use <= 1'b0;
      active_in_use <= 1'b0;
      active_kset <= '0;
    end else begin
      if (capture) begin
        captured_in_use <= 1'b1;
      end else if (activate) begin
        captured_in_use <= 1'b0;
      end
      if (activate) begin
        active_in_use <= 1'b1;
        active_kset <= captured_kset;
      end else if (release_active) begin
        active_in_use <= 1'b0;
      end
    end
  end

  always_comb begin
    set_in_use = '0;
    for (int s = 0; s < SETS; s++) begin
      if ((captured_in_use && captured_kset == 3'(s)) || (active_in_use && active_kset == 3'(s))) begin
        set_in_use[s] = 1'b1;
      end
    end
  end

  // checks start once the reset pin has acted, as the logic reset is unknown before
  logic checks_off;

  assign checks_off = reset_pin_n !== 1'b1 || rst_n !== 1'b1;

  // captures wait for the previous frame's first pass, so they never meet an activation
  assert property (@(posedge clk) disable iff (checks_off) !(capture && activate));

endmodule
