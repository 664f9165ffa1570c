module d2d_engine_tx_window (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic [11:0]     cfg_retx_time,
  input  logic [11:0]     cfg_back_off,
  input  logic [9:0]      sync_epoch,
  input  logic            tick_now,

  input  logic            pick_valid,
  input  logic [2:0]      pick_dest,
  output logic [9:0]      pick_seq,

  input  logic            event_valid,
  input  logic [2:0]      event_type,
  input  logic [2:0]      event_peer,
  input  logic [9:0]      event_seq,
  input  logic [9:0]      event_tag,

  input  logic            restart_valid,
  input  logic [2:0]      restart_peer,

  input  logic            replay_start_valid,
  input  logic [2:0]      replay_start_dest,

  output logic [7:0][9:0] base,
  output logic [7:0][9:0] next,
  output logic [7:0]      dest_eligible,
  output logic [7:0]      replay_hold,
  output logic [7:0]      replay_request,
  output logic [7:0]      wait_sync,
  output logic [7:0]      sync_reset_flag,
  output logic [7:0]      sync_send,

  output logic            bad_ack,
  output logic [7:0]      timeout,
  output logic [5:0]      lost_flits
);
  import d2d_engine_pkg::*;

  logic [7:0][5:0]  outstanding;
  logic [7:0]       back_off;
  logic [7:0][11:0] timer;
  logic [11:0]      retx_limit;

  logic [9:0] event_base;
  logic [5:0] event_outstanding;
  logic [9:0] ack_distance;
  logic [9:0] nak_distance;
  logic       is_ack;
  logic       is_nak;
  logic       is_sync_ack;
  logic       ack_taken;
  logic       nak_taken;
  logic       sync_ack_taken;
  logic       restart_taken;

  assign pick_seq = next[pick_dest];
  assign retx_limit = (cfg_retx_time == 12'd0) ? 12'd1 : cfg_retx_time;

  // ack range check
  assign event_base = base[event_peer];
  assign event_outstanding = outstanding[event_peer];
  assign ack_distance = event_seq + 10'd1 - event_base;
  assign nak_distance = event_seq - event_base;
  assign is_ack = event_valid && (event_type == ACK_TYPE_ACK);
  assign is_nak = event_valid && ((event_type == ACK_TYPE_NAK) || (event_type == ACK_TYPE_NOT_READY));
  assign is_sync_ack = event_valid && (event_type == ACK_TYPE_SYNC_ACK);
  assign ack_taken = is_ack && (ack_distance <= {4'd0, event_outstanding});
  assign nak_taken = is_nak && (nak_distance <= {4'd0, event_outstanding});
  assign sync_ack_taken = is_sync_ack && wait_sync[event_peer] && (event_tag == sync_epoch);
  assign restart_taken = restart_valid && !wait_sync[restart_peer];

  assign bad_ack = (is_ack && !ack_taken) || (is_nak && !nak_taken) || (is_sync_ack && !sync_ack_taken);

  // lost flits are counted one cycle late, which keeps the pick out of the counter's path
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lost_flits <= '0;
    end else begin
      lost_flits <= restart_taken ? (outstanding[restart_peer] + 6'(pick_valid && (pick_dest == restart_peer))) : 6'd0;
    end
  end

  // per destination state
  for (genvar d = 0; d < 8; d++) begin : g_dest
    logic       pick_here;
    logic       event_here;
    logic       restart_here;
    logic       active;
    logic [11:0] limit;
    logic       expire;
    logic       advance;

    assign pick_here = pick_valid && (pick_dest == 3'(d));
    assign event_here = event_peer == 3'(d);
    assign restart_here = restart_taken && (restart_peer == 3'(d));
    assign active = wait_sync[d] || back_off[d] || (outstanding[d] != 6'd0);
    assign limit = back_off[d] ? cfg_back_off : retx_limit;
    assign expire = active && (timer[d] >= limit);
    assign advance = event_here && ((ack_taken && (ack_distance != 10'd0)) || nak_taken || sync_ack_taken);

    assign dest_eligible[d] = !outstanding[d][5] && !wait_sync[d] && !back_off[d];
    assign replay_hold[d] = wait_sync[d] || back_off[d];
    assign sync_send[d] = restart_here || (expire && wait_sync[d]);
    assign timeout[d] = expire && !wait_sync[d] && !back_off[d];
    assign replay_request[d] = (event_here && nak_taken && (event_type == ACK_TYPE_NAK) && (nak_distance != {4'd0, event_outstanding}))
                               || (expire && !wait_sync[d] && (outstanding[d] != 6'd0));

    // window
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        base[d] <= '0;
        next[d] <= '0;
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b1;
        sync_reset_flag[d] <= 1'b1;
        back_off[d] <= 1'b0;
      end else if (event_here && sync_ack_taken) begin
        base[d] <= event_seq;
        next[d] <= event_seq;
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b0;
        back_off[d] <= 1'b0;
      end else if (restart_here) begin
        base[d] <= next[d] + 10'(pick_here);
        next[d] <= next[d] + 10'(pick_here);
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b1;
        sync_reset_flag[d] <= 1'b0;
        back_off[d] <= 1'b0;
      end else begin
        next[d] <= next[d] + 10'(pick_here);
        if (event_here && ack_taken) begin
          base[d] <= event_seq + 10'd1;
          outstanding[d] <= outstanding[d] - ack_distance[5:0] + 6'(pick_here);
        end else if (event_here && nak_taken) begin
          base[d] <= event_seq;
          outstanding[d] <= outstanding[d] - nak_distance[5:0] + 6'(pick_here);
          back_off[d] <= event_type == ACK_TYPE_NOT_READY;
        end else begin
          outstanding[d] <= outstanding[d] + 6'(pick_here);
          if (expire) begin
            back_off[d] <= 1'b0;
          end
        end
      end
    end

    // retransmit, sync and back-off timer
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        timer[d] <= '0;
      end else if (!active || expire || advance || restart_here
                   || (replay_start_valid && (replay_start_dest == 3'(d)))) begin
        timer[d] <= '0;
      end else if (tick_now) begin
        timer[d] <= timer[d] + 12'd1;
      end
    end
  end
endmodule
