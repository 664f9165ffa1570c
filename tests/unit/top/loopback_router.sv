// bench model under the name d2d_router, never built together with rtl/router
module d2d_router (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         ctl_phase,
  input  logic [3:0]   chiplet_id,
  input  logic [511:0] d2d_n_rx_flit,
  input  logic         d2d_n_rx_valid,
  output logic         d2d_n_rx_credit,
  input  logic [63:0]  d2d_n_rx_ack,
  input  logic         d2d_n_rx_ack_valid,
  output logic         d2d_n_rx_ack_credit,
  output logic [511:0] d2d_n_tx_flit,
  output logic         d2d_n_tx_valid,
  input  logic         d2d_n_tx_credit,
  output logic [63:0]  d2d_n_tx_ack,
  output logic         d2d_n_tx_ack_valid,
  input  logic         d2d_n_tx_ack_credit,
  output logic         d2d_n_up,
  input  logic [511:0] d2d_e_rx_flit,
  input  logic         d2d_e_rx_valid,
  output logic         d2d_e_rx_credit,
  input  logic [63:0]  d2d_e_rx_ack,
  input  logic         d2d_e_rx_ack_valid,
  output logic         d2d_e_rx_ack_credit,
  output logic [511:0] d2d_e_tx_flit,
  output logic         d2d_e_tx_valid,
  input  logic         d2d_e_tx_credit,
  output logic [63:0]  d2d_e_tx_ack,
  output logic         d2d_e_tx_ack_valid,
  input  logic         d2d_e_tx_ack_credit,
  output logic         d2d_e_up,
  input  logic [511:0] d2d_s_rx_flit,
  input  logic         d2d_s_rx_valid,
  output logic         d2d_s_rx_credit,
  input  logic [63:0]  d2d_s_rx_ack,
  input  logic         d2d_s_rx_ack_valid,
  output logic         d2d_s_rx_ack_credit,
  output logic [511:0] d2d_s_tx_flit,
  output logic         d2d_s_tx_valid,
  input  logic         d2d_s_tx_credit,
  output logic [63:0]  d2d_s_tx_ack,
  output logic         d2d_s_tx_ack_valid,
  input  logic         d2d_s_tx_ack_credit,
  output logic         d2d_s_up,
  input  logic [511:0] d2d_w_rx_flit,
  input  logic         d2d_w_rx_valid,
  output logic         d2d_w_rx_credit,
  input  logic [63:0]  d2d_w_rx_ack,
  input  logic         d2d_w_rx_ack_valid,
  output logic         d2d_w_rx_ack_credit,
  output logic [511:0] d2d_w_tx_flit,
  output logic         d2d_w_tx_valid,
  input  logic         d2d_w_tx_credit,
  output logic [63:0]  d2d_w_tx_ack,
  output logic         d2d_w_tx_ack_valid,
  input  logic         d2d_w_tx_ack_credit,
  output logic         d2d_w_up,
  input  logic [511:0] eng0_in_flit,
  input  logic         eng0_in_valid,
  output logic         eng0_in_credit,
  output logic [511:0] eng0_out_flit,
  output logic         eng0_out_valid,
  input  logic [63:0]  eng0_in_ack,
  input  logic         eng0_in_ack_valid,
  output logic         eng0_in_ack_credit,
  output logic [63:0]  eng0_out_ack,
  output logic         eng0_out_ack_valid,
  input  logic [511:0] eng1_in_flit,
  input  logic         eng1_in_valid,
  output logic         eng1_in_credit,
  output logic [511:0] eng1_out_flit,
  output logic         eng1_out_valid,
  input  logic [63:0]  eng1_in_ack,
  input  logic         eng1_in_ack_valid,
  output logic         eng1_in_ack_credit,
  output logic [63:0]  eng1_out_ack,
  output logic         eng1_out_ack_valid,
  input  logic [511:0] eng2_in_flit,
  input  logic         eng2_in_valid,
  output logic         eng2_in_credit,
  output logic [511:0] eng2_out_flit,
  output logic         eng2_out_valid,
  input  logic [63:0]  eng2_in_ack,
  input  logic         eng2_in_ack_valid,
  output logic         eng2_in_ack_credit,
  output logic [63:0]  eng2_out_ack,
  output logic         eng2_out_ack_valid,
  input  logic [511:0] eng3_in_flit,
  input  logic         eng3_in_valid,
  output logic         eng3_in_credit,
  output logic [511:0] eng3_out_flit,
  output logic         eng3_out_valid,
  input  logic [63:0]  eng3_in_ack,
  input  logic         eng3_in_ack_valid,
  output logic         eng3_in_ack_credit,
  output logic [63:0]  eng3_out_ack,
  output logic         eng3_out_ack_valid,
  output logic [15:0]  stat_route_drops_n,
  output logic [15:0]  stat_route_drops_e,
  output logic [15:0]  stat_route_drops_s,
  output logic [15:0]  stat_route_drops_w,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // drops of port p read as 0xD000 + 0x100 p + chiplet_id
  assign stat_route_drops_n = {4'hD, 4'd0, 4'h0, chiplet_id};
  assign stat_route_drops_e = {4'hD, 4'd1, 4'h0, chiplet_id};
  assign stat_route_drops_s = {4'hD, 4'd2, 4'h0, chiplet_id};
  assign stat_route_drops_w = {4'hD, 4'd3, 4'h0, chiplet_id};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      d2d_n_tx_valid <= 1'b0;
      d2d_n_tx_ack_valid <= 1'b0;
      d2d_n_rx_credit <= 1'b0;
      d2d_n_rx_ack_credit <= 1'b0;
      d2d_n_up <= 1'b0;
      d2d_e_tx_valid <= 1'b0;
      d2d_e_tx_ack_valid <= 1'b0;
      d2d_e_rx_credit <= 1'b0;
      d2d_e_rx_ack_credit <= 1'b0;
      d2d_e_up <= 1'b0;
      d2d_s_tx_valid <= 1'b0;
      d2d_s_tx_ack_valid <= 1'b0;
      d2d_s_rx_credit <= 1'b0;
      d2d_s_rx_ack_credit <= 1'b0;
      d2d_s_up <= 1'b0;
      d2d_w_tx_valid <= 1'b0;
      d2d_w_tx_ack_valid <= 1'b0;
      d2d_w_rx_credit <= 1'b0;
      d2d_w_rx_ack_credit <= 1'b0;
      d2d_w_up <= 1'b0;
      eng0_out_valid <= 1'b0;
      eng0_out_ack_valid <= 1'b0;
      eng0_in_credit <= 1'b0;
      eng0_in_ack_credit <= 1'b0;
      eng1_out_valid <= 1'b0;
      eng1_out_ack_valid <= 1'b0;
      eng1_in_credit <= 1'b0;
      eng1_in_ack_credit <= 1'b0;
      eng2_out_valid <= 1'b0;
      eng2_out_ack_valid <= 1'b0;
      eng2_in_credit <= 1'b0;
      eng2_in_ack_credit <= 1'b0;
      eng3_out_valid <= 1'b0;
      eng3_out_ack_valid <= 1'b0;
      eng3_in_credit <= 1'b0;
      eng3_in_ack_credit <= 1'b0;
    end else begin
      d2d_n_tx_valid <= d2d_n_rx_valid;
      d2d_n_tx_ack_valid <= d2d_n_rx_ack_valid;
      d2d_n_rx_credit <= d2d_n_tx_credit;
      d2d_n_rx_ack_credit <= d2d_n_tx_ack_credit;
      d2d_n_up <= 1'b1;
      d2d_e_tx_valid <= d2d_e_rx_valid;
      d2d_e_tx_ack_valid <= d2d_e_rx_ack_valid;
      d2d_e_rx_credit <= d2d_e_tx_credit;
      d2d_e_rx_ack_credit <= d2d_e_tx_ack_credit;
      d2d_e_up <= 1'b1;
      d2d_s_tx_valid <= d2d_s_rx_valid;
      d2d_s_tx_ack_valid <= d2d_s_rx_ack_valid;
      d2d_s_rx_credit <= d2d_s_tx_credit;
      d2d_s_rx_ack_credit <= d2d_s_tx_ack_credit;
      d2d_s_up <= 1'b1;
      d2d_w_tx_valid <= d2d_w_rx_valid;
      d2d_w_tx_ack_valid <= d2d_w_rx_ack_valid;
      d2d_w_rx_credit <= d2d_w_tx_credit;
      d2d_w_rx_ack_credit <= d2d_w_tx_ack_credit;
      d2d_w_up <= 1'b1;
      eng0_out_valid <= eng0_in_valid;
      eng0_out_ack_valid <= eng0_in_ack_valid;
      eng0_in_credit <= eng0_in_valid;
      eng0_in_ack_credit <= eng0_in_ack_valid;
      eng1_out_valid <= eng1_in_valid;
      eng1_out_ack_valid <= eng1_in_ack_valid;
      eng1_in_credit <= eng1_in_valid;
      eng1_in_ack_credit <= eng1_in_ack_valid;
      eng2_out_valid <= eng2_in_valid;
      eng2_out_ack_valid <= eng2_in_ack_valid;
      eng2_in_credit <= eng2_in_valid;
      eng2_in_ack_credit <= eng2_in_ack_valid;
      eng3_out_valid <= eng3_in_valid;
      eng3_out_ack_valid <= eng3_in_ack_valid;
      eng3_in_credit <= eng3_in_valid;
      eng3_in_ack_credit <= eng3_in_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2d_n_tx_flit <= d2d_n_rx_flit;
    d2d_n_tx_ack <= d2d_n_rx_ack;
    d2d_e_tx_flit <= d2d_e_rx_flit;
    d2d_e_tx_ack <= d2d_e_rx_ack;
    d2d_s_tx_flit <= d2d_s_rx_flit;
    d2d_s_tx_ack <= d2d_s_rx_ack;
    d2d_w_tx_flit <= d2d_w_rx_flit;
    d2d_w_tx_ack <= d2d_w_rx_ack;
    eng0_out_flit <= eng0_in_flit;
    eng0_out_ack <= eng0_in_ack;
    eng1_out_flit <= eng1_in_flit;
    eng1_out_ack <= eng1_in_ack;
    eng2_out_flit <= eng2_in_flit;
    eng2_out_ack <= eng2_in_ack;
    eng3_out_flit <= eng3_in_flit;
    eng3_out_ack <= eng3_in_ack;
  end

  assign scan_out = scan_in;

endmodule
