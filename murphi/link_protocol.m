-- Palitana-LL link protocol

const
  SEQ_COUNT: 4;
  WINDOW: 2;
  QUEUE_SIZE: 1;
  FREED_COUNT: 2;
  CHANNEL_SIZE: 2;
  OUTSTANDING: 4;

  -- After a link reset or a fall of link_up the end ignores every flit that it
  -- receives until its own flits sent before the restart have arrived, and it
  -- then discards the flits in flight toward it. This stands for a hold in INIT
  -- longer than the round trip of the link.
  RESTART_HOLD: true;

  -- Freed counts are taken from init flits as well as from idle and payload flits.
  FREED_FROM_INIT: true;

  -- A nak that names the oldest unacknowledged flit starts a replay.
  NAK_OLDEST: true;

  -- An ack during a replay removes the flits that it acknowledges from the
  -- replay. With false the replay resends them and the receiver drops them.
  REPLAY_SKIPS_ACKED: true;

type
  -- End 0 sends payload flits, end 1 only idle and init flits. Each direction
  -- runs the same rules, so one direction of payload stands for both.
  LinkEnd: 0..1;
  Seq: 0..SEQ_COUNT-1;
  Freed: 0..FREED_COUNT-1;
  Entries: 0..QUEUE_SIZE;

  -- Message -1 stands for any message already committed at the far end, and
  -- -2 for a payload flit that carries only messages of other channels. The
  -- oldest message not yet committed is always 0.
  Message: -2..OUTSTANDING;
  Count: 0..OUTSTANDING;

  FlitKind: enum { IDLE, PAYLOAD, INIT };
  AckCommand: enum { ACK_NONE, ACK, NAK };
  LinkState: enum { LINK_INIT, LINK_RUN };

  Flit: record
    kind: FlitKind;
    ack_command: AckCommand;
    ack_seq: Seq;
    seen: boolean;
    seq: Seq;
    message: Message;
    freed: Freed;
  end;

  Channel: record
    count: 0..CHANNEL_SIZE;
    flits: array[0..CHANNEL_SIZE-1] of Flit;
  end;

  Node: record
    state: LinkState;
    seen: boolean;
    held: boolean;

    -- transmitter
    next_seq: Seq;
    oldest: Seq;
    replaying: boolean;
    replay_start: Seq;
    replay_next: Seq;
    stored: array[Seq] of Message;
    credits: Entries;
    last_freed: Freed;
    issued: Count;

    -- receiver
    expected: Seq;
    nak_due: boolean;
    nak_pending: boolean;
    occupied: Entries;
    own_freed: Freed;

    -- messages issued by this end before the latest restart and not yet committed
    at_risk: Count;
  end;

var
  node: array[LinkEnd] of Node;
  channel: array[LinkEnd] of Channel;
  calm: boolean;

-- sequence arithmetic
function distance(first: Seq; last: Seq): Seq;
begin
  return (last + SEQ_COUNT - first) % SEQ_COUNT;
end;

function increment(s: Seq): Seq;
begin
  return (s + 1) % SEQ_COUNT;
end;

function peer(e: LinkEnd): LinkEnd;
begin
  return 1 - e;
end;

function unacknowledged(e: LinkEnd): Seq;
begin
  return distance(node[e].oldest, node[e].next_seq);
end;

-- entry k of the replay buffer is still needed
function live(e: LinkEnd; k: Seq): boolean;
begin
  if distance(node[e].oldest, k) < unacknowledged(e) then
    return true;
  end;
  if node[e].replaying then
    return distance(node[e].replay_next, k) < distance(node[e].replay_next, node[e].next_seq);
  end;
  return false;
end;

procedure prune(e: LinkEnd);
begin
  for k: Seq do
    if !live(e, k) then
      undefine node[e].stored[k];
    end;
  end;
end;

-- message m of sender o can still reach the far end
function present(o: LinkEnd; m: Message): boolean;
begin
  for k: Seq do
    if !isundefined(node[o].stored[k]) then
      if node[o].stored[k] = m then
        return true;
      end;
    end;
  end;
  for i: 0..CHANNEL_SIZE-1 do
    if i < channel[o].count then
      if channel[o].flits[i].kind = PAYLOAD then
        if channel[o].flits[i].message = m then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- renumber the messages of sender o after its oldest one is committed or lost
