module d2d_router_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:1] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:1] above_masked;
  logic [WIDTH-1:1] above_plain;

  // lowest request above the last winner, else the lowest request; bit 0
  // is never above a winner, so the mask has no bit 0
  assign masked_request = request & {priority_mask, 1'b0};
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // after a grant only the requesters above the winner keep priority; the
  // bits above the lowest request are its prefix or, so the mask does not
  // wait for the grant
  for (genvar index = 1; index < WIDTH; index++) begin : g_above
    assign above_masked[index] = |masked_request[index-1:0];
    assign above_plain[index] = |request[index-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      priority_mask <= '0;
    end else if (masked_request != '0) begin
      priority_mask <= above_masked;
    end else if (request != '0) begin
      priority_mask <= above_plain;
    end
  end

endmodule
