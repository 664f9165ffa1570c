const
  W: 2;
  M: 8;
  DRAIN_BEFORE_REPLAY: true;

type
  seq_t: 0..M-1;
  slot_t: 0..W-1;
  kind_t: enum { NONE, ACK, NAK, SYNC_ACK };

var
  base: seq_t;
  next: seq_t;
  written: array [slot_t] of seq_t;
  stamp_valid: boolean;
  stamp_seq: seq_t;
  crc_valid: boolean;
  crc_seq: seq_t;
  ack_valid: boolean;
  ack_kind: kind_t;
  ack_seq: seq_t;
  replaying: boolean;
  replay_pending: boolean;
  replay_seq: seq_t;
  sync_waiting: boolean;

function outstanding(): 0..M-1;
begin
  return (next + M - base) % M;
end;

function pipeline_empty(): boolean;
begin
  return !stamp_valid & !crc_valid;
end;

startstate "linked"
  base := 0;
  next := 0;
  undefine written;
  stamp_valid := false;
  undefine stamp_seq;
  crc_valid := false;
  undefine crc_seq;
  ack_valid := false;
  undefine ack_kind;
  undefine ack_seq;
  replaying := false;
  replay_pending := false;
  undefine replay_seq;
  sync_waiting := false;
end;

-- one rule is one clock edge; the inputs of that cycle are the ruleset values
ruleset in_kind: kind_t; in_seq: seq_t; offer: boolean; timer: boolean; drop: boolean do
  rule "clock"
    (in_kind != NONE | in_seq = 0)
    & !(drop & (timer | in_kind != NONE))
  ==>
  var
    new_base: seq_t;
    new_next: seq_t;
    new_waiting: boolean;
    start: boolean;
    start_seq: seq_t;
    port_busy: boolean;
    pick: boolean;
    crc_moves: boolean;
    stamp_moves: boolean;
    span: 0..M-1;
  begin
    new_base := base;
    new_next := next;
    new_waiting := sync_waiting;
    start := false;
    undefine start_seq;
    span := outstanding();

    -- check and update
    if ack_valid then
      switch ack_kind
      case ACK:
        if (ack_seq + 1 + M - base) % M <= span then
          new_base := (ack_seq + 1) % M;
        end;
      case NAK:
        if (ack_seq + M - base) % M <= span then
          new_base := ack_seq;
          start := ack_seq != next;
          start_seq := ack_seq;
        end;
      case SYNC_ACK:
        if sync_waiting then
          new_base := ack_seq;
          new_next := ack_seq;
          new_waiting := false;
        end;
      end;
    end;
    if timer & !sync_waiting & span > 0 & !start then
      start := true;
      start_seq := base;
    end;

    -- replay read
    port_busy := false;
    if replaying then
      port_busy := true;
      assert !isundefined(written[replay_seq % W]) & written[replay_seq % W] = replay_seq
        "replay read a slot that its flit has not yet written";
      replay_seq := (replay_seq + 1) % M;
      if replay_seq = next then
        replaying := false;
        undefine replay_seq;
      end;
    end;

    -- write and send
    crc_moves := crc_valid & !port_busy;
    if crc_moves then
      if !isundefined(written[crc_seq % W]) then
        assert (written[crc_seq % W] + M - base) % M >= span
          | written[crc_seq % W] = crc_seq "write overwrote a flit that is not yet acknowledged";
      end;
      written[crc_seq % W] := crc_seq;
    end;

    -- stamp and crc stages
    stamp_moves := stamp_valid & (crc_moves | !crc_valid);
    if crc_moves & !stamp_moves then
      crc_valid := false;
      undefine crc_seq;
    end;
    if stamp_moves then
      crc_valid := true;
      crc_seq := stamp_seq;
    end;

    -- pick
    pick := offer & !sync_waiting & !replaying & !replay_pending & span < W
            & (stamp_moves | !stamp_valid);
    if stamp_moves & !pick then
      stamp_valid := false;
      undefine stamp_seq;
    end;
    if pick then
      stamp_valid := true;
      stamp_seq := next;
      new_next := (next + 1) % M;
    end;

    -- replay start
    if start then
      replaying := false;
      undefine replay_seq;
      replay_pending := true;
      replay_seq := start_seq;
    end;
    if replay_pending & (!DRAIN_BEFORE_REPLAY | (pipeline_empty() & !pick)) then
      replay_pending := false;
      replaying := replay_seq != new_next;
      if !replaying then
        undefine replay_seq;
      end;
    end;

    -- window dropped by a SYNC
    if drop & !sync_waiting then
      new_waiting := true;
      replaying := false;
      replay_pending := false;
      undefine replay_seq;
      new_base := new_next;
    end;

    base := new_base;
    next := new_next;
    sync_waiting := new_waiting;

    -- ack input register
    ack_valid := in_kind != NONE;
    if ack_valid then
      ack_kind := in_kind;
      ack_seq := in_seq;
    else
      undefine ack_kind;
      undefine ack_seq;
    end;
  end;
end;

invariant "window within its size"
  outstanding() <= W;