procedure retire(o: LinkEnd);
begin
  for k: Seq do
    if !isundefined(node[o].stored[k]) then
      if node[o].stored[k] >= 0 then
        node[o].stored[k] := node[o].stored[k] - 1;
      end;
    end;
  end;
  for i: 0..CHANNEL_SIZE-1 do
    if i < channel[o].count then
      if channel[o].flits[i].kind = PAYLOAD then
        if channel[o].flits[i].message >= 0 then
          channel[o].flits[i].message := channel[o].flits[i].message - 1;
        end;
      end;
    end;
  end;
  node[o].issued := node[o].issued - 1;
  if node[o].at_risk > 0 then
    node[o].at_risk := node[o].at_risk - 1;
  end;
end;

-- drop messages that can no longer arrive
procedure settle();
begin
  for o: LinkEnd do
    while node[o].issued > 0 & !present(o, 0) do
      if node[o].at_risk = 0 then
        error "message lost without a restart";
      end;
      cover "message lost at a restart" true;
      retire(o);
    end;
  end;
end;

-- an idle or init flit that repeats the last flit in the channel adds nothing
function repeats_last(e: LinkEnd; kind: FlitKind): boolean;
var
  last: Flit;
begin
  if channel[e].count = 0 then
    return false;
  end;
  last := channel[e].flits[channel[e].count - 1];
  if last.kind != kind | last.freed != node[e].own_freed then
    return false;
  end;
  if kind = INIT then
    return last.seen = node[e].seen;
  end;
  return !node[e].nak_due & last.ack_command = ACK & last.ack_seq = node[e].expected;
end;

procedure pop(o: LinkEnd);
begin
  for i: 0..CHANNEL_SIZE-2 do
    channel[o].flits[i] := channel[o].flits[i + 1];
  end;
  undefine channel[o].flits[CHANNEL_SIZE - 1];
  channel[o].count := channel[o].count - 1;
end;

procedure push(e: LinkEnd; f: Flit);
begin
  channel[e].flits[channel[e].count] := f;
  channel[e].count := channel[e].count + 1;
end;

procedure restart(e: LinkEnd);
begin
  alias n: node[e] do
    n.state := LINK_INIT;
    n.seen := false;
    n.held := false;
    n.next_seq := 0;
    n.oldest := 0;
    n.replaying := false;
    undefine n.replay_start;
    undefine n.replay_next;
    undefine n.stored;
    n.credits := 0;
    n.last_freed := 0;
    n.expected := 0;
    n.nak_due := false;
    n.nak_pending := false;
    n.own_freed := QUEUE_SIZE - n.occupied;
  end;

  -- every message not yet committed may now be lost, in both directions
  for o: LinkEnd do
    node[o].at_risk := node[o].issued;
  end;
end;

procedure start_replay(e: LinkEnd; first: Seq);
begin
  node[e].replaying := true;
  node[e].replay_start := first;
  node[e].replay_next := first;
end;

-- header and freed count of a flit sent in RUN
procedure build_run_flit(e: LinkEnd; var f: Flit);
begin
  if node[e].nak_due then
    f.ack_command := NAK;
    node[e].nak_due := false;
    node[e].nak_pending := true;
  else
    f.ack_command := ACK;
  end;
  f.ack_seq := node[e].expected;
  f.freed := node[e].own_freed;
end;

procedure take_freed(r: LinkEnd; freed: Freed);
var
  total: 0..QUEUE_SIZE + FREED_COUNT;
begin
  total := node[r].credits + (freed + FREED_COUNT - node[r].last_freed) % FREED_COUNT;
  if total > QUEUE_SIZE then
    error "credit counter above the queue size";
  end;
  node[r].credits := total;
  node[r].last_freed := freed;
end;

procedure take_ack(r: LinkEnd; f: Flit);
var
  ahead: Seq;
