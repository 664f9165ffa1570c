module d2d_top_status_relay #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status_core,
  output logic [WIDTH-1:0] status_held
);

  // capture on the control clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_held <= '0;
    end else begin
      status_held <= status_core;
    end
  end

endmodule
