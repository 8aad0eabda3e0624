-- Palitana-LL transmit replay pipeline

const
  SLOTS: 4;
  SEQ_COUNT: 8;
  BEATS: 4;
  BANKS: 2;

  -- Stage whose register writes a new beat into the replay buffer. The planned
  -- design writes from T1. Set 2 to reproduce the bank collision of the first plan.
  WRITE_STAGE: 1;

type
  Seq: 0..SEQ_COUNT-1;
  Slot: 0..SLOTS-1;
  BeatIndex: 0..BEATS-1;
  Bank: 0..BANKS-1;
  Request: 0..SEQ_COUNT;
  Advance: 0..SLOTS;

  FlitKind: enum { IDLE, NEW, REPLAY };

  Beat: record
    valid: boolean;
    kind: FlitKind;
    seq: Seq;
    beat: BeatIndex;
    data: Seq;
    restart: boolean;
  end;

var
  -- link control
  next_seq: Seq;
  oldest: Seq;

  -- flit scheduler at T0
  position: BeatIndex;
  current_kind: FlitKind;
  current_seq: Seq;
  replay_pending: boolean;
  pending_seq: Seq;
  replay_active: boolean;
  replay_next: Seq;

  -- stage registers
  t1: Beat;
  t2: Beat;
  t3: Beat;
  t4: Beat;
  t5: Beat;

  -- replay buffer, each row holds the sequence number of the flit written to it
  memory: array[Slot] of array[BeatIndex] of Seq;
  read_out: array[Bank] of Seq;

  -- rule checker at T0, latest request not yet taken by a flit decision
  owed: Seq;
  decided_high: Seq;
  decided_previous: Seq;

  -- order checker at the PCS pins
  started: boolean;
  out_position: BeatIndex;
  out_kind: FlitKind;
  out_seq: Seq;
  out_high: Seq;
  out_previous: Seq;

function distance(first: Seq; last: Seq): Seq;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function increment(s: Seq): Seq;
begin
  return (s + 1) % SEQ_COUNT;
end;

function slot_of(s: Seq): Slot;
begin
  return s % SLOTS;
end;

-- banks hold contiguous halves of the slots
function bank_of(s: Seq): Bank;
begin
  return slot_of(s) / (SLOTS / BANKS);
end;

-- a replay has more flits to send before the next new one
function incomplete(previous: Seq; high: Seq): boolean;
begin
  if isundefined(previous) then
    return false;
  end;
  return increment(previous) != high;
end;

procedure clear_beat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

-- check one beat at the PCS pins
procedure check_output();
begin
  if !t5.valid then
    if started then
      error "gap in the beats to the PCS";
    end;
    return;
  end;
  started := true;

  if t5.beat != out_position then
    error "beats of a flit out of order";
  end;

  if t5.beat = 0 then
    out_kind := t5.kind;
    if t5.kind = IDLE then
      undefine out_seq;
      if incomplete(out_previous, out_high) then
        error "idle flit inside a replay";
      end;
    else
      out_seq := t5.seq;
    end;

    if t5.kind = NEW then
      if t5.seq != out_high then
        error "new flit skips or repeats a sequence number";
      end;
      if incomplete(out_previous, out_high) then
        error "new flit before the replay completes";
      end;
      out_high := increment(out_high);
      out_previous := t5.seq;
    end;

    if t5.kind = REPLAY then
      if distance(t5.seq, out_high) = 0 | distance(t5.seq, out_high) > SLOTS then
        error "replayed flit outside the window";
      end;
      if isundefined(out_previous) then
        error "replay before any flit was sent";
      end;
      if t5.seq != increment(out_previous) & !t5.restart then
        error "replay jumps without a request";
      end;
      out_previous := t5.seq;
    end;
  else
    if t5.kind != out_kind then
      error "flit changes kind between beats";
    end;
    if t5.kind != IDLE then
      if t5.seq != out_seq then
        error "flit changes sequence number between beats";
      end;
    end;
  end;
  out_position := (t5.beat + 1) % BEATS;
end;

startstate
begin
  next_seq := 0;
  oldest := 0;
  position := 0;
  undefine current_kind;
  undefine current_seq;
  replay_pending := false;
  undefine pending_seq;
  replay_active := false;
  undefine replay_next;
  clear_beat(t1);
  clear_beat(t2);
  clear_beat(t3);
  clear_beat(t4);
  clear_beat(t5);
  undefine memory;
  undefine read_out;
  started := false;
  out_position := 0;
  undefine out_kind;
  undefine out_seq;
  out_high := 0;
  undefine out_previous;
  undefine owed;
  decided_high := 0;
  undefine decided_previous;
end;

