module greip_slice_regs
  import greip_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cfg_valid,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_data,

  output logic            pass_border,
  output logic            pass_features,
  output logic            frame_open,
  output logic            frame_opening,
  output logic            frame_closing,
  output logic            keep_write,
  output logic [1:0]      keep_rows,
  output logic [31:0]     border,
  output logic [3:0][7:0] compand_base,
  output logic [3:0][2:0] compand_shift,
  output logic [7:0][7:0] requant_scale,
  output logic [7:0][4:0] requant_shift
);

  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  pass_flags;
  logic        frame_flag;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= cfg_valid;
    end
    write_address <= cfg_addr;
    write_data <= cfg_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_flags <= '0;
      frame_flag <= 1'b0;
      border <= '0;
      for (int i = 0; i < 4; i++) begin
        compand_base[i] <= COMPAND_BASE_RESET[i];
        compand_shift[i] <= COMPAND_SHIFT_RESET[i];
      end
      for (int k = 0; k < 8; k++) begin
        requant_scale[k] <= RQ_RESET[7:0];
        requant_shift[k] <= RQ_RESET[12:8];
      end
    end
    else if (write_valid) begin
      if (write_address == REG_PASS) begin
        pass_flags <= write_data[1:0];
      end
      if (write_address == REG_FRAME) begin
        frame_flag <= write_data[0];
      end
      if (write_address == REG_BORDER) begin
        border <= write_data;
      end
      for (int i = 0; i < 4; i++) begin
        if (write_address == REG_COMPAND + 8'(i)) begin
          compand_base[i] <= write_data[7:0];
          compand_shift[i] <= write_data[10:8];
        end
      end
      for (int k = 0; k < 8; k++) begin
        if (write_address == REG_RQ + 8'(k)) begin
          requant_scale[k] <= write_data[7:0];
          requant_shift[k] <= write_data[12:8];
        end
      end
    end
  end

  // a pass flag write in the wgt_first cycle still applies to that pass
  logic pass_write;

  assign pass_write = write_valid && write_address == REG_PASS;
  assign pass_border = pass_write ? write_data[PASS_BORDER] : pass_flags[PASS_BORDER];
  assign pass_features = pass_write ? write_data[PASS_FEATURES] : pass_flags[PASS_FEATURES];

  // opening clears the alignment with the frame bit's own edge, so a line
  // that starts before the bit is set never aligns the new frame
  logic frame_write;

  assign frame_write = write_valid && write_address == REG_FRAME;
  assign frame_opening = !frame_flag && frame_write && write_data[0];

  // a cleared frame bit drops the half row one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_closing <= 1'b0;
    end
    else begin
      frame_closing <= frame_flag && frame_write && !write_data[0];
    end
  end

  assign frame_open = frame_flag;

  // the top names the complete rows that still get a pass once a closed frame settles
  assign keep_write = write_valid && write_address == REG_KEEP;
  assign keep_rows = write_data[1:0];

endmodule
