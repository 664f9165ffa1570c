// a station lane whose valid register has no reset, so every D2D valid output starts unknown
module d2d_top_station_lane #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (valid_in) begin
      valid_out <= valid_in;
      data_out <= data_in;
    end
  end

endmodule
