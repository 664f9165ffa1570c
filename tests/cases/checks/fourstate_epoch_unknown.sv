// the epoch register with no start value, as it stood before it took one: in four
// states it starts unknown, and every SYNC leaves with an unknown tag and CRC
module d2d_top_epoch (
  input  logic       clk,
  input  logic       rst_core_n,
  output logic [9:0] sync_epoch
);

  logic rst_core_previous_n;
  logic core_released;

  always_ff @(posedge clk) begin
    rst_core_previous_n <= rst_core_n;
  end

  assign core_released = rst_core_n & ~rst_core_previous_n;

  always_ff @(posedge clk) begin
    if (core_released) begin
      sync_epoch <= sync_epoch + 10'd1;
    end
  end

endmodule
