const
  W: 2;
  M: 8;
  OFFSET: 4;
  PAYLOADS: 2;
  DATA_SLOTS: 2;
  ACK_SLOTS: 2;
  FAULTS: 0;
  RESETS: 1;
  ACK_LOSS_ONLY: false;

  -- rule changes against the interface manual, each undone by make model-counterexamples
  DELIVERED_CLAUSE: false;
  FLUSH_ON_RESET: true;
  HOLD_UNTIL_SYNC: true;
  PROPOSED_START: true;
  SESSION_BIT: true;
  EPOCH_ONLY_ADVANCES: true;

type
  engine_t: 0..1;
  seq_t: 0..M-1;
  slot_t: 0..W-1;
  payload_t: 0..PAYLOADS-1;
  count_t: 0..PAYLOADS;
  epoch_t: 0..RESETS;
  -- SYNC_EPOCH, moved above every epoch while the session bit is set (bit 9 inverted at full size)
  tag_t: 0..2*RESETS+1;
  kind_t: enum { ACK, NAK, NAK_NOT_READY, SYNC, SYNC_ACK };

  data_flit: record
    seq: seq_t;
    payload: payload_t;
  end;

  ack_flit: record
    kind: kind_t;
    seq: seq_t;
    tag: tag_t;
    reset_flag: boolean;
  end;

  data_lane: record
    count: 0..DATA_SLOTS;
    slot: array [0..DATA_SLOTS-1] of data_flit;
  end;

  ack_lane: record
    count: 0..ACK_SLOTS;
    slot: array [0..ACK_SLOTS-1] of ack_flit;
  end;

  sender_t: record
    base: seq_t;
    next: seq_t;
    window: array [slot_t] of payload_t;
    replaying: boolean;
    replay_seq: seq_t;
    backing_off: boolean;
    sync_waiting: boolean;
    sync_reset_flag: boolean;
  end;

  receiver_t: record
    expected: seq_t;
    gap_reported: boolean;
    not_ready_reported: boolean;
    in_copy_run: boolean;
    last_copy: seq_t;
    ack_due: boolean;
    nak_due: boolean;
    nak_kind: kind_t;
    sync_ack_due: boolean;
    sync_ack_tag: tag_t;
    sync_ack_seq: seq_t;
    tag_known: boolean;
    last_tag: tag_t;
    delivered_since_sync: boolean;
  end;

  engine_rec: record
    send: sender_t;
    receive: receiver_t;
    epoch: epoch_t;
    session: boolean;
    resets: 0..RESETS;
  end;

var
  engine: array [engine_t] of engine_rec;
  data: array [engine_t] of data_lane;
  acks: array [engine_t] of ack_lane;
  offered: array [engine_t] of count_t;
  delivered: array [engine_t] of -1..PAYLOADS-1;
  lost_below: array [engine_t] of count_t;
  faults: 0..FAULTS;
  reset_seen: boolean;
  calm: boolean;

function peer(e: engine_t): engine_t;
begin
  return 1 - e;
end;

function outstanding(s: sender_t): 0..M-1;
begin
  return (s.next + M - s.base) % M;
end;

-- the tag of every SYNC that e sends, and of the SYNC-ACK that it takes
function sync_tag(e: engine_t): tag_t;
begin
  if SESSION_BIT & engine[e].session then
    return engine[e].epoch + RESETS + 1;
  else
    return engine[e].epoch;
  end;
end;

-- lane handling

procedure push_data(src: engine_t; seq: seq_t; payload: payload_t);
begin
  data[src].slot[data[src].count].seq := seq;
  data[src].slot[data[src].count].payload := payload;
  data[src].count := data[src].count + 1;
end;

procedure pop_data(src: engine_t);
begin
  for i := 0 to DATA_SLOTS-2 do
    data[src].slot[i] := data[src].slot[i+1];
  end;
  undefine data[src].slot[DATA_SLOTS-1];
  data[src].count := data[src].count - 1;
end;

procedure push_ack(src: engine_t; kind: kind_t; seq: seq_t; tag: tag_t; reset_flag: boolean);
begin
  acks[src].slot[acks[src].count].kind := kind;
  acks[src].slot[acks[src].count].seq := seq;
  if kind = SYNC | kind = SYNC_ACK then
    acks[src].slot[acks[src].count].tag := tag;
  end;
  if kind = SYNC then
    acks[src].slot[acks[src].count].reset_flag := reset_flag;
  end;
  acks[src].count := acks[src].count + 1;
