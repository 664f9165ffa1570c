module d2d_engine_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_sync_n,
  input  logic [WIDTH-1:0]         request,
  input  logic                     accept,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] grant_index,
  output logic                     any_request
);
  localparam int INDEX_WIDTH = $clog2(WIDTH);

  logic [INDEX_WIDTH-1:0] last_index;
  logic [WIDTH-1:0]       after_last;
  logic [WIDTH-1:0]       masked;
  logic [WIDTH-1:0]       candidates;

  // requests after the last grant go first, then the lowest of all
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = INDEX_WIDTH'(i) > last_index;
    end
  end

  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + WIDTH'(1));
  assign any_request = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_index <= INDEX_WIDTH'(WIDTH - 1);
    end else if (accept && any_request) begin
      last_index <= grant_index;
    end
  end
endmodule
