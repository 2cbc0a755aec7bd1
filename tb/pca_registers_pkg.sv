package pca_registers_pkg;

  // addresses
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0004;
  localparam logic [15:0] CONFIG_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000c;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0010;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h0014;
  localparam logic [15:0] TRACK_CLEAR_ADDRESS = 16'h0018;
  localparam logic [15:0] FRAME_ERRORS_ADDRESS = 16'h001c;
  localparam logic [15:0] ZC_ADDRESS = 16'h1000;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h50434102;
  localparam logic [31:0] CONFIG_RESET = 32'h00009393;

endpackage
