module d2d_top_timebase (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] divide,
  output logic       tick
);

  logic [7:0] count;

  // a tick every divide + 1 cycles, and at once when divide falls below the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      tick <= 1'b0;
    end else if (count >= divide) begin
      count <= '0;
      tick <= 1'b1;
    end else begin
      count <= count + 8'd1;
      tick <= 1'b0;
    end
  end

endmodule
