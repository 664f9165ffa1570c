module d2d_router_egress_credit #(
  parameter int COUNT_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic credit_in,
  input  logic consume,
  output logic has_credit
);

  logic                   credit_arrived;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_received;
  logic [COUNT_WIDTH-1:0] count_consumed;

  // credit input register; the west and east ports leave 250 ps inside the
  // router, so a credit counts from the cycle after it arrives
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      credit_arrived <= 1'b0;
    end else begin
      credit_arrived <= credit_in;
    end
  end

  // the grant comes late in the cycle, so it only picks between ready sums
  assign count_received = count + COUNT_WIDTH'(credit_arrived);
  assign count_consumed = count_received - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
    end else if (consume) begin
      count <= count_consumed;
    end else begin
      count <= count_received;
    end
  end

  assign has_credit = count != '0;

endmodule
