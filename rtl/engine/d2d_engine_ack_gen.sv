module d2d_engine_ack_gen (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,
  input  logic [3:0]      chiplet_id,
  input  logic [1:0]      eng_index,
  input  logic [9:0]      sync_epoch,
  input  logic [4:0]      cfg_ack_count,
  input  logic [7:0]      cfg_ack_delay,
  input  logic            tick_now,

  input  logic [7:0][9:0] expected,
  input  logic            deliver_valid,
  input  logic [2:0]      deliver_peer,
  input  logic            nak_valid,
  input  logic            nak_not_ready,
  input  logic [2:0]      nak_peer,
  input  logic [9:0]      nak_number,
  input  logic            copy_ack_valid,
  input  logic [2:0]      copy_ack_peer,
  input  logic            sync_ack_valid,
  input  logic [2:0]      sync_ack_peer,
  input  logic [9:0]      sync_ack_tag,
  input  logic [7:0]      sync_send,
  input  logic [7:0]      sync_reset_flag,
  input  logic [7:0]      wait_sync,

  input  logic            e2r_ack_credit,
  output logic [63:0]     e2r_ack,
  output logic            e2r_ack_valid
);
  import d2d_engine_pkg::*;

  logic [7:0]       ack_pending;
  logic [7:0][4:0]  unacked;
  logic [7:0][7:0]  delay_timer;
  logic [7:0]       nak_pending;
  logic [7:0]       nak_pending_not_ready;
  logic [7:0][9:0]  nak_pending_number;
  logic [7:0]       sync_ack_pending;
  logic [7:0][9:0]  sync_ack_pending_tag;
  logic [7:0]       sync_pending;
  logic [3:0]       credits;

  logic [4:0]  count_limit;
  logic [7:0]  delay_limit;
  logic [7:0]  request;
  logic [7:0]  grant;
  logic [2:0]  peer;
  logic        any_request;
  logic        send;
  logic        send_sync_ack;
  logic        send_sync;
  logic        send_nak;
  logic        send_ack;
  logic [2:0]  flit_type;
  logic        flit_reset_flag;
  logic [9:0]  flit_seq;
  logic [9:0]  flit_tag;
  logic [47:0] flit_fields;
  logic        output_clk;

  assign count_limit = (cfg_ack_count == 5'd0) ? 5'd1 : cfg_ack_count;
  assign delay_limit = (cfg_ack_delay == 8'd0) ? 8'd1 : cfg_ack_delay;

  // schedule one ack-class flit per cycle
  assign request = ack_pending | nak_pending | sync_ack_pending | (sync_pending & wait_sync);
  assign send = any_request && (credits != 4'd0);

  d2d_engine_round_robin #(
    .WIDTH (8)
  ) u_arbiter (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .request     (request),
    .accept      (send),
    .grant       (grant),
    .grant_index (peer),
    .any_request (any_request)
  );

  // the most urgent kind of the chosen peer
  assign send_sync_ack = send && sync_ack_pending[peer];
  assign send_sync = send && !sync_ack_pending[peer] && sync_pending[peer] && wait_sync[peer];
  assign send_nak = send && !sync_ack_pending[peer] && !(sync_pending[peer] && wait_sync[peer]) && nak_pending[peer];
  assign send_ack = send && !sync_ack_pending[peer] && !(sync_pending[peer] && wait_sync[peer]) && !nak_pending[peer];

  always_comb begin
    flit_reset_flag = 1'b0;
    flit_tag = '0;
    if (sync_ack_pending[peer]) begin
      flit_type = ACK_TYPE_SYNC_ACK;
      flit_seq = expected[peer];
      flit_tag = sync_ack_pending_tag[peer];
    end else if (sync_pending[peer] && wait_sync[peer]) begin
      flit_type = ACK_TYPE_SYNC;
      flit_seq = '0;
      flit_tag = sync_epoch;
      flit_reset_flag = sync_reset_flag[peer];
    end else if (nak_pending[peer]) begin
      flit_type = nak_pending_not_ready[peer] ? ACK_TYPE_NOT_READY : ACK_TYPE_NAK;
      flit_seq = nak_pending_number[peer];
    end else begin
      flit_type = ACK_TYPE_ACK;
      flit_seq = expected[peer] - 10'd1;
    end
  end

  assign flit_fields = {12'd0, flit_tag, flit_seq, flit_reset_flag, flit_type, 2'd3, eng_index, chiplet_id, peer_id(chiplet_id, peer)};

  // output register
  d2d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    e2r_ack <= {crc16_of(flit_fields), flit_fields};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      e2r_ack_valid <= 1'b0;
      credits <= '0;
    end else begin
      e2r_ack_valid <= send;
      credits <= credits + 4'(e2r_ack_credit) - 4'(send);
    end
  end

  // pending state per peer; a new request in the cycle of a send stays pending
  for (genvar p = 0; p < 8; p++) begin : g_peer
    logic       chosen;
    logic       deliver_here;
    logic [4:0] unacked_next;
    logic       count_reached;
    logic       delay_reached;

    assign chosen = grant[p];
    assign deliver_here = deliver_valid && (deliver_peer == 3'(p));
    assign unacked_next = ((chosen && send_ack) ? 5'd0 : unacked[p]) + 5'(deliver_here && (unacked[p] != 5'h1F));
    assign count_reached = deliver_here && (unacked_next >= count_limit);
    assign delay_reached = (unacked[p] != 5'd0) && (delay_timer[p] >= delay_limit) && !(chosen && send_ack);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        ack_pending[p] <= 1'b0;
        unacked[p] <= '0;
        delay_timer[p] <= '0;
        nak_pending[p] <= 1'b0;
        nak_pending_not_ready[p] <= 1'b0;
        nak_pending_number[p] <= '0;
        sync_ack_pending[p] <= 1'b0;
        sync_ack_pending_tag[p] <= '0;
        sync_pending[p] <= 1'b1;
      end else begin
        unacked[p] <= unacked_next;

        if (count_reached || delay_reached || (copy_ack_valid && (copy_ack_peer == 3'(p)))) begin
          ack_pending[p] <= 1'b1;
        end else if (chosen && send_ack) begin
          ack_pending[p] <= 1'b0;
        end

        if ((chosen && send_ack) || (unacked[p] == 5'd0)) begin
          delay_timer[p] <= '0;
        end else if (tick_now && (delay_timer[p] != 8'hFF)) begin
          delay_timer[p] <= delay_timer[p] + 8'd1;
        end

        if (nak_valid && (nak_peer == 3'(p))) begin
          nak_pending[p] <= 1'b1;
          nak_pending_not_ready[p] <= nak_not_ready;
          nak_pending_number[p] <= nak_number;
        end else if (chosen && send_nak) begin
          nak_pending[p] <= 1'b0;
        end

        if (sync_ack_valid && (sync_ack_peer == 3'(p))) begin
          sync_ack_pending[p] <= 1'b1;
          sync_ack_pending_tag[p] <= sync_ack_tag;
        end else if (chosen && send_sync_ack) begin
          sync_ack_pending[p] <= 1'b0;
        end

        if (sync_send[p]) begin
          sync_pending[p] <= 1'b1;
        end else if ((chosen && send_sync) || !wait_sync[p]) begin
          sync_pending[p] <= 1'b0;
        end
      end
    end
  end
endmodule
