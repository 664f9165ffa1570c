package d2d_ref_mirror_pkg;

  import d2d_ref_pkg::*;
  import d2d_ref_stream_pkg::*;

  // what the block's engine must do towards one peer, rebuilt from what crosses the pins:
  // its window (base, next, flits as first sent), its receive state (expected, copy runs,
  // gaps, SYNC), the ack-class flits it owes and the counters it must show
  class d2d_ref_mirror;
    bit [3:0] block_id = 0;
    bit [3:0] peer_id = 0;
    bit [1:0] engine = 0;
    d2d_ref_stream egress;
    d2d_ref_stream delivery;

    // register values
    int ack_count = 4;
    int tick_cycles = 2;
    int retx_ticks = 128;
    int back_off_ticks = 64;
    bit [9:0] epoch = 0;

    // exact: no output fifo drop can happen, so every nak and copy ack is predicted
    bit exact = 1;
    bit check_late_replay = 1;

    // sender side
    bit [9:0] base = 0;
    bit [9:0] next = 0;
    flit_t sent[WINDOW];
    bit [9:0] recent_bases[$];
    int recent_progress[$];
    int recent_times[$];
    bit waiting_sync_ack = 0;
    // cleared by the block's core reset and inverted by every drop of the engine's window
    bit session = 0;
    ack_t own_sync = '0;
    int last_sync_cycle = 0;
    bit replay_active = 0;
    bit [9:0] replay_next = 0;
    // a replay that a NAK or NAK not-ready stopped while it ran: the flits that it read before
    // the check of that ack still leave, up to NAK_STOP_EDGES after the ack at the pins
    bit replay_stopped = 0;
    ack_t stop_ack = '0;
    int stop_cycle = 0;
    int stopped_flits = 0;
    int stopped_latest = 0;
    bit nak_valid = 0;
    bit nak_optional = 0;
    bit [9:0] nak_start = 0;
    int nak_earliest = 0;
    int nak_latest = 0;
    int no_new_from = 0;
    int no_new_until = 0;
    int last_progress = 0;

    // receiver side
    bit [9:0] expected = 0;
    bit [9:0] last_ack = 0;
    bit last_ack_shared = 0;
    bit nak_sent = 0;
    bit copy_run = 0;
    bit [9:0] last_copy = 0;
    bit sync_known = 0;
    bit [9:0] sync_tag = 0;
    ack_t owed[$];
    ack_t may_send[$];
    bit [9:0] old_last_ack = 0;
    bit [9:0] old_expected = 0;
    int sync_taken_cycle = -1000;

    // events the engine's counters must show
    int seq_drops = 0;
    int replays = 0;
    int timeouts = 0;
    int lost_flits = 0;
    int bad_acks = 0;
    int good_arrivals = 0;
    int new_flits = 0;

    function new(bit [3:0] block_id, bit [3:0] peer_id, bit [1:0] engine);
      flit_t header_mask = '1;
      this.block_id = block_id;
      this.peer_id = peer_id;
      this.engine = engine;
      // the engine stamps source, engine index, sequence number and crc
      header_mask[63:32] = '0;
      header_mask[21:4] = '0;
      egress = new($sformatf("cluster %0d to chiplet %0d", engine, peer_id), header_mask);
    endfunction

    // every SYNC of the engine carries SYNC_EPOCH with bit 9 inverted while the session bit is
    // set, and the engine takes a SYNC-ACK only with that tag
    function bit [9:0] own_tag();
      return epoch ^ {session, 9'd0};
    endfunction

    function string label();
      return $sformatf("engine %0d / chiplet %0d", engine, peer_id);
    endfunction

    function int timer_cycles(int ticks);
      return ticks * tick_cycles;
    endfunction

    // the engine sees an ack some cycles after the pins, so a replay may still start from
    // a base and a timer start that the pins have already moved past
    function void remember_base(int cycle);
      recent_bases.push_back(base);
      recent_progress.push_back(last_progress);
      recent_times.push_back(cycle);
      while (recent_times.size() > 0 && recent_times[0] < cycle - 24) begin
        void'(recent_bases.pop_front());
        void'(recent_progress.pop_front());
        void'(recent_times.pop_front());
      end
    endfunction

    // cycles the timer has run for a replay from seq, or -1 when seq is no recent base
    function int timer_age(bit [9:0] seq, int cycle);
      int age = seq == base ? cycle - last_progress : -1;
      foreach (recent_bases[i])
        if (recent_bases[i] == seq && recent_times[i] >= cycle - 24 &&
            cycle - recent_progress[i] > age)
          age = cycle - recent_progress[i];
      return age;
    endfunction

    // the block's core reset took effect at this cycle
    function void block_reset(bit [9:0] new_epoch, int cycle);
      epoch = new_epoch;
      session = 0;
      base = 0;
      next = 0;
      recent_bases.delete();
      recent_progress.delete();
      recent_times.delete();
      replay_active = 0;
      replay_stopped = 0;
      nak_valid = 0;
      no_new_until = 0;
      waiting_sync_ack = 1;
      own_sync = make_ack(peer_id, block_id, engine, TYPE_SYNC, next, 1, own_tag());
      last_sync_cycle = -1;
      expected = 0;
      last_ack = seq_add(expected, -1);
      nak_sent = 0;
      copy_run = 0;
      sync_known = 0;
      sync_taken_cycle = -1000;
      owed.delete();
      may_send.delete();
      owed.push_back(own_sync);
      seq_drops = 0;
      replays = 0;
      timeouts = 0;
      lost_flits = 0;
      bad_acks = 0;
      good_arrivals = 0;
      egress.new_session();
      if (delivery != null)
        delivery.new_session();
    endfunction

    // a data flit of this pair at the block's egress pins
    function string egress_data(flit_t flit, int cycle);
      header_t header = flit_header(flit);
      bit [9:0] seq = header.seq;
      string error = "";
      if (!flit_crc_good(flit))
        return $sformatf("%s: data flit seq %0d leaves with a bad crc", label(), seq);
      if (waiting_sync_ack)
        return $sformatf("%s: data flit seq %0d sent before the SYNC-ACK", label(), seq);
      if (seq == next) begin
        if (seq_distance(next, base) >= WINDOW)
          return $sformatf("%s: new flit seq %0d with 32 flits outstanding (base %0d)", label(),
                           seq, base);
        if (cycle >= no_new_from && cycle < no_new_until)
          return $sformatf("%s: new flit seq %0d during the back-off", label(), seq);
        if (replay_active && seq_between(replay_next, base, seq_add(next, -1)))
          return $sformatf("%s: new flit seq %0d while replay at %0d is unfinished", label(), seq,
                           replay_next);
        error = egress.arrive(flit);
        if (error != "")
          return error;
        if (next == base)
          last_progress = cycle;
        sent[seq[4:0]] = flit;
        next = seq_add(next, 1);
        new_flits++;
        replay_stopped = 0;
        if (delivery != null)
          delivery.push(flit);
        return "";
      end
      if (seq_distance(next, seq) > WINDOW || seq_distance(next, seq) == 0)
        return $sformatf("%s: flit seq %0d outside the window %0d..%0d", label(), seq, base,
                         seq_add(next, -1));
      if (sent[seq[4:0]] != flit)
        return $sformatf("%s: replay of seq %0d differs from the flit first sent", label(), seq);
      // the next flit of a stopped replay: read before the ack that stopped it was checked, it
      // leaves in order within NAK_STOP_EDGES; later, it shows that the replay went on
      if (replay_stopped && !replay_active && seq == replay_next &&
          !(nak_valid && seq == nak_start)) begin
        replay_next = seq_add(seq, 1);
        last_progress = cycle;
        if (cycle <= stop_cycle + NAK_STOP_EDGES) begin
          stopped_flits++;
          stopped_latest = cycle - stop_cycle;
          return "";
        end
        replay_stopped = 0;
        replay_active = replay_next != next;
        return $sformatf("%s: the replay goes on with seq %0d, %0d cycles after %s at the ingress pins stopped it",
                         label(), seq, cycle - stop_cycle, ack_text(stop_ack));
      end
      if (!(replay_active && seq == replay_next)) begin
        if (nak_valid && seq == nak_start && !(nak_optional && cycle > nak_latest)) begin
          if (cycle < nak_earliest)
            error = $sformatf("%s: replay from %0d starts %0d cycles before the back-off ends",
                              label(), seq, nak_earliest - cycle);
          else if (check_late_replay && cycle > nak_latest)
            error = $sformatf("%s: replay from %0d starts %0d cycles late", label(), seq,
                              cycle - nak_latest);
          nak_valid = 0;
        end else if (timer_age(seq, cycle) >= 0) begin
          int waited = timer_age(seq, cycle);
          int lowest = timer_cycles(retx_ticks - 1) - 8;
          int highest = timer_cycles(retx_ticks + 1) + 48;
          if (waited < lowest)
            error = $sformatf("%s: timeout replay from %0d after %0d cycles, RETX_TIME is %0d",
                              label(), seq, waited, timer_cycles(retx_ticks));
          else if (check_late_replay && waited > highest)
            error = $sformatf("%s: timeout replay from %0d only after %0d cycles, RETX_TIME is %0d",
                              label(), seq, waited, timer_cycles(retx_ticks));
          timeouts++;
        end else
          error = $sformatf("%s: replay starts at %0d, neither base %0d nor a NAK's number",
                            label(), seq, base);
        replays++;
      end
      replay_stopped = 0;
      // the retransmit timer is held while a replay runs and counts again from its last flit
      last_progress = cycle;
      replay_next = seq_add(seq, 1);
      replay_active = replay_next != next;
      return error;
    endfunction

    function bit same_ack(ack_t expected_ack, ack_t ack);
      return expected_ack == ack;
    endfunction

    // a NAK carries expected as it is when sent: it answers an owed NAK of its kind whose
    // number lies between the owed one and `upto`, the receiver's expected number by then
    function bit answers(ack_t owed_ack, ack_t ack, bit [9:0] upto);
      ack_fields_t o = ack_fields(owed_ack);
      ack_fields_t f = ack_fields(ack);
      if (o.ack_type != TYPE_NAK && o.ack_type != TYPE_NAK_NOT_READY)
        return same_ack(owed_ack, ack);
      return same_ack(make_ack(o.destination, o.source, o.engine, o.ack_type, f.seq), ack) &&
             seq_between(f.seq, o.seq, upto);
    endfunction

    // a NAK sent once for several owed ones (the engine keeps one pending NAK per source)
    // answers every owed NAK of its kind up to its number
    function void answer_naks(ack_t ack, ref ack_t list[$], input bit [9:0] upto);
      for (int i = list.size() - 1; i >= 0; i--)
        if (answers(list[i], ack, upto))
          list.delete(i);
    endfunction

    // an ack-class flit of this pair at the block's egress pins
    function string egress_ack(ack_t ack, int cycle);
      ack_fields_t f = ack_fields(ack);
      if (!ack_crc_good(ack))
        return $sformatf("%s: %s leaves with a bad crc", label(), ack_text(ack));
      if (f.reserved != 0 || f.ack_type > TYPE_SYNC_ACK)
        return $sformatf("%s: malformed ack-class flit %h", label(), ack);
      // ack-class flits that a new SYNC cleared while the engine may already have sent them
      foreach (may_send[i]) begin
        if (answers(may_send[i], ack, old_expected) && cycle <= sync_taken_cycle + 16) begin
          if (f.ack_type == TYPE_NAK || f.ack_type == TYPE_NAK_NOT_READY)
            answer_naks(ack, may_send, old_expected);
          else
            may_send.delete(i);
          return "";
        end
      end
      if (f.ack_type == TYPE_ACK && cycle <= sync_taken_cycle + 16 &&
          seq_between(f.seq, old_last_ack, seq_add(old_expected, -1)))
        return "";
      foreach (owed[i]) begin
        if (answers(owed[i], ack, expected)) begin
          if (f.ack_type == TYPE_NAK || f.ack_type == TYPE_NAK_NOT_READY)
            answer_naks(ack, owed, expected);
          else
            owed.delete(i);
          if (f.ack_type == TYPE_SYNC)
            last_sync_cycle = cycle;
          if (f.ack_type == TYPE_ACK) begin
            if (seq_between(f.seq, last_ack, seq_add(expected, -1)))
              last_ack = f.seq;
            last_ack_shared = 1;
          end
          return "";
        end
      end
      case (f.ack_type)
        TYPE_ACK: begin
          int advance = seq_distance(f.seq, last_ack);
          string error = "";
          // a count ack and a copy ack may carry the same number
          if (!seq_between(f.seq, last_ack, seq_add(expected, -1)) ||
              (exact && advance == 0 && !last_ack_shared))
            return $sformatf("%s: %s does not advance over %0d up to a delivered flit (%0d)",
                             label(), ack_text(ack), last_ack, seq_add(expected, -1));
          // an ack leaves some cycles after its decision and then covers those flits too
          if (exact && advance > 2 * ack_count + 4)
            error = $sformatf("%s: %s covers %0d flits, ACK_COUNT is %0d", label(), ack_text(ack),
                              advance, ack_count);
          // and answers the copy acks owed up to its number
          last_ack_shared = 0;
          for (int i = owed.size() - 1; i >= 0; i--) begin
            ack_fields_t o = ack_fields(owed[i]);
            if (o.ack_type == TYPE_ACK && seq_between(o.seq, last_ack, f.seq) &&
                (advance != 0 || o.seq == f.seq)) begin
              owed.delete(i);
              last_ack_shared = advance != 0 && o.seq == f.seq;
            end
          end
          last_ack = f.seq;
          return error;
        end
        TYPE_NAK, TYPE_NAK_NOT_READY: begin
          if (exact)
            return $sformatf("%s: %s without a full output fifo", label(), ack_text(ack));
          return "";
        end
        TYPE_SYNC: begin
          int gap = cycle - last_sync_cycle;
          if (!waiting_sync_ack || !same_ack(ack, own_sync))
            return $sformatf("%s: unexpected %s", label(), ack_text(ack));
          // the first SYNC after a reset may wait behind the engine's other SYNCs
          if (last_sync_cycle >= 0 && gap < timer_cycles(retx_ticks - 1) - 32)
            return $sformatf("%s: SYNC repeated after %0d cycles, RETX_TIME is %0d", label(), gap,
                             timer_cycles(retx_ticks));
          last_sync_cycle = cycle;
          return "";
        end
        default:
          return $sformatf("%s: unexpected %s", label(), ack_text(ack));
      endcase
    endfunction

    // a good data flit of this pair at the block's ingress pins, bound for the engine
    function void ingress_data(flit_t flit, int cycle);
      header_t header = flit_header(flit);
      int delta = seq_distance(header.seq, expected);
      good_arrivals++;
      // after its own reset the engine takes no data from a source before a SYNC from it
      if (!sync_known) begin
        seq_drops++;
        return;
      end
      if (delta == 0) begin
        expected = seq_add(expected, 1);
        nak_sent = 0;
        copy_run = 0;
        return;
      end
      // without exact, a flit that was dropped at a full fifo comes back as a copy here
      if (!exact)
        return;
      seq_drops++;
      if (delta < WINDOW) begin
        if (!nak_sent)
          owed.push_back(make_ack(peer_id, block_id, engine, TYPE_NAK, expected));
        nak_sent = 1;
      end else if (delta >= SEQ_MODULO - WINDOW) begin
        if (!(copy_run && header.seq == seq_add(last_copy, 1)))
          owed.push_back(make_ack(peer_id, block_id, engine, TYPE_ACK, seq_add(expected, -1)));
        copy_run = 1;
        last_copy = header.seq;
      end
    endfunction

    // a good ack-class flit of this pair at the block's ingress pins
    function void ingress_ack(ack_t ack, int cycle);
      ack_fields_t f = ack_fields(ack);
      case (f.ack_type)
        TYPE_ACK: begin
          if (seq_between(f.seq, seq_add(base, -1), seq_add(next, -1))) begin
            remember_base(cycle);
            if (f.seq != seq_add(base, -1))
              last_progress = cycle;
            base = seq_add(f.seq, 1);
          end else
            bad_acks++;
        end
        TYPE_NAK, TYPE_NAK_NOT_READY: begin
          // while the engine waits for a SYNC-ACK, base = next and a NAK in range changes
          // nothing: no replay, no back-off and no restart of the timer that repeats the SYNC
          if (waiting_sync_ack) begin
            if (!seq_between(f.seq, base, next))
              bad_acks++;
          end else if (seq_between(f.seq, base, next)) begin
            int wait_cycles = f.ack_type == TYPE_NAK ? 0 : timer_cycles(back_off_ticks);
            remember_base(cycle);
            base = f.seq;
            last_progress = cycle;
            // a NAK of the next number replays only a flit that the engine has already picked
            nak_valid = 1;
            nak_optional = f.seq == next;
            nak_start = f.seq;
            nak_earliest = cycle + (wait_cycles == 0 ? 0 : wait_cycles - tick_cycles - 8);
            nak_latest = cycle + wait_cycles + tick_cycles + 48;
            if (f.ack_type == TYPE_NAK_NOT_READY) begin
              no_new_from = cycle + 16;
              no_new_until = nak_earliest;
            end
            // a NAK restarts a running replay from its number, and a NAK not-ready stops it for
            // the back-off
            if (replay_active) begin
              replay_stopped = 1;
              stop_ack = ack;
              stop_cycle = cycle;
            end
            replay_active = 0;
          end else
            bad_acks++;
        end
        TYPE_SYNC: begin
          bit is_new = !sync_known || f.tag != sync_tag;
          if (is_new) begin
            old_last_ack = last_ack;
            old_expected = expected;
            sync_taken_cycle = cycle;
            if (!sync_known && !f.reset_flag)
              expected = seq_add(f.seq, 512);
            else
              expected = seq_add(expected, 512);
            last_ack = seq_add(expected, -1);
            sync_known = 1;
            sync_tag = f.tag;
            copy_run = 0;
            nak_sent = 0;
            // the pending ACK and NAK of this source are cleared
            for (int i = owed.size() - 1; i >= 0; i--) begin
              ack_fields_t o = ack_fields(owed[i]);
              if (o.ack_type == TYPE_ACK || o.ack_type == TYPE_NAK ||
                  o.ack_type == TYPE_NAK_NOT_READY) begin
                may_send.push_back(owed[i]);
                owed.delete(i);
              end
            end
          end
          owed.push_back(make_ack(peer_id, block_id, engine, TYPE_SYNC_ACK, expected, 0, f.tag));
          if (is_new && f.reset_flag && !waiting_sync_ack) begin
            lost_flits += seq_distance(next, base);
            base = next;
            replay_active = 0;
            replay_stopped = 0;
            nak_valid = 0;
            waiting_sync_ack = 1;
            session = !session;
            own_sync = make_ack(peer_id, block_id, engine, TYPE_SYNC, next, 0, own_tag());
            last_sync_cycle = -1;
            owed.push_back(own_sync);
            if (delivery != null)
              delivery.new_session();
          end
        end
        TYPE_SYNC_ACK: begin
          if (waiting_sync_ack && f.tag == own_tag()) begin
            base = f.seq;
            next = f.seq;
            recent_bases.delete();
            recent_progress.delete();
            recent_times.delete();
            waiting_sync_ack = 0;
            last_progress = cycle;
          end else
            bad_acks++;
        end
        default: bad_acks++;
      endcase
    endfunction

    function bit settled();
      return owed.size() == 0 && !waiting_sync_ack && base == next;
    endfunction

    function string end_check();
      if (owed.size() > 0)
        return $sformatf("%s: %0d ack-class flits never sent, first %s", label(), owed.size(),
                         ack_text(owed[0]));
      if (waiting_sync_ack)
        return $sformatf("%s: still waiting for a SYNC-ACK", label());
      if (base != next)
        return $sformatf("%s: %0d flits never acknowledged", label(), seq_distance(next, base));
      if (exact && last_ack != seq_add(expected, -1))
        return $sformatf("%s: last ACK %0d, but %0d was delivered", label(), last_ack,
                         seq_add(expected, -1));
      return "";
    endfunction

  endclass

endpackage