end;

procedure pop_ack(src: engine_t);
begin
  for i := 0 to ACK_SLOTS-2 do
    acks[src].slot[i] := acks[src].slot[i+1];
  end;
  undefine acks[src].slot[ACK_SLOTS-1];
  acks[src].count := acks[src].count - 1;
end;

-- window handling

procedure drop_window(e: engine_t);
begin
  alias s: engine[e].send do
    s.base := s.next;
    s.replaying := false;
    undefine s.replay_seq;
    s.backing_off := false;
    undefine s.window;
  end;
  lost_below[e] := offered[e];
end;

procedure start_replay(e: engine_t; from: seq_t);
begin
  alias s: engine[e].send do
    if from = s.next then
      s.replaying := false;
      undefine s.replay_seq;
    else
      s.replaying := true;
      s.replay_seq := from;
    end;
  end;
end;

procedure clear_receive_flags(e: engine_t);
begin
  alias r: engine[e].receive do
    r.gap_reported := false;
    r.not_ready_reported := false;
    r.in_copy_run := false;
    undefine r.last_copy;
    r.ack_due := false;
    r.nak_due := false;
    undefine r.nak_kind;
  end;
end;

procedure ignore_message();
begin
  assert reset_seen "message ignored although no engine was reset";
end;

procedure start_sync(e: engine_t; reset_flag: boolean);
begin
  alias s: engine[e].send do
    s.sync_waiting := true;
    s.sync_reset_flag := reset_flag;
  end;
end;

-- a joint reset is a core reset with a control reset over it, in any order or overlap
procedure core_reset(e: engine_t; joint: boolean);
begin
  if joint & !EPOCH_ONLY_ADVANCES then
    -- back to the value after power-on, which the peer holds from the start
    engine[e].epoch := 0;
  else
    engine[e].epoch := engine[e].epoch + 1;
  end;
  engine[e].session := false;
  engine[e].resets := engine[e].resets + 1;
  alias s: engine[e].send do
    drop_window(e);
    s.base := 0;
    s.next := 0;
  end;
  start_sync(e, true);
  -- no flit sent before a reset outlives it
  if FLUSH_ON_RESET then
    for lane: engine_t do
      undefine data[lane];
      data[lane].count := 0;
      undefine acks[lane];
      acks[lane].count := 0;
    end;
  end;
  alias r: engine[e].receive do
    r.expected := 0;
    clear_receive_flags(e);
    r.sync_ack_due := false;
    undefine r.sync_ack_tag;
    undefine r.sync_ack_seq;
    r.tag_known := false;
    undefine r.last_tag;
    r.delivered_since_sync := false;
  end;
  reset_seen := true;
end;

-- receive side

procedure deliver(e: engine_t; payload: payload_t);
var
  src: engine_t;
begin
  src := peer(e);
  assert payload > delivered[src] "payload delivered twice or out of order";
  assert payload = delivered[src] + 1 | payload <= lost_below[src] "payload skipped without a window drop";
  delivered[src] := payload;
end;

procedure take_data(e: engine_t; fifo_full: boolean);
var
  delta: seq_t;
  flit: data_flit;
begin
  flit := data[peer(e)].slot[0];
  pop_data(peer(e));
  alias r: engine[e].receive do
    delta := (flit.seq + M - r.expected) % M;
    if HOLD_UNTIL_SYNC & !r.tag_known then
      ignore_message();
    elsif delta = 0 then
      if fifo_full then
        if !r.not_ready_reported then
          r.nak_due := true;
          r.nak_kind := NAK_NOT_READY;
          r.not_ready_reported := true;
        end;
        -- the NAK not-ready also answers the gap that the dropped flit opens
        r.gap_reported := true;
      else
        deliver(e, flit.payload);
        r.expected := (r.expected + 1) % M;
        r.gap_reported := false;
        r.not_ready_reported := false;
        r.in_copy_run := false;
        undefine r.last_copy;
        r.ack_due := true;
        r.delivered_since_sync := true;
      end;
    elsif delta <= W-1 then
      if !r.gap_reported then
        r.nak_due := true;
        r.nak_kind := NAK;
        r.gap_reported := true;
      end;
    elsif delta >= M-W then
      if !(r.in_copy_run & flit.seq = (r.last_copy + 1) % M) then
        r.ack_due := true;
      end;
      r.in_copy_run := true;
      r.last_copy := flit.seq;
    else
      ignore_message();
    end;
  end;
