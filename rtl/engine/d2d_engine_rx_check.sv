module d2d_engine_rx_check (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         checked_valid,
  input  logic         checked_good,
  input  logic [3:0]   checked_source,
  input  logic [511:0] checked_flit,
  input  logic         fifo_full,
  output logic         fifo_write,

  input  logic         sync_valid,
  input  logic [2:0]   sync_peer,
  input  logic [7:0]   sync_peer_decoded,
  input  logic [9:0]   sync_seq,
  input  logic [9:0]   sync_tag,
  input  logic         sync_reset_flag,

  output logic [7:0][9:0] expected,

  output logic         deliver_valid,
  output logic [2:0]   deliver_peer,
  output logic         nak_valid,
  output logic         nak_not_ready,
  output logic [2:0]   nak_peer,
  output logic         copy_ack_valid,
  output logic [2:0]   copy_ack_peer,
  output logic         sync_ack_valid,
  output logic [7:0]   sync_ack_peer_decoded,
  output logic [9:0]   sync_ack_tag,
  output logic         sync_restart_valid,
  output logic [2:0]   sync_restart_peer,
  output logic [7:0]   sync_restart_peer_decoded,
  output logic         sync_new_valid,

  output logic         crc_error,
  output logic         seq_drop,
  output logic         fifo_drop
);
  import d2d_engine_pkg::*;

  logic [7:0]      gap_nak_sent;
  logic [7:0]      not_ready_sent;
  logic [7:0]      copy_run;
  logic [7:0][9:0] last_copy;
  logic [7:0]      tag_valid;
  logic [7:0][9:0] tag;

  logic [2:0]      peer;
  logic [9:0]      seq;
  logic [7:0][9:0] source_delta;
  logic [7:0]      source_in_order;
  logic [7:0]      source_gap;
  logic [7:0]      source_copy;
  logic       good;
  logic       in_order;
  logic       gap;
  logic       copy;
  logic       copy_continues;
  logic [7:0] source_sync_new;
  logic       sync_new;

  // classify
  // every source's class is formed before the peer selects one
  assign peer = checked_source[2:0];
  assign seq = checked_flit[21:12];

  for (genvar s = 0; s < 8; s++) begin : g_delta
    assign source_delta[s] = seq - expected[s];
    assign source_in_order[s] = seq == expected[s];
    assign source_gap[s] = (source_delta[s][9:5] == 5'd0) && !source_in_order[s];
    assign source_copy[s] = source_delta[s][9:5] == 5'h1F;
  end

  // until a sync from the source is taken, its data flits are dropped
  assign good = checked_valid && checked_good && checked_source[3] && tag_valid[peer];
  assign in_order = good && source_in_order[peer];
  assign gap = good && source_gap[peer];
  assign copy = good && source_copy[peer];
  assign copy_continues = copy_run[peer] && (seq == last_copy[peer] + 10'd1);

  // actions
  assign fifo_write = in_order && !fifo_full;
  assign fifo_drop = in_order && fifo_full;
  assign crc_error = checked_valid && !checked_good;
  assign seq_drop = checked_valid && checked_good && !in_order;

  assign deliver_valid = fifo_write;
  assign deliver_peer = peer;
  assign nak_valid = (gap && !gap_nak_sent[peer]) || (fifo_drop && !not_ready_sent[peer]);
  assign nak_not_ready = fifo_drop;
  assign nak_peer = peer;
  assign copy_ack_valid = copy && !copy_continues;
  assign copy_ack_peer = peer;

  // sync from a peer
  // every source's tag is compared before the peer selects one
  for (genvar s = 0; s < 8; s++) begin : g_sync
    assign source_sync_new[s] = sync_peer_decoded[s] && (!tag_valid[s] || (tag[s] != sync_tag));
  end

  assign sync_new = source_sync_new != 8'd0;
  assign sync_ack_valid = sync_valid;
  assign sync_ack_peer_decoded = sync_peer_decoded;
  assign sync_ack_tag = sync_tag;
  assign sync_restart_valid = sync_valid && sync_new && sync_reset_flag;
  assign sync_restart_peer = sync_peer;
  assign sync_restart_peer_decoded = sync_peer_decoded;
  assign sync_new_valid = sync_valid && sync_new;

  // per source state
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      expected <= '0;
      gap_nak_sent <= '0;
      not_ready_sent <= '0;
      copy_run <= '0;
      last_copy <= '0;
      tag_valid <= '0;
      tag <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        // the first sync after the own reset without the reset flag starts from the sender's number
        if (sync_new_valid && sync_peer_decoded[s]) begin
          if (!tag_valid[s] && !sync_reset_flag) begin
            expected[s] <= sync_seq ^ 10'h200;
          end else begin
            expected[s] <= (expected[s] + 10'(fifo_write && (peer == 3'(s)))) ^ 10'h200;
          end
          gap_nak_sent[s] <= 1'b0;
          not_ready_sent[s] <= 1'b0;
          copy_run[s] <= 1'b0;
          tag_valid[s] <= 1'b1;
          tag[s] <= sync_tag;
        end else if (peer == 3'(s)) begin
          if (fifo_write) begin
            expected[s] <= expected[s] + 10'd1;
            gap_nak_sent[s] <= 1'b0;
            not_ready_sent[s] <= 1'b0;
            copy_run[s] <= 1'b0;
          end
          if (gap) begin
            gap_nak_sent[s] <= 1'b1;
          end
          // the nak not-ready also answers the gap that the dropped flit opens, so the back-off is not cut short
          if (fifo_drop) begin
            not_ready_sent[s] <= 1'b1;
            gap_nak_sent[s] <= 1'b1;
          end
          if (copy) begin
            copy_run[s] <= 1'b1;
            last_copy[s] <= seq;
          end
        end
      end
    end
  end
endmodule