begin
  if f.ack_command = ACK_NONE then
    error "idle or payload flit without an ack command";
  end;
  ahead := distance(node[r].oldest, f.ack_seq);
  if ahead > unacknowledged(r) then
    error "ack or nak outside the window";
  end;

  -- acknowledge the flits before the ack number
  if ahead > 0 then
    node[r].oldest := f.ack_seq;
    if node[r].replaying & REPLAY_SKIPS_ACKED then
      if distance(node[r].oldest, node[r].replay_next) > unacknowledged(r) then
        cover "ack during a replay skips flits" true;
        node[r].replay_next := node[r].oldest;
      end;
      if node[r].replay_next = node[r].next_seq then
        node[r].replaying := false;
        undefine node[r].replay_start;
        undefine node[r].replay_next;
      end;
    end;
    prune(r);
  end;

  -- replay from the nak number unless that replay is under way
  if f.ack_command = NAK & f.ack_seq != node[r].next_seq & (ahead > 0 | NAK_OLDEST) then
    if !(node[r].replaying & node[r].replay_start = f.ack_seq) then
      cover "nak during a replay restarts it" node[r].replaying;
      cover "nak starts a replay" true;
      start_replay(r, f.ack_seq);
    else
      cover "repeated nak ignored" true;
    end;
  end;
  cover "nak naming no flit acts as an ack" f.ack_command = NAK & f.ack_seq = node[r].next_seq & ahead > 0;
end;

procedure take_payload(r: LinkEnd; o: LinkEnd; f: Flit);
var
  behind: Seq;
begin
  alias n: node[r] do
    if f.seq = n.expected then
      cover "sequence number wraps" n.expected = SEQ_COUNT - 1;
      if f.message != -2 then
        if n.occupied = QUEUE_SIZE then
          error "payload flit finds the queue full";
        end;
        if f.message != 0 then
          error "message duplicated or out of order";
        end;
        cover "queue full after a commit" n.occupied = QUEUE_SIZE - 1;
        n.occupied := n.occupied + 1;
        retire(o);
      end;
      n.expected := increment(n.expected);
      n.nak_due := false;
      n.nak_pending := false;
    else
      behind := distance(f.seq, n.expected);
      cover "replayed duplicate dropped" behind > 0 & behind <= SEQ_COUNT / 2;
      if behind = 0 | behind > SEQ_COUNT / 2 then
        cover "payload after a gap" true;
        if distance(n.expected, f.seq) >= WINDOW then
          error "payload sequence number beyond the window";
        end;
        if !n.nak_pending then
          n.nak_due := true;
        end;
      end;
    end;
  end;
end;

procedure receive_good(r: LinkEnd; o: LinkEnd; f: Flit);
begin
  alias n: node[r] do
    if f.kind = INIT then
      if n.state = LINK_INIT then
        n.seen := true;
        if f.seen then
          n.state := LINK_RUN;
        end;
        if FREED_FROM_INIT then
          take_freed(r, f.freed);
        end;
      elsif !f.seen then
        cover "restart on the peer's init" true;
        restart(r);
        n.seen := true;
        if FREED_FROM_INIT then
          take_freed(r, f.freed);
        end;
      end;
    elsif n.state = LINK_RUN | n.seen then
      cover "enter RUN on an idle or payload flit" n.state = LINK_INIT;
      n.state := LINK_RUN;
      take_ack(r, f);
      take_freed(r, f.freed);
      if f.kind = PAYLOAD then
        take_payload(r, o, f);
      end;
    end;
  end;
end;

procedure receive_bad(r: LinkEnd);
begin
  if node[r].state = LINK_RUN & !node[r].nak_pending then
    node[r].nak_due := true;
  end;
end;

function drained(): boolean;
begin
  for e: LinkEnd do
    if node[e].state != LINK_RUN | node[e].issued != 0 | node[e].replaying | unacknowledged(e) != 0 then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  calm := false;
  for e: LinkEnd do
    node[e].occupied := 0;
    node[e].issued := 0;
  end;
  for e: LinkEnd do
    restart(e);
    channel[e].count := 0;
    undefine channel[e].flits;
  end;
end;

