module d2d_router_credit_return #(
  parameter int CREDITS = 64,
  parameter int COUNT_WIDTH = 7
) (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic link_up,
  input  logic return_first,
  input  logic return_second,
  output logic credit
);

  logic [COUNT_WIDTH-1:0] owed;
  logic [COUNT_WIDTH-1:0] owed_more;
  logic [COUNT_WIDTH-1:0] owed_less;
  logic                   owed_empty;
  logic                   grant_credit;
  logic                   owed_up;
  logic                   owed_down;

  // the buffer's places are owed after reset, then every place that frees up;
  // the returns come late in the cycle, so they only pick among ready sums
  assign owed_more = owed + 1'b1;
  assign owed_less = owed - 1'b1;
  assign owed_empty = owed == '0;
  assign grant_credit = link_up && (!owed_empty || return_first || return_second);

  // one credit leaves per cycle, so the count moves by one at most
  always_comb begin
    owed_up = 1'b0;
    owed_down = 1'b0;
    if (!link_up) begin
      owed_up = return_first || return_second;
    end else if (return_first && return_second) begin
      owed_up = 1'b1;
    end else if (!return_first && !return_second) begin
      owed_down = !owed_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      owed <= COUNT_WIDTH'(CREDITS);
      credit <= 1'b0;
    end else begin
      if (owed_up) begin
        owed <= owed_more;
      end else if (owed_down) begin
        owed <= owed_less;
      end
      credit <= grant_credit;
    end
  end

endmodule
