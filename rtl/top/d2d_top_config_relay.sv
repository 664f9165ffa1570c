module d2d_top_config_relay
  import d2d_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  ack_count_in,
  input  logic [7:0]  ack_delay_in,
  input  logic [11:0] retx_time_in,
  input  logic [11:0] back_off_in,
  input  logic        tick_in,
  output logic [4:0]  ack_count,
  output logic [7:0]  ack_delay,
  output logic [11:0] retx_time,
  output logic [11:0] back_off,
  output logic        tick
);

  // copy on the control clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_count <= ACK_COUNT_RESET;
      ack_delay <= ACK_DELAY_RESET;
      retx_time <= RETX_TIME_RESET;
      back_off <= BACK_OFF_RESET;
      tick <= 1'b0;
    end else begin
      ack_count <= ack_count_in;
      ack_delay <= ack_delay_in;
      retx_time <= retx_time_in;
      back_off <= back_off_in;
      tick <= tick_in;
    end
  end

endmodule