ruleset e: LinkEnd do

  -- send flits
  rule "send init"
    node[e].state = LINK_INIT & channel[e].count < CHANNEL_SIZE & !repeats_last(e, INIT)
  ==>
  var
    f: Flit;
  begin
    undefine f;
    f.kind := INIT;
    f.ack_command := ACK_NONE;
    f.seen := node[e].seen;
    f.freed := node[e].own_freed;
    push(e, f);
    settle();
  end;

  rule "send idle"
    node[e].state = LINK_RUN & !node[e].replaying & channel[e].count < CHANNEL_SIZE
    & !repeats_last(e, IDLE)
  ==>
  var
    f: Flit;
  begin
    undefine f;
    f.kind := IDLE;
    build_run_flit(e, f);
    push(e, f);
    settle();
  end;

  ruleset carries: boolean do
    rule "send new payload"
      e = 0 & node[e].state = LINK_RUN & !node[e].replaying & channel[e].count < CHANNEL_SIZE
      & (node[e].credits > 0 | !carries) & unacknowledged(e) < WINDOW
    ==>
    var
      f: Flit;
    begin
      cover "window full" unacknowledged(e) = WINDOW - 1;
      undefine f;
      f.kind := PAYLOAD;
      build_run_flit(e, f);
      f.seq := node[e].next_seq;
      if carries then
        if node[e].issued = OUTSTANDING then
          error "more messages outstanding than the model holds";
        end;
        f.message := node[e].issued;
        node[e].issued := node[e].issued + 1;
        node[e].credits := node[e].credits - 1;
      else
        f.message := -2;
      end;
      node[e].stored[node[e].next_seq] := f.message;
      node[e].next_seq := increment(node[e].next_seq);
      push(e, f);
      settle();
    end;
  end;

  rule "send replayed payload"
    node[e].state = LINK_RUN & node[e].replaying & channel[e].count < CHANNEL_SIZE
  ==>
  var
    f: Flit;
  begin
    undefine f;
    f.kind := PAYLOAD;
    build_run_flit(e, f);
    f.seq := node[e].replay_next;
    if isundefined(node[e].stored[f.seq]) then
      error "replay of an empty replay buffer entry";
    end;
    f.message := node[e].stored[f.seq];
    node[e].replay_next := increment(node[e].replay_next);
    if node[e].replay_next = node[e].next_seq then
      node[e].replaying := false;
      undefine node[e].replay_start;
      undefine node[e].replay_next;
    end;
    prune(e);
    push(e, f);
    settle();
  end;

  -- receive the flit at the head of the peer's channel
  rule "receive good flit"
    channel[peer(e)].count > 0
  ==>
  var
    f: Flit;
    o: LinkEnd;
  begin
    o := peer(e);
    f := channel[o].flits[0];
    pop(o);
    if !node[e].held then
      receive_good(e, o, f);
    end;
    settle();
  end;

  rule "receive bad flit"
    !calm & channel[peer(e)].count > 0
  ==>
  begin
    pop(peer(e));
    if !node[e].held then
      receive_bad(e);
    end;
    settle();
  end;

  rule "lose flit"
    !calm & channel[peer(e)].count > 0
  ==>
  begin
    pop(peer(e));
    settle();
  end;

  -- replay timer expiry
  rule "replay timeout"
    node[e].state = LINK_RUN & unacknowledged(e) != 0
  ==>
  begin
    cover "timeout during a replay" node[e].replaying;
    start_replay(e, node[e].oldest);
    settle();
  end;

  -- end of the hold after a restart
  rule "hold ends"
    node[e].held & channel[e].count = 0
  ==>
  begin
    node[e].held := false;
    channel[peer(e)].count := 0;
    undefine channel[peer(e)].flits;
    settle();
  end;

  -- transaction layer takes the head of the queue
  rule "drain queue"
    node[e].occupied > 0
  ==>
  begin
    node[e].occupied := node[e].occupied - 1;
    node[e].own_freed := (node[e].own_freed + 1) % FREED_COUNT;
    settle();
  end;

  -- link reset of this end alone, which also empties its receive queue
  rule "link reset"
    !calm
  ==>
  begin
    node[e].occupied := 0;
    restart(e);
    node[e].held := RESTART_HOLD;
    settle();
  end;

  -- fall of link_up at this end, the receive queue keeps its contents
  rule "link_up drop"
    !calm
  ==>
  begin
    restart(e);
    node[e].held := RESTART_HOLD;
    settle();
  end;

end;

-- Calm starts with both channels empty, which loses no case because the flits
-- in flight can first be received good.
rule "channel stops failing"
  !calm & forall e: LinkEnd do channel[e].count = 0 end
==>
begin
  calm := true;
end;

invariant "credits, occupied entries and messages in flight within the queue size"
  forall o: LinkEnd do
    node[o].credits + node[peer(o)].occupied + node[o].issued - node[o].at_risk <= QUEUE_SIZE
  end;

invariant "at most WINDOW flits unacknowledged"
  forall e: LinkEnd do
    unacknowledged(e) <= WINDOW
  end;

liveness "every message is delivered once the channel stops failing"
  !calm | drained();
