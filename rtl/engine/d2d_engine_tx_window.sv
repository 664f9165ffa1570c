module d2d_engine_tx_window (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic [11:0]     retx_limit,
  input  logic [11:0]     back_off_limit,
  input  logic [9:0]      sync_epoch,
  input  logic            tick_now,

  input  logic            pick_valid,
  input  logic [2:0]      pick_dest,
  input  logic [7:0]      pick_dest_decoded,
  output logic [9:0]      pick_seq,

  input  logic            event_valid,
  input  logic [2:0]      event_type,
  input  logic [2:0]      event_peer,
  input  logic [7:0]      event_peer_decoded,
  input  logic [9:0]      event_seq,
  input  logic [9:0]      event_tag,

  input  logic            restart_valid,
  input  logic [2:0]      restart_peer,
  input  logic [7:0]      restart_peer_decoded,

  input  logic [7:0]      replay_running,

  output logic [7:0][9:0] base,
  output logic [7:0][9:0] next,
  output logic [7:0]      dest_eligible,
  output logic [7:0]      holds_flits,
  output logic [7:0]      replay_hold,
  output logic [7:0]      replay_request,
  output logic [7:0]      window_advanced,
  output logic [7:0]      wait_sync,
  output logic [7:0]      sync_reset_flag,
  output logic [7:0]      sync_send,
  output logic [7:0][9:0] sync_tag,

  output logic            bad_ack,
  output logic [7:0]      timeout,
  output logic [7:0]      timer_due,
  output logic [5:0]      lost_flits
);
  import d2d_engine_pkg::*;

  logic [7:0][5:0]  outstanding;
  logic [7:0]       back_off;
  logic [7:0]       session;
  logic [7:0][11:0] timer;
  logic [7:0]       timer_restart;
  logic [7:0]       timer_reached;

  logic [7:0] ack_in_window;
  logic [7:0] nak_in_window;
  logic [7:0] nak_at_next;
  logic       is_ack;
  logic       is_nak;
  logic       is_sync_ack;
  logic       ack_taken;
  logic       nak_taken;
  logic       sync_ack_taken;
  logic [7:0] sync_ack_match;
  logic [7:0] restart_here;
  logic       restart_taken;

  assign pick_seq = next[pick_dest];

  // ack range check, done for every destination and then selected by the peer
  assign is_ack = event_valid && (event_type == ACK_TYPE_ACK);
  assign is_nak = event_valid && ((event_type == ACK_TYPE_NAK) || (event_type == ACK_TYPE_NOT_READY));
  assign is_sync_ack = event_valid && (event_type == ACK_TYPE_SYNC_ACK);
  assign ack_taken = is_ack && ack_in_window[event_peer];
  assign nak_taken = is_nak && nak_in_window[event_peer];
  assign sync_ack_taken = sync_ack_match != 8'd0;
  assign restart_taken = restart_here != 8'd0;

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
    logic        pick_here;
    logic        event_here;
    logic        ack_here;
    logic        nak_here;
    logic        sync_ack_here;
    logic [9:0]  ack_distance;
    logic [9:0]  nak_distance;
    logic [5:0]  acked_left;
    logic [5:0]  naked_left;
    logic [5:0]  kept_step;
    logic [9:0]  next_step;
    logic        active;
    logic [11:0] limit;
    logic        expire;
    logic        advance;
    logic        expire_free;
    logic        expire_kept;
    logic        timer_clear;
    logic [12:0] timer_step;

    assign ack_distance = event_seq + 10'd1 - base[d];
    assign nak_distance = event_seq - base[d];
    assign ack_in_window[d] = ack_distance <= {4'd0, outstanding[d]};
    assign nak_in_window[d] = nak_distance <= {4'd0, outstanding[d]};
    assign nak_at_next[d] = nak_distance == {4'd0, outstanding[d]};

    assign pick_here = pick_dest_decoded[d];
    assign event_here = event_peer_decoded[d];
    assign ack_here = event_here && is_ack && ack_in_window[d];
    // while the destination waits for a sync-ack, base = next and a nak in range changes nothing:
    // it sets no back-off and neither restarts nor stops the timer that repeats the sync
    // the wait flag is a register and joins the peer decode ahead of the range check
    assign nak_here = event_here && !wait_sync[d] && is_nak && nak_in_window[d];
    // every sync to d carries SYNC_EPOCH with bit 9 inverted while the session bit of d is set,
    // and a sync-ack from d is taken only with that tag; the tag is formed from registers and
    // compared for every destination before the peer selects one
    assign sync_tag[d] = {sync_epoch[9] ^ session[d], sync_epoch[8:0]};
    assign sync_ack_match[d] = event_here && is_sync_ack && wait_sync[d] && (event_tag == sync_tag[d]);
    assign sync_ack_here = sync_ack_match[d];
    assign restart_here[d] = restart_valid && restart_peer_decoded[d] && !wait_sync[d];
    assign active = wait_sync[d] || back_off[d] || (outstanding[d] != 6'd0);
    assign limit = back_off[d] ? back_off_limit : retx_limit;
    // the compare is registered; every event that clears the timer also holds it off
    assign expire = timer_reached[d];
    assign advance = (ack_here && (ack_distance != 10'd0)) || nak_here || sync_ack_here;
    // a replay of this destination that starts in the cycle of the expiry already reads from base,
    // so the expiry is dropped; the replay's registers and grant come ahead of the ack check
    assign expire_free = expire && !replay_running[d];
    // an ack or nak checked in the cycle of the expiry restarts the timer instead of a replay
    assign expire_kept = expire_free && !advance;

    assign holds_flits[d] = outstanding[d] != 6'd0;
    assign dest_eligible[d] = !outstanding[d][5] && !wait_sync[d] && !back_off[d];
    assign replay_hold[d] = wait_sync[d] || back_off[d];
    assign sync_send[d] = restart_here[d] || (expire && wait_sync[d]);
    assign timeout[d] = expire_kept && !wait_sync[d] && !back_off[d];
    assign timer_due[d] = timer_reached[d];
    assign replay_request[d] = (nak_here && (event_type == ACK_TYPE_NAK) && !nak_at_next[d])
                               || (expire_kept && !wait_sync[d] && (outstanding[d] != 6'd0));
    // a replay that still waits for the port is void once an ack advances the window
    assign window_advanced[d] = ack_here && (ack_distance != 10'd0);

    // the count after an ack is taken from next, which holds next - base = outstanding
    // every count is formed with and without the pick, and the ack check and pick only select
    assign acked_left = next[d][5:0] - event_seq[5:0] - 6'd1;
    assign naked_left = next[d][5:0] - event_seq[5:0];
    assign kept_step = outstanding[d] + 6'd1;

    assign next_step = next[d] + 10'd1;

    // window
    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        base[d] <= '0;
        next[d] <= '0;
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b1;
        sync_reset_flag[d] <= 1'b1;
        back_off[d] <= 1'b0;
        session[d] <= 1'b0;
      end else if (sync_ack_here) begin
        base[d] <= event_seq;
        next[d] <= event_seq;
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b0;
        back_off[d] <= 1'b0;
      end else if (restart_here[d]) begin
        base[d] <= pick_here ? next_step : next[d];
        next[d] <= pick_here ? next_step : next[d];
        outstanding[d] <= '0;
        wait_sync[d] <= 1'b1;
        sync_reset_flag[d] <= 1'b0;
        back_off[d] <= 1'b0;
        // a window drop starts the next session towards d
        session[d] <= !session[d];
      end else begin
        if (pick_here) begin
          next[d] <= next_step;
        end
        if (ack_here) begin
          outstanding[d] <= pick_here ? naked_left : acked_left;
        end else if (nak_here) begin
          outstanding[d] <= pick_here ? naked_left + 6'd1 : naked_left;
        end else begin
          outstanding[d] <= pick_here ? kept_step : outstanding[d];
        end
        if (ack_here) begin
          base[d] <= event_seq + 10'd1;
        end else if (nak_here) begin
          base[d] <= event_seq;
        end
        if (nak_here) begin
          back_off[d] <= event_type == ACK_TYPE_NOT_READY;
        end else if (expire_kept) begin
          back_off[d] <= 1'b0;
        end
      end
    end

    // retransmit, sync and back-off timer
    // the timer restarts one cycle after the event that clears it, which keeps the ack check
    // out of its clock gate; it stays at zero while a replay of this destination runs, so it
    // counts again from the end of that replay
    assign timer_clear = !active || expire || advance || restart_here[d] || replay_running[d];
    assign timer_step = {1'b0, timer[d]} + 13'(tick_now);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        timer[d] <= '0;
        timer_restart[d] <= 1'b1;
        timer_reached[d] <= 1'b0;
      end else begin
        timer_restart[d] <= timer_clear;
        timer_reached[d] <= !timer_clear && !timer_restart[d] && (timer_step >= {1'b0, limit});
        if (timer_restart[d]) begin
          timer[d] <= '0;
        end else if (tick_now) begin
          timer[d] <= timer[d] + 12'd1;
        end
      end
    end
  end
endmodule
