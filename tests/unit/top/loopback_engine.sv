// bench model under the name d2d_engine, never built together with rtl/engine
module d2d_engine #(
  parameter int NUM_INJ_QUEUES = 3
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         ctl_phase,
  input  logic [1:0]   eng_index,
  input  logic [3:0]   chiplet_id,
  input  logic [4:0]   cfg_ack_count,
  input  logic [7:0]   cfg_ack_delay,
  input  logic [11:0]  cfg_retx_time,
  input  logic [11:0]  cfg_back_off,
  input  logic [9:0]   sync_epoch,
  input  logic         tick,
  output logic [15:0]  stat_crc_errors,
  output logic [15:0]  stat_ack_crc_errors,
  output logic [15:0]  stat_seq_drops,
  output logic [15:0]  stat_replays,
  output logic [15:0]  stat_timeouts,
  output logic [15:0]  stat_lost_flits,
  output logic [15:0]  stat_bad_acks,
  output logic [15:0]  stat_fifo_drops,
  output logic [15:0]  stat_cluster_drops,
  input  logic [511:0] clu_in_tdata,
  input  logic         clu_in_tvalid,
  output logic         clu_in_tready,
  input  logic         clu_in_tlast,
  output logic [7:0]   clu_in_room,
  output logic [511:0] clu_out_tdata,
  output logic         clu_out_tvalid,
  input  logic         clu_out_tready,
  output logic [511:0] e2r_flit,
  output logic         e2r_valid,
  input  logic         e2r_credit,
  input  logic [511:0] r2e_flit,
  input  logic         r2e_valid,
  output logic [63:0]  e2r_ack,
  output logic         e2r_ack_valid,
  input  logic         e2r_ack_credit,
  input  logic [63:0]  r2e_ack,
  input  logic         r2e_ack_valid,
  input  logic [255:0] ft_i2r_in,
  output logic [255:0] ft_i2r_out,
  input  logic [255:0] ft_r2e_in,
  output logic [255:0] ft_r2e_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // counter i of engine k reads as 0xC000 + 0x100 k + 0x10 i + 5
  assign stat_crc_errors = {4'hC, 2'b00, eng_index, 4'd0, 4'h5};
  assign stat_ack_crc_errors = {4'hC, 2'b00, eng_index, 4'd1, 4'h5};
  assign stat_seq_drops = {4'hC, 2'b00, eng_index, 4'd2, 4'h5};
  assign stat_replays = {4'hC, 2'b00, eng_index, 4'd3, 4'h5};
  assign stat_timeouts = {4'hC, 2'b00, eng_index, 4'd4, 4'h5};
  assign stat_lost_flits = {4'hC, 2'b00, eng_index, 4'd5, 4'h5};
  assign stat_bad_acks = {4'hC, 2'b00, eng_index, 4'd6, 4'h5};
  assign stat_fifo_drops = {4'hC, 2'b00, eng_index, 4'd7, 4'h5};
  assign stat_cluster_drops = {4'hC, 2'b00, eng_index, 4'd8, 4'h5};

  assign clu_in_room = clu_in_tready ? 8'hFF : 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      clu_in_tready <= 1'b0;
      e2r_valid <= 1'b0;
      e2r_ack_valid <= 1'b0;
      clu_out_tvalid <= 1'b0;
    end else begin
      clu_in_tready <= 1'b1;
      e2r_valid <= clu_in_tvalid & clu_in_tready;
      e2r_ack_valid <= clu_in_tvalid & clu_in_tready;
      clu_out_tvalid <= r2e_valid | r2e_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2r_flit <= clu_in_tdata;
    e2r_ack <= clu_in_tdata[63:0];
    clu_out_tdata <= r2e_valid ? r2e_flit : {448'b0, r2e_ack};
  end

  assign ft_i2r_out = ft_i2r_in;
  assign ft_r2e_out = ft_r2e_in;
  assign scan_out = scan_in;

endmodule