-- One rule is one link clock cycle. The parameters are what the link control
-- and the ingress present in that cycle: a replay request from a nak or the
-- timer (SEQ_COUNT for none), how far an ack moves the oldest unacknowledged
-- flit, and whether a payload flit could start.
ruleset request: Request; advance: Advance; eligible: boolean do
  rule "clock"
    (request = SEQ_COUNT | distance(oldest, request) < distance(oldest, next_seq))
    & advance <= distance(oldest, next_seq)
  ==>
  var
    accesses: array[Bank] of 0..2;
    next_read: array[Bank] of Seq;
    write_beat: Beat;
    selected: Beat;
    build: Beat;
  begin
    for b: Bank do
      accesses[b] := 0;
    end;
    undefine next_read;

    -- replay read issued from T1, old data on a write to the same row
    if t1.valid & t1.kind = REPLAY then
      next_read[bank_of(t1.seq)] := memory[slot_of(t1.seq)][t1.beat];
      accesses[bank_of(t1.seq)] := accesses[bank_of(t1.seq)] + 1;
    end;

    -- new payload beat written to the replay buffer
    if WRITE_STAGE = 1 then
      write_beat := t1;
    else
      write_beat := t2;
    end;
    if write_beat.valid & write_beat.kind = NEW then
      memory[slot_of(write_beat.seq)][write_beat.beat] := write_beat.seq;
      accesses[bank_of(write_beat.seq)] := accesses[bank_of(write_beat.seq)] + 1;
    end;

    for b: Bank do
      if accesses[b] > 1 then
        error "two accesses to one replay buffer bank in a cycle";
      end;
    end;
    if accesses[0] + accesses[1] > 1 then
      error "more than one replay buffer access in a cycle";
    end;

    -- transmit select at T2
    selected := t2;
    if t2.valid & t2.kind = REPLAY then
      if isundefined(read_out[bank_of(t2.seq)]) then
        error "replayed beat has no read data";
      end;
      if read_out[bank_of(t2.seq)] != t2.seq then
        error "replayed beat read is not the beat written";
      end;
    end;
    undefine selected.data;

    -- pins, then shift T2 to T5
    check_output();
    t5 := t4;
    t4 := t3;
    t3 := selected;
    t2 := t1;
    if t2.valid & t2.kind = NEW then
      t2.data := t2.seq;
    end;
    read_out := next_read;

    -- flit decision at T0 on the first beat
    if position = 0 then
      if replay_pending then
        cover "replay restarted by a later request" replay_active;
        cover "replay right after a new flit in the same bank"
          t1.valid & t1.kind = NEW & bank_of(t1.seq) = bank_of(pending_seq);
        current_kind := REPLAY;
        current_seq := pending_seq;
        replay_active := true;
        replay_next := increment(pending_seq);
        replay_pending := false;
        undefine pending_seq;
      elsif replay_active then
        current_kind := REPLAY;
        current_seq := replay_next;
        replay_next := increment(replay_next);
      elsif eligible & distance(oldest, next_seq) < SLOTS then
        current_kind := NEW;
        current_seq := next_seq;
        next_seq := increment(next_seq);
      else
        current_kind := IDLE;
        undefine current_seq;
      end;
      if replay_active then
        if replay_next = next_seq then
          replay_active := false;
          undefine replay_next;
        end;
      end;
    end;

    -- check the decision against the replay rules
    undefine build;
    build.restart := false;
    if position = 0 then
      if !isundefined(owed) then
        if current_kind != REPLAY | current_seq != owed then
          error "replay does not start at the next flit boundary from the requested flit";
        end;
        build.restart := true;
        undefine owed;
      elsif current_kind = REPLAY then
        if isundefined(decided_previous) then
          error "replay before any flit was decided";
        end;
        if current_seq != increment(decided_previous) | !incomplete(decided_previous, decided_high) then
          error "replay continues out of order";
        end;
      elsif incomplete(decided_previous, decided_high) then
        error "replay cut short";
      end;
      if current_kind = NEW then
        if current_seq != decided_high then
          error "new flit skips or repeats a sequence number";
        end;
        decided_high := increment(decided_high);
      end;
      if current_kind != IDLE then
        decided_previous := current_seq;
      end;
    end;
    build.valid := true;
    build.kind := current_kind;
    if current_kind != IDLE then
      build.seq := current_seq;
    end;
    build.beat := position;
    t1 := build;
    position := (position + 1) % BEATS;
    if position = 0 then
      undefine current_kind;
      undefine current_seq;
    end;

    -- ack and replay request, registered for the next cycle
    oldest := (oldest + advance) % SEQ_COUNT;
    if request != SEQ_COUNT then
      replay_pending := true;
      pending_seq := request;
      owed := request;
    end;
  end;
end;

invariant "unacknowledged flits within the replay buffer"
  distance(oldest, next_seq) <= SLOTS;

liveness "a new payload flit keeps reaching the PCS"
  t5.valid & t5.kind = NEW & t5.beat = 0;
