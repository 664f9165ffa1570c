module d2d_engine_ack_gen (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,
  input  logic [3:0]      chiplet_id,
  input  logic [1:0]      eng_index,
  input  logic [4:0]      count_limit,
  input  logic [7:0]      delay_limit,
  input  logic            tick_now,

  input  logic [7:0][9:0] expected,
  input  logic [7:0][9:0] next,
  input  logic            deliver_valid,
  input  logic [2:0]      deliver_peer,
  input  logic            nak_valid,
  input  logic            nak_not_ready,
  input  logic [2:0]      nak_peer,
  input  logic            copy_ack_valid,
  input  logic [2:0]      copy_ack_peer,
  input  logic            sync_ack_valid,
  input  logic [7:0]      sync_ack_peer_decoded,
  input  logic [9:0]      sync_ack_tag,
  input  logic            sync_new_valid,
  input  logic [7:0]      sync_send,
  input  logic [7:0]      sync_reset_flag,
  input  logic [7:0][9:0] sync_tag,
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
  logic [7:0]       sync_ack_pending;
  logic [7:0][9:0]  sync_ack_pending_tag;
  logic [7:0]       sync_pending;
  logic [3:0]       credits;

  logic [7:0]  request;
  logic [7:0]  grant;
  logic        any_request;
  logic        send;
  logic [7:0]       kind_sync_ack;
  logic [7:0]       kind_sync;
  logic [7:0]       kind_nak;
  logic [7:0]       kind_ack;
  logic [7:0][63:0] peer_flit;
  logic [63:0]      flit;
  logic        output_clk;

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
    .grant_index (),
    .any_request (any_request)
  );

  // the flit of every peer, crc included, is formed beside the arbiter, which then only selects one
  for (genvar p = 0; p < 8; p++) begin : g_flit
    logic [2:0] flit_type;
    logic       flit_reset_flag;
    logic [9:0] flit_seq;
    logic [9:0] flit_tag;
    logic [47:0] fields;

    assign kind_sync_ack[p] = sync_ack_pending[p];
    assign kind_sync[p] = !sync_ack_pending[p] && sync_pending[p] && wait_sync[p];
    assign kind_nak[p] = !sync_ack_pending[p] && !(sync_pending[p] && wait_sync[p]) && nak_pending[p];
    assign kind_ack[p] = !sync_ack_pending[p] && !(sync_pending[p] && wait_sync[p]) && !nak_pending[p];

    // a nak and a sync-ack carry expected[p] and an ack expected[p] - 1, as they are when sent
    always_comb begin
      flit_reset_flag = 1'b0;
      flit_tag = '0;
      if (kind_sync_ack[p]) begin
        flit_type = ACK_TYPE_SYNC_ACK;
        flit_seq = expected[p];
        flit_tag = sync_ack_pending_tag[p];
      end else if (kind_sync[p]) begin
        flit_type = ACK_TYPE_SYNC;
        flit_seq = next[p];
        flit_tag = sync_tag[p];
        flit_reset_flag = sync_reset_flag[p];
      end else if (kind_nak[p]) begin
        flit_type = nak_pending_not_ready[p] ? ACK_TYPE_NOT_READY : ACK_TYPE_NAK;
        flit_seq = expected[p];
      end else begin
        flit_type = ACK_TYPE_ACK;
        flit_seq = expected[p] - 10'd1;
      end
    end

    assign fields = {12'd0, flit_tag, flit_seq, flit_reset_flag, flit_type, 2'd3, eng_index, chiplet_id,
                     peer_id(chiplet_id, 3'(p))};
    assign peer_flit[p] = {crc16_of(fields), fields};
  end

  always_comb begin
    flit = '0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        flit = flit | peer_flit[p];
      end
    end
  end

  // output register
  d2d_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    e2r_ack <= flit;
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
  // a new sync from the peer clears its pending ack and nak, and a request in the same cycle
  for (genvar p = 0; p < 8; p++) begin : g_peer
    logic       chosen;
    logic       sync_clear;
    logic       deliver_here;
    logic       ack_sent;
    logic [4:0] unacked_step;
    logic [4:0] unacked_next;
    logic       count_reached;
    logic       delay_reached;

    assign chosen = grant[p];
    assign sync_clear = sync_new_valid && sync_ack_peer_decoded[p];
    assign deliver_here = deliver_valid && (deliver_peer == 3'(p));
    assign ack_sent = chosen && send && kind_ack[p];
    // the count after one more delivery, which stops at 31
    assign unacked_step = unacked[p] + 5'(unacked[p] != 5'h1F);
    // a delivery in the cycle that sends an ack counts from the count after that ack, which is zero
    // the delivery and the send come late, so both counts are formed and compared first and they only select
    assign unacked_next = deliver_here ? (ack_sent ? 5'd1 : unacked_step) : (ack_sent ? 5'd0 : unacked[p]);
    assign count_reached = deliver_here && (ack_sent ? (count_limit == 5'd1) : (unacked_step >= count_limit));
    assign delay_reached = (unacked[p] != 5'd0) && (delay_timer[p] >= delay_limit) && !ack_sent;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        ack_pending[p] <= 1'b0;
        unacked[p] <= '0;
        delay_timer[p] <= '0;
        nak_pending[p] <= 1'b0;
        nak_pending_not_ready[p] <= 1'b0;
        sync_ack_pending[p] <= 1'b0;
        sync_ack_pending_tag[p] <= '0;
        sync_pending[p] <= 1'b1;
      end else begin
        unacked[p] <= sync_clear ? 5'd0 : unacked_next;

        if (sync_clear) begin
          ack_pending[p] <= 1'b0;
        end else if (count_reached || delay_reached || (copy_ack_valid && (copy_ack_peer == 3'(p)))) begin
          ack_pending[p] <= 1'b1;
        end else if (ack_sent) begin
          ack_pending[p] <= 1'b0;
        end

        if (ack_sent || (unacked[p] == 5'd0)) begin
          delay_timer[p] <= '0;
        end else if (tick_now && (delay_timer[p] != 8'hFF)) begin
          delay_timer[p] <= delay_timer[p] + 8'd1;
        end

        if (sync_clear) begin
          nak_pending[p] <= 1'b0;
        end else if (nak_valid && (nak_peer == 3'(p))) begin
          nak_pending[p] <= 1'b1;
          nak_pending_not_ready[p] <= nak_not_ready;
        end else if (chosen && send && kind_nak[p]) begin
          nak_pending[p] <= 1'b0;
        end

        if (sync_ack_valid && sync_ack_peer_decoded[p]) begin
          sync_ack_pending[p] <= 1'b1;
          sync_ack_pending_tag[p] <= sync_ack_tag;
        end else if (chosen && send && kind_sync_ack[p]) begin
          sync_ack_pending[p] <= 1'b0;
        end

        if (sync_send[p]) begin
          sync_pending[p] <= 1'b1;
        end else if ((chosen && send && kind_sync[p]) || !wait_sync[p]) begin
          sync_pending[p] <= 1'b0;
        end
      end
    end
  end
endmodule