end;

procedure take_sync(e: engine_t; tag: tag_t; reset_flag: boolean; start: seq_t);
var
  fresh: boolean;
begin
  alias r: engine[e].receive do
    fresh := !r.tag_known | r.last_tag != tag | (DELIVERED_CLAUSE & r.delivered_since_sync);
    if fresh & PROPOSED_START & !r.tag_known & !reset_flag then
      r.expected := (start + OFFSET) % M;
    elsif fresh then
      r.expected := (r.expected + OFFSET) % M;
    end;
    if fresh then
      r.tag_known := true;
      r.last_tag := tag;
      r.delivered_since_sync := false;
      clear_receive_flags(e);
    end;
    r.sync_ack_due := true;
    r.sync_ack_tag := tag;
    r.sync_ack_seq := r.expected;
  end;
  alias s: engine[e].send do
    if fresh & reset_flag & !s.sync_waiting then
      drop_window(e);
      engine[e].session := !engine[e].session;
      start_sync(e, false);
    end;
  end;
end;

-- ack processing

-- the flits of the window below `upto` leave it
procedure check_delivered(e: engine_t; upto: seq_t);
begin
  alias s: engine[e].send do
    for k := 0 to W-1 do
      if k < (upto + M - s.base) % M & k < outstanding(s) then
        assert s.window[(s.base + k) % W] <= delivered[e] "payload acknowledged before it was delivered";
      end;
    end;
  end;
end;

procedure take_ack(e: engine_t; flit: ack_flit);
var
  span: 0..M-1;
begin
  alias s: engine[e].send do
    span := outstanding(s);
    switch flit.kind
    case ACK:
      if (flit.seq + 1 + M - s.base) % M <= span then
        check_delivered(e, (flit.seq + 1) % M);
        s.base := (flit.seq + 1) % M;
      else
        ignore_message();
      end;
    case NAK:
      if (flit.seq + M - s.base) % M <= span then
        check_delivered(e, flit.seq);
        s.base := flit.seq;
        s.backing_off := false;
        start_replay(e, flit.seq);
      else
        ignore_message();
      end;
    case NAK_NOT_READY:
      if (flit.seq + M - s.base) % M <= span then
        check_delivered(e, flit.seq);
        s.base := flit.seq;
        s.replaying := false;
        undefine s.replay_seq;
        -- while e waits for a SYNC-ACK no back-off is set
        s.backing_off := !s.sync_waiting;
      else
        ignore_message();
      end;
    case SYNC:
      take_sync(e, flit.tag, flit.reset_flag, flit.seq);
    case SYNC_ACK:
      if s.sync_waiting & flit.tag = sync_tag(e) then
        s.base := flit.seq;
        s.next := flit.seq;
        s.sync_waiting := false;
        undefine s.sync_reset_flag;
      else
        ignore_message();
      end;
    end;
  end;
end;

startstate "linked"
  for e: engine_t do
    undefine engine[e];
    alias s: engine[e].send do
      s.base := 0;
      s.next := 0;
      s.replaying := false;
      s.backing_off := false;
      s.sync_waiting := false;
    end;
    alias r: engine[e].receive do
      r.expected := 0;
      clear_receive_flags(e);
      r.sync_ack_due := false;
      r.tag_known := true;
      r.last_tag := 0;
      r.delivered_since_sync := false;
    end;
    engine[e].epoch := 0;
    engine[e].session := false;
    engine[e].resets := 0;
    undefine data[e];
    data[e].count := 0;
    undefine acks[e];
    acks[e].count := 0;
    offered[e] := 0;
    delivered[e] := -1;
    lost_below[e] := 0;
  end;
  faults := 0;
  reset_seen := false;
  calm := false;
end;

