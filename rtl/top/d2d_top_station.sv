module d2d_top_station (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         scan_en,

  input  logic [511:0] pin_rx_flit,
  input  logic         pin_rx_valid,
  output logic         pin_rx_credit,
  input  logic [63:0]  pin_rx_ack,
  input  logic         pin_rx_ack_valid,
  output logic         pin_rx_ack_credit,
  output logic [511:0] pin_tx_flit,
  output logic         pin_tx_valid,
  input  logic         pin_tx_credit,
  output logic [63:0]  pin_tx_ack,
  output logic         pin_tx_ack_valid,
  input  logic         pin_tx_ack_credit,
  output logic         pin_up,

  output logic [511:0] router_rx_flit,
  output logic         router_rx_valid,
  input  logic         router_rx_credit,
  output logic [63:0]  router_rx_ack,
  output logic         router_rx_ack_valid,
  input  logic         router_rx_ack_credit,
  input  logic [511:0] router_tx_flit,
  input  logic         router_tx_valid,
  output logic         router_tx_credit,
  input  logic [63:0]  router_tx_ack,
  input  logic         router_tx_ack_valid,
  output logic         router_tx_ack_credit,
  input  logic         router_up
);

  logic rst_stage_n;
  logic rst_n;

  // local reset at the depth of the partitions
  always_ff @(posedge clk) begin
    rst_stage_n <= rst_core_n;
    rst_n <= rst_stage_n;
  end

  // ingress lanes
  d2d_top_station_lane #(
    .WIDTH (512)
  ) u_rx_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (pin_rx_valid),
    .data_in   (pin_rx_flit),
    .valid_out (router_rx_valid),
    .data_out  (router_rx_flit)
  );

  d2d_top_station_lane #(
    .WIDTH (64)
  ) u_rx_ack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (pin_rx_ack_valid),
    .data_in   (pin_rx_ack),
    .valid_out (router_rx_ack_valid),
    .data_out  (router_rx_ack)
  );

  // egress lanes
  d2d_top_station_lane #(
    .WIDTH (512)
  ) u_tx_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (router_tx_valid),
    .data_in   (router_tx_flit),
    .valid_out (pin_tx_valid),
    .data_out  (pin_tx_flit)
  );

  d2d_top_station_lane #(
    .WIDTH (64)
  ) u_tx_ack (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (router_tx_ack_valid),
    .data_in   (router_tx_ack),
    .valid_out (pin_tx_ack_valid),
    .data_out  (pin_tx_ack)
  );

  // credits and link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_rx_credit <= 1'b0;
      pin_rx_ack_credit <= 1'b0;
      router_tx_credit <= 1'b0;
      router_tx_ack_credit <= 1'b0;
      pin_up <= 1'b0;
    end else begin
      pin_rx_credit <= router_rx_credit;
      pin_rx_ack_credit <= router_rx_ack_credit;
      router_tx_credit <= pin_tx_credit;
      router_tx_ack_credit <= pin_tx_ack_credit;
      pin_up <= router_up;
    end
  end

endmodule
