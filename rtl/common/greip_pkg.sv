package greip_pkg;

  // array shape
  localparam int LANES = 24;
  localparam int QUADS = 256;
  localparam int BEATS = 64;
  localparam int WORDS_PER_QUAD = 288 / LANES;
  localparam int GROUP_STEPS = WORDS_PER_QUAD / 3;
  localparam int SETS = 7;

  // sequencer packet types
  localparam logic [3:0] PKT_FRAME_START = 4'd1;
  localparam logic [3:0] PKT_FRAME_END = 4'd2;
  localparam logic [3:0] PKT_REG_WRITE = 4'd3;
  localparam logic [3:0] PKT_WGT_WRITE = 4'd4;

  // register addresses, shared by the top and the slices
  localparam logic [7:0] REG_PASS = 8'h00;
  localparam logic [7:0] REG_KSET = 8'h00;
  localparam logic [7:0] REG_FRAME = 8'h01;
  localparam logic [7:0] REG_KEEP = 8'h02;
  localparam logic [7:0] REG_BORDER = 8'h04;
  localparam logic [7:0] REG_COMPAND = 8'h08;
  localparam logic [7:0] REG_RQ = 8'h10;

  // register reset values
  localparam logic [31:0] RQ_RESET = 32'h0000_0001;
  localparam logic [7:0] COMPAND_BASE_RESET [4] = '{8'd0, 8'd128, 8'd192, 8'd224};
  localparam logic [2:0] COMPAND_SHIFT_RESET [4] = '{3'd0, 3'd1, 3'd3, 3'd4};

  // slice pass flags
  localparam int PASS_BORDER = 0;
  localparam int PASS_FEATURES = 1;

endpackage