ruleset e: engine_t do

  -- sender

  -- data from A to B only
  rule "inject"
    e = 0
    & offered[e] < PAYLOADS
    & !engine[e].send.sync_waiting
    & !engine[e].send.backing_off
    & !engine[e].send.replaying
    & outstanding(engine[e].send) < W
    & data[e].count < DATA_SLOTS
  ==>
  begin
    alias s: engine[e].send do
      s.window[s.next % W] := offered[e];
      push_data(e, s.next, offered[e]);
      s.next := (s.next + 1) % M;
    end;
    offered[e] := offered[e] + 1;
  end;

  rule "replay one flit"
    engine[e].send.replaying
    & data[e].count < DATA_SLOTS
  ==>
  begin
    alias s: engine[e].send do
      push_data(e, s.replay_seq, s.window[s.replay_seq % W]);
      s.replay_seq := (s.replay_seq + 1) % M;
      if s.replay_seq = s.next then
        s.replaying := false;
        undefine s.replay_seq;
      end;
    end;
  end;

  -- held while a replay of its destination runs
  rule "retransmit timer"
    !engine[e].send.sync_waiting
    & !engine[e].send.backing_off
    & !engine[e].send.replaying
    & outstanding(engine[e].send) > 0
  ==>
  begin
    start_replay(e, engine[e].send.base);
  end;

  rule "back-off ends"
    engine[e].send.backing_off
  ==>
  begin
    engine[e].send.backing_off := false;
    start_replay(e, engine[e].send.base);
  end;

  -- a repeat waits until the last SYNC has left the lane, so RETX_TIME must exceed the lane transit
  rule "send SYNC"
    engine[e].send.sync_waiting
    & acks[e].count < ACK_SLOTS
    & !exists i: 0..ACK_SLOTS-1 do i < acks[e].count & acks[e].slot[i].kind = SYNC end
  ==>
  begin
    push_ack(e, SYNC, engine[e].send.next, sync_tag(e), engine[e].send.sync_reset_flag);
  end;

  -- receiver outputs

  rule "send ACK"
    engine[e].receive.ack_due
    & acks[e].count < ACK_SLOTS
  ==>
  begin
    alias r: engine[e].receive do
      push_ack(e, ACK, (r.expected + M - 1) % M, 0, false);
      r.ack_due := false;
    end;
  end;

  rule "send NAK"
    engine[e].receive.nak_due
    & acks[e].count < ACK_SLOTS
  ==>
  begin
    alias r: engine[e].receive do
      push_ack(e, r.nak_kind, r.expected, 0, false);
      r.nak_due := false;
      undefine r.nak_kind;
    end;
  end;

  rule "send SYNC-ACK"
    engine[e].receive.sync_ack_due
    & acks[e].count < ACK_SLOTS
  ==>
  begin
    alias r: engine[e].receive do
      push_ack(e, SYNC_ACK, r.sync_ack_seq, r.sync_ack_tag, false);
      r.sync_ack_due := false;
      undefine r.sync_ack_tag;
      undefine r.sync_ack_seq;
    end;
  end;

  -- arrivals

  rule "data arrives"
    data[peer(e)].count > 0
  ==>
  begin
    take_data(e, false);
  end;

  rule "ack-class flit arrives"
    acks[peer(e)].count > 0
  ==>
  var
    flit: ack_flit;
  begin
    flit := acks[peer(e)].slot[0];
    pop_ack(peer(e));
    take_ack(e, flit);
  end;

  -- faults, none once calm

  rule "data arrives at a full output FIFO"
    !calm & faults < FAULTS & !ACK_LOSS_ONLY
    & data[peer(e)].count > 0
    & data[peer(e)].slot[0].seq = engine[e].receive.expected
  ==>
  begin
    faults := faults + 1;
    take_data(e, true);
  end;

  rule "data flit corrupted"
    !calm & faults < FAULTS & !ACK_LOSS_ONLY
    & data[e].count > 0
  ==>
  begin
    faults := faults + 1;
    pop_data(e);
  end;

  rule "ack-class flit corrupted"
    !calm & faults < FAULTS
    & acks[e].count > 0
  ==>
  begin
    faults := faults + 1;
    pop_ack(e);
  end;

  rule "core reset"
    !calm & engine[e].resets < RESETS
  ==>
  begin
    core_reset(e, false);
  end;

  rule "core reset joined by a control reset"
    !calm & engine[e].resets < RESETS
  ==>
  begin
    core_reset(e, true);
  end;

end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

invariant "window within its size"
  forall e: engine_t do
    outstanding(engine[e].send) <= W
  end;

invariant "expected number inside the sender's window"
  reset_seen
  | forall e: engine_t do
      (engine[peer(e)].receive.expected + M - engine[e].send.base) % M
      <= outstanding(engine[e].send)
    end;

liveness "all payloads sent and acknowledged and both engines linked once faults stop"
  calm
  & forall e: engine_t do
      (e = 1 | offered[e] = PAYLOADS)
      & outstanding(engine[e].send) = 0
      & !engine[e].send.sync_waiting
      & engine[e].receive.tag_known
    end;
