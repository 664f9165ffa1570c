module d2d_top_epoch (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       ctl_rst_core_n,
  output logic [9:0] sync_epoch
);

  logic rst_core_previous_n;
  logic both_asserted;
  logic core_released;

  always_ff @(posedge clk) begin
    rst_core_previous_n <= rst_core_n;
  end

  // the delayed core reset keeps every change inside the cycles in which the partitions,
  // two flip-flops further on, are in reset
  assign both_asserted = ~rst_core_previous_n & ~ctl_rst_core_n;
  assign core_released = rst_core_n & ~rst_core_previous_n;

  always_ff @(posedge clk) begin
    if (core_released && both_asserted) begin
      sync_epoch <= 10'd1;
    end else if (core_released) begin
      sync_epoch <= sync_epoch + 10'd1;
    end else if (both_asserted) begin
      sync_epoch <= '0;
    end
  end

endmodule
