`timescale 1ns / 1ps

module d2d_tb;

  import d2d_scoreboard_pkg::*;

  logic clk;
  logic rst_n;
  logic ctl_rst_n;
  logic [3:0] chiplet_id;
  logic ctl_phase;

  // d2d ports in register order: n, e, s, w
  logic [511:0] rx_flit [4];
  logic rx_valid [4];
  logic rx_credit [4];
  logic [63:0] rx_ack [4];
  logic rx_ack_valid [4];
  logic rx_ack_credit [4];
  logic [511:0] tx_flit [4];
  logic tx_valid [4];
  logic tx_credit [4];
  logic [63:0] tx_ack [4];
  logic tx_ack_valid [4];
  logic tx_ack_credit [4];
  logic [3:0] up;

  logic [511:0] in_tdata [4];
  logic in_tvalid [4];
  logic in_tready [4];
  logic in_tlast [4];
  logic [7:0] in_room [4];
  logic [511:0] out_tdata [4];
  logic out_tvalid [4];
  logic out_tready [4];
  logic out_tlast [4];

  logic [11:0] awaddr;
  logic awvalid;
  logic awready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready;
  logic [11:0] araddr;
  logic arvalid;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready;

  logic [47:0] scan_out;

  // clock from +period_ns, split into whole picoseconds
  initial begin
    real period_ns;
    realtime high_time;
    realtime low_time;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    high_time = $rtoi(period_ns * 500.0 + 0.5) * 1ps;
    low_time = $rtoi(period_ns * 1000.0 + 0.5) * 1ps - high_time;
    clk = 0;
    forever begin
      #(low_time) clk = 1;
      #(high_time) clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  d2d_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .chiplet_id(chiplet_id),
    .ctl_phase(ctl_phase),
    .d2d_n_up(up[0]),
    .d2d_n_rx_flit(rx_flit[0]),
    .d2d_n_rx_valid(rx_valid[0]),
    .d2d_n_rx_credit(rx_credit[0]),
    .d2d_n_rx_ack(rx_ack[0]),
    .d2d_n_rx_ack_valid(rx_ack_valid[0]),
    .d2d_n_rx_ack_credit(rx_ack_credit[0]),
    .d2d_n_tx_flit(tx_flit[0]),
    .d2d_n_tx_valid(tx_valid[0]),
    .d2d_n_tx_credit(tx_credit[0]),
    .d2d_n_tx_ack(tx_ack[0]),
    .d2d_n_tx_ack_valid(tx_ack_valid[0]),
    .d2d_n_tx_ack_credit(tx_ack_credit[0]),
    .d2d_e_up(up[1]),
    .d2d_e_rx_flit(rx_flit[1]),
    .d2d_e_rx_valid(rx_valid[1]),
    .d2d_e_rx_credit(rx_credit[1]),
    .d2d_e_rx_ack(rx_ack[1]),
    .d2d_e_rx_ack_valid(rx_ack_valid[1]),
    .d2d_e_rx_ack_credit(rx_ack_credit[1]),
    .d2d_e_tx_flit(tx_flit[1]),
    .d2d_e_tx_valid(tx_valid[1]),
    .d2d_e_tx_credit(tx_credit[1]),
    .d2d_e_tx_ack(tx_ack[1]),
    .d2d_e_tx_ack_valid(tx_ack_valid[1]),
    .d2d_e_tx_ack_credit(tx_ack_credit[1]),
    .d2d_s_up(up[2]),
    .d2d_s_rx_flit(rx_flit[2]),
    .d2d_s_rx_valid(rx_valid[2]),
    .d2d_s_rx_credit(rx_credit[2]),
    .d2d_s_rx_ack(rx_ack[2]),
    .d2d_s_rx_ack_valid(rx_ack_valid[2]),
    .d2d_s_rx_ack_credit(rx_ack_credit[2]),
    .d2d_s_tx_flit(tx_flit[2]),
    .d2d_s_tx_valid(tx_valid[2]),
    .d2d_s_tx_credit(tx_credit[2]),
    .d2d_s_tx_ack(tx_ack[2]),
    .d2d_s_tx_ack_valid(tx_ack_valid[2]),
    .d2d_s_tx_ack_credit(tx_ack_credit[2]),
    .d2d_w_up(up[3]),
    .d2d_w_rx_flit(rx_flit[3]),
    .d2d_w_rx_valid(rx_valid[3]),
    .d2d_w_rx_credit(rx_credit[3]),
    .d2d_w_rx_ack(rx_ack[3]),
    .d2d_w_rx_ack_valid(rx_ack_valid[3]),
    .d2d_w_rx_ack_credit(rx_ack_credit[3]),
    .d2d_w_tx_flit(tx_flit[3]),
    .d2d_w_tx_valid(tx_valid[3]),
    .d2d_w_tx_credit(tx_credit[3]),
    .d2d_w_tx_ack(tx_ack[3]),
    .d2d_w_tx_ack_valid(tx_ack_valid[3]),
    .d2d_w_tx_ack_credit(tx_ack_credit[3]),
    .clu0_in_tdata(in_tdata[0]),
    .clu0_in_tvalid(in_tvalid[0]),
    .clu0_in_tready(in_tready[0]),
    .clu0_in_tlast(in_tlast[0]),
    .clu0_in_room(in_room[0]),
    .clu0_out_tdata(out_tdata[0]),
    .clu0_out_tvalid(out_tvalid[0]),
    .clu0_out_tready(out_tready[0]),
    .clu0_out_tlast(out_tlast[0]),
    .clu1_in_tdata(in_tdata[1]),
    .clu1_in_tvalid(in_tvalid[1]),
    .clu1_in_tready(in_tready[1]),
    .clu1_in_tlast(in_tlast[1]),
    .clu1_in_room(in_room[1]),
    .clu1_out_tdata(out_tdata[1]),
    .clu1_out_tvalid(out_tvalid[1]),
    .clu1_out_tready(out_tready[1]),
    .clu1_out_tlast(out_tlast[1]),
    .clu2_in_tdata(in_tdata[2]),
    .clu2_in_tvalid(in_tvalid[2]),
    .clu2_in_tready(in_tready[2]),
    .clu2_in_tlast(in_tlast[2]),
    .clu2_in_room(in_room[2]),
    .clu2_out_tdata(out_tdata[2]),
    .clu2_out_tvalid(out_tvalid[2]),
    .clu2_out_tready(out_tready[2]),
    .clu2_out_tlast(out_tlast[2]),
    .clu3_in_tdata(in_tdata[3]),
    .clu3_in_tvalid(in_tvalid[3]),
    .clu3_in_tready(in_tready[3]),
    .clu3_in_tlast(in_tlast[3]),
    .clu3_in_room(in_room[3]),
    .clu3_out_tdata(out_tdata[3]),
    .clu3_out_tvalid(out_tvalid[3]),
    .clu3_out_tready(out_tready[3]),
    .clu3_out_tlast(out_tlast[3]),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    d2d_adapter #(.PORT(p)) adapter (
      .clk(clk),
      .up(up[p]),
      .rx_flit(rx_flit[p]),
      .rx_valid(rx_valid[p]),
      .rx_credit(rx_credit[p]),
      .rx_ack(rx_ack[p]),
      .rx_ack_valid(rx_ack_valid[p]),
      .rx_ack_credit(rx_ack_credit[p]),
      .tx_flit(tx_flit[p]),
      .tx_valid(tx_valid[p]),
      .tx_credit(tx_credit[p]),
      .tx_ack(tx_ack[p]),
      .tx_ack_valid(tx_ack_valid[p]),
      .tx_ack_credit(tx_ack_credit[p])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_cluster
    d2d_cluster_source #(.ENGINE(k)) source (
      .clk(clk),
      .tdata(in_tdata[k]),
      .tvalid(in_tvalid[k]),
      .tready(in_tready[k]),
      .tlast(in_tlast[k]),
      .room(in_room[k])
    );

    d2d_cluster_sink #(.ENGINE(k)) sink (
      .clk(clk),
      .tdata(out_tdata[k]),
      .tvalid(out_tvalid[k]),
      .tready(out_tready[k]),
      .tlast(out_tlast[k])
    );
  end

  d2d_axil_master axil (
    .clk(clk),
    .ctl_phase(ctl_phase),
    .awaddr(awaddr),
    .awvalid(awvalid),
    .awready(awready),
    .wdata(wdata),
    .wstrb(wstrb),
    .wvalid(wvalid),
    .wready(wready),
    .bresp(bresp),
    .bvalid(bvalid),
    .bready(bready),
    .araddr(araddr),
    .arvalid(arvalid),
    .arready(arready),
    .rdata(rdata),
    .rresp(rresp),
    .rvalid(rvalid),
    .rready(rready)
  );

  d2d_sequencer sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .chiplet_id(chiplet_id),
    .ctl_phase(ctl_phase),
    .up(up),
    .in_room0(in_room[0]),
    .in_room1(in_room[1]),
    .in_room2(in_room[2]),
    .in_room3(in_room[3]),
    .in_tready0(in_tready[0]),
    .in_tready1(in_tready[1]),
    .in_tready2(in_tready[2]),
    .in_tready3(in_tready[3])
  );

endmodule
