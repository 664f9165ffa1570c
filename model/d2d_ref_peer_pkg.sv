package d2d_ref_peer_pkg;

  import d2d_ref_pkg::*;
  import d2d_ref_stream_pkg::*;

  // the remote end of one engine pair: engine `engine` on chiplet `chip`, which talks to the
  // same-numbered engine of the block; it follows the transport protocol with its times in cycles
  class d2d_ref_peer;
    bit [3:0] block_id = 0;
    bit [3:0] chip = 0;
    bit [1:0] engine = 0;
    d2d_ref_stream to_block;
    d2d_ref_stream from_block;

    // settings
    int ack_count = 4;
    int ack_delay = 24;
    int retx_time = 2000;
    int back_off = 64;
    bit hold_acks = 0;
    int not_ready_count = 0;
    int flits_to_send = 0;
    bit [9:0] epoch = 0;

    // sender
    bit [9:0] base = 0;
    bit [9:0] next = 0;
    flit_t window[WINDOW];
    bit replaying = 0;
    bit [9:0] replay_seq = 0;
    int timer = 0;
    int backoff_left = 0;
    bit [9:0] backoff_seq = 0;
    bit sync_wait = 0;
    bit sync_flag = 0;
    int sync_timer = 0;
    // cleared by this peer's core reset and inverted by every drop of its window
    bit session = 0;
    int payload_count = 0;

    // receiver
    bit [9:0] expected = 0;
    int since_ack = 0;
    int ack_age = 0;
    bit ack_owed = 0;
    bit nak_sent = 0;
    bit not_ready_sent = 0;
    bit copy_run = 0;
    bit [9:0] last_copy = 0;
    bit sync_known = 0;
    bit [9:0] sync_tag = 0;
    bit left_reset = 0;
    int seq_drops = 0;
    int repeated_syncs = 0;
    int arrived_at_repeat = 0;

    ack_t acks[$];
    int ack_due[$];
    // set for a NAK of this peer's receiver, which carries expected as it is when it leaves
    bit ack_number_at_leave[$];
    int response_delay = 0;
    int now = 0;

    // counts for the bench
    int lost_flits = 0;
    int replays = 0;

    function new(bit [3:0] block_id, bit [3:0] chip, bit [1:0] engine);
      this.block_id = block_id;
      this.chip = chip;
      this.engine = engine;
      to_block = new($sformatf("chiplet %0d to engine %0d", chip, engine), '1);
      from_block = new($sformatf("engine %0d to chiplet %0d", engine, chip), '1);
    endfunction

    function int outstanding();
      return seq_distance(next, base);
    endfunction

    // every SYNC carries the epoch with bit 9 inverted while the session bit is set, and a
    // SYNC-ACK is taken only with that tag
    function bit [9:0] own_tag();
      return epoch ^ {session, 9'd0};
    endfunction

    function bit idle();
      return !replaying && outstanding() == 0 && acks.size() == 0 && !sync_wait &&
             flits_to_send == 0 && !ack_owed && backoff_left == 0;
    endfunction

    function void start_replay(bit [9:0] from);
      replaying = from != next;
      replay_seq = from;
      timer = 0;
      if (replaying)
        replays++;
    endfunction

    function void queue_ack(ack_t ack, bit number_at_leave = 0);
      acks.push_back(ack);
      ack_due.push_back(now + response_delay);
      ack_number_at_leave.push_back(number_at_leave);
    endfunction

    function void send_ack_now(bit [2:0] ack_type, bit [9:0] seq);
      queue_ack(make_ack(block_id, chip, engine, ack_type, seq));
    endfunction

    // a NAK or NAK not-ready owed by the receiver
    function void owe_nak(bit [2:0] ack_type);
      queue_ack(make_ack(block_id, chip, engine, ack_type, expected), 1);
    endfunction

    function void send_cumulative_ack();
      send_ack_now(TYPE_ACK, seq_add(expected, -1));
      since_ack = 0;
      ack_owed = 0;
    endfunction

    // once per cycle
    function void step();
      now++;
      if (sync_wait) begin
        sync_timer++;
        if (sync_timer >= retx_time) begin
          queue_ack(make_ack(block_id, chip, engine, TYPE_SYNC, next, sync_flag, own_tag()));
          sync_timer = 0;
        end
      end else if (outstanding() > 0 && backoff_left == 0 && !replaying) begin
        // the retransmit timer is held while a replay runs
        timer++;
        if (timer >= retx_time) begin
          start_replay(base);
        end
      end
      if (backoff_left > 0) begin
        backoff_left--;
        if (backoff_left == 0)
          start_replay(backoff_seq);
      end
      if (ack_owed && !hold_acks) begin
        ack_age++;
        if (since_ack >= ack_count || ack_age >= ack_delay)
          send_cumulative_ack();
      end
    endfunction

    function flit_t new_flit();
      bit [447:0] payload;
      for (int i = 0; i < 14; i++)
        payload[32 * i +: 32] = $urandom();
      payload[447:416] = {8'hA5, chip, 2'(engine), 18'(payload_count)};
      payload_count++;
      return make_flit(block_id, chip, engine, 2'($urandom_range(0, 2)), next,
                       10'($urandom()), payload);
    endfunction

    // the link asks for one data flit
    function bit take_data(output flit_t flit);
      if (sync_wait)
        return 0;
      if (replaying) begin
        flit = window[replay_seq[4:0]];
        replay_seq = seq_add(replay_seq, 1);
        replaying = replay_seq != next;
        // the retransmit timer counts again from the end of the replay
        if (!replaying)
          timer = 0;
        return 1;
      end
      if (backoff_left > 0 || flits_to_send == 0 || outstanding() >= WINDOW)
        return 0;
      flit = new_flit();
      window[next[4:0]] = flit;
      if (outstanding() == 0)
        timer = 0;
      next = seq_add(next, 1);
      flits_to_send--;
      to_block.push(flit);
      return 1;
    endfunction

    function bit take_ack(output ack_t ack);
      if (acks.size() == 0 || ack_due[0] > now)
        return 0;
      ack = acks.pop_front();
      void'(ack_due.pop_front());
      if (ack_number_at_leave.pop_front())
        ack = make_ack(block_id, chip, engine, ack_fields(ack).ack_type, expected);
      return 1;
    endfunction

    // a data flit from the block reached this peer; returns what is wrong, if anything
    function string receive_data(flit_t flit);
      header_t header = flit_header(flit);
      int delta;
      if (!flit_crc_good(flit))
        return "";
      // after its own reset the peer takes no data before a SYNC from the block
      if (left_reset && !sync_known) begin
        seq_drops++;
        return "";
      end
      delta = seq_distance(header.seq, expected);
      if (delta == 0) begin
        string error;
        if (not_ready_count > 0) begin
          not_ready_count--;
          if (!not_ready_sent)
            owe_nak(TYPE_NAK_NOT_READY);
          not_ready_sent = 1;
          nak_sent = 1;
          return "";
        end
        error = from_block.arrive(flit);
        expected = seq_add(expected, 1);
        nak_sent = 0;
        not_ready_sent = 0;
        copy_run = 0;
        since_ack++;
        if (!ack_owed)
          ack_age = 0;
        ack_owed = 1;
        if (since_ack >= ack_count && !hold_acks)
          send_cumulative_ack();
        return error;
      end
      if (delta < WINDOW) begin
        if (!nak_sent)
          owe_nak(TYPE_NAK);
        nak_sent = 1;
      end else if (delta >= SEQ_MODULO - WINDOW) begin
        if (!(copy_run && header.seq == seq_add(last_copy, 1)) && !hold_acks)
          send_cumulative_ack();
        copy_run = 1;
        last_copy = header.seq;
      end
      return "";
    endfunction

    function void restart_numbering(bit reset_flag);
      base = next;
      replaying = 0;
      backoff_left = 0;
      sync_wait = 1;
      sync_flag = reset_flag;
      sync_timer = 0;
      queue_ack(make_ack(block_id, chip, engine, TYPE_SYNC, next, reset_flag, own_tag()));
    endfunction

    // an ack-class flit from the block reached this peer
    function void receive_ack(ack_t ack);
      ack_fields_t f = ack_fields(ack);
      if (!ack_crc_good(ack))
        return;
      case (f.ack_type)
        TYPE_ACK: begin
          if (!sync_wait && seq_between(f.seq, seq_add(base, -1), seq_add(next, -1))) begin
            base = seq_add(f.seq, 1);
            timer = 0;
            if (replaying && !seq_between(replay_seq, base, next))
              replay_seq = base;
            replaying = replaying && replay_seq != next;
          end
        end
        TYPE_NAK, TYPE_NAK_NOT_READY: begin
          if (!sync_wait && seq_between(f.seq, base, next)) begin
            base = f.seq;
            timer = 0;
            if (f.ack_type == TYPE_NAK)
              start_replay(f.seq);
            else begin
              replaying = 0;
              backoff_seq = f.seq;
              backoff_left = back_off;
            end
          end
        end
        TYPE_SYNC: begin
          bit is_new = !sync_known || f.tag != sync_tag;
          if (is_new) begin
            if (left_reset && !sync_known && !f.reset_flag)
              expected = seq_add(f.seq, 512);
            else
              expected = seq_add(expected, 512);
            sync_known = 1;
            sync_tag = f.tag;
            copy_run = 0;
            nak_sent = 0;
            not_ready_sent = 0;
            since_ack = 0;
            ack_owed = 0;
          end
          if (!is_new) begin
            repeated_syncs++;
            arrived_at_repeat = from_block.arrived;
          end
          queue_ack(make_ack(block_id, chip, engine, TYPE_SYNC_ACK, expected, 0, f.tag));
          if (is_new && f.reset_flag && !sync_wait) begin
            lost_flits += outstanding();
            to_block.new_session();
            session = !session;
            restart_numbering(0);
          end
        end
        TYPE_SYNC_ACK: begin
          if (sync_wait && f.tag == own_tag()) begin
            base = f.seq;
            next = f.seq;
            sync_wait = 0;
            timer = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // this peer leaves a core reset of its own
    function void reset(bit [9:0] new_epoch);
      epoch = new_epoch;
      session = 0;
      base = 0;
      next = 0;
      expected = 0;
      sync_known = 0;
      left_reset = 1;
      since_ack = 0;
      ack_owed = 0;
      nak_sent = 0;
      not_ready_sent = 0;
      copy_run = 0;
      acks.delete();
      ack_due.delete();
      ack_number_at_leave.delete();
      to_block.new_session();
      restart_numbering(1);
    endfunction

  endclass

endpackage
