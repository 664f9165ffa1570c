module d2d_router_drop_counter (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        data_drop,
  input  logic        ack_drop,
  output logic [15:0] count
);

  logic [15:0] count_one;
  logic [15:0] count_two;

  // the drops come late in the cycle, so they only pick between ready sums
  assign count_one = count + 16'd1;
  assign count_two = count + 16'd2;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else if (data_drop && ack_drop) begin
      count <= count_two;
    end else if (data_drop || ack_drop) begin
      count <= count_one;
    end
  end

endmodule
