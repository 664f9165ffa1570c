module d2d_engine_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           value
);
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      value <= '0;
    end else begin
      value <= value + 16'(step);
    end
  end
endmodule
