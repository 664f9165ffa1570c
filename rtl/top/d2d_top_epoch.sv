module d2d_top_epoch (
  input  logic       clk,
  input  logic       rst_core_n,
  // the start value serves simulation alone: synthesis builds none, so silicon powers
  // up with any value, as the interface manual states. without it a four-state
  // simulation starts the epoch unknown, and an unknown epoch plus one stays unknown
  output logic [9:0] sync_epoch = 10'd0
);

  logic rst_core_previous_n;
  logic core_released;

  always_ff @(posedge clk) begin
    rst_core_previous_n <= rst_core_n;
  end

  // the epoch is cleared by no reset and advances by one at the end of every core reset,
  // while the partitions, two flip-flops further on, are still in reset
  assign core_released = rst_core_n & ~rst_core_previous_n;

  always_ff @(posedge clk) begin
    if (core_released) begin
      sync_epoch <= sync_epoch + 10'd1;
    end
  end

endmodule
