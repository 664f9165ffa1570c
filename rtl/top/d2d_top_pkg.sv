package d2d_top_pkg;

  // reset values of the configuration registers
  localparam logic [4:0]  ACK_COUNT_RESET = 5'd4;
  localparam logic [7:0]  ACK_DELAY_RESET = 8'd16;
  localparam logic [11:0] RETX_TIME_RESET = 12'd128;
  localparam logic [11:0] BACK_OFF_RESET = 12'd64;

endpackage
