-- Retry link protocol

const
  SEQ_MOD: 8;
  WINDOW: 3;
  ID_MOD: 16;
  LINK_DEPTH: 2;
  TS_MOD: 2;

type
  seq_t: 0..SEQ_MOD - 1;
  count_t: 0..WINDOW;
  id_t: 0..ID_MOD - 1;
  ts_t: 0..TS_MOD - 1;
  kind_t: enum { FRAME, PROBE, ACK, NAK, ECHO };

  message_t: record
    kind: kind_t;
    seq: seq_t;
    id: id_t;
    start: boolean;
    ts: ts_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH - 1] of message_t;
  end;

  -- id and delivered are ghost fields for the checks
  slot_t: record
    id: id_t;
    delivered: boolean;
  end;

  sender_t: record
    up: boolean;
    next: seq_t;
    unacked: count_t;
    pending: count_t;
    buffer: array [seq_t] of slot_t;
    probe_sent: boolean;
    probe_ts: ts_t;
    source_id: id_t;
  end;

  receiver_t: record
    expect: seq_t;
    nak_sent: boolean;
    last_id: id_t;
  end;

var
  sender: sender_t;
  receiver: receiver_t;
  forward: link_t;
  reverse: link_t;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_sub(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function held(): count_t;
begin
  if sender.unacked > sender.pending then
    return sender.unacked;
  end;
  return sender.pending;
end;

-- Link queues

procedure push(var link: link_t; message: message_t);
begin
  assert link.count < LINK_DEPTH "push to a full link";
  link.entry[link.count] := message;
  link.count := link.count + 1;
end;

procedure pop(var link: link_t);
begin
  for i: 0..LINK_DEPTH - 2 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure send_frame(seq: seq_t; id: id_t);
var message: message_t;
begin
  undefine message;
  message.kind := FRAME;
  message.seq := seq;
  message.id := id;
  push(forward, message);
end;

procedure send_probe(start: boolean; ts: ts_t);
var message: message_t;
begin
  undefine message;
  message.kind := PROBE;
  message.start := start;
  if start then
    message.ts := ts;
  end;
  push(forward, message);
end;

procedure send_reply(kind: kind_t; seq: seq_t);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  message.seq := seq;
  push(reverse, message);
end;

-- Sender buffer

-- Free every slot outside the frames still held, from the older of the
-- oldest unacknowledged frame and the replay pointer up to next.
procedure trim();
var offset: 0..SEQ_MOD;
begin
  for s: seq_t do
    if !sender.up then
      undefine sender.buffer[s];
    else
      offset := (sender.next + SEQ_MOD - s) % SEQ_MOD;
      if offset = 0 | offset > held() then
        undefine sender.buffer[s];
      end;
    end;
  end;
end;

-- Check that the frames at these offsets behind next were delivered
procedure check_delivered(newest_offset: 0..SEQ_MOD; oldest_offset: 0..SEQ_MOD);
var s: seq_t;
begin
  for offset: 1..WINDOW do
    if offset >= newest_offset & offset <= oldest_offset then
      s := seq_sub(sender.next, offset);
      assert !isundefined(sender.buffer[s].id) "acknowledged frame not held";
      assert sender.buffer[s].delivered "acknowledged frame never delivered";
    end;
  end;
end;

startstate "link start after enable"
begin
  undefine sender;
  sender.up := false;
  sender.unacked := 0;
  sender.pending := 0;
  sender.probe_sent := false;
  sender.probe_ts := 0;
  sender.source_id := 0;

  undefine receiver;
  receiver.expect := SEQ_MOD - 2;
  receiver.nak_sent := false;
  receiver.last_id := ID_MOD - 1;

  undefine forward;
  forward.count := 0;
  undefine reverse;
  reverse.count := 0;
end;

-- Sender reset

rule "sender reset"
  true
==>
begin
  undefine sender.next;
  sender.up := false;
  sender.unacked := 0;
  sender.pending := 0;
  sender.probe_sent := false;
  sender.probe_ts := 0;
  trim();
end;

-- Link start

-- Hold the first probe until every message sent before the reset has left
-- both links, which is what a wait of PROBE_INTERVAL cycles longer than the
-- round trip gives. Its timestamp is the same after every reset, so an echo
-- of a probe from before the reset would otherwise end link start early.
rule "send link start probe"
  !sender.up & forward.count < LINK_DEPTH
  & (sender.probe_sent | forward.count = 0 & reverse.count = 0)
==>
begin
  if sender.probe_sent then
    sender.probe_ts := (sender.probe_ts + 1) % TS_MOD;
  end;
  sender.probe_sent := true;
  send_probe(true, sender.probe_ts);
end;

-- Sender transmit

rule "admit frame"
  sender.up & held() < WINDOW
  & (sender.pending > 0 | forward.count < LINK_DEPTH)
==>
begin
  sender.buffer[sender.next].id := sender.source_id;
  sender.buffer[sender.next].delivered := false;
  if sender.pending = 0 then
    send_frame(sender.next, sender.source_id);
  else
    sender.pending := sender.pending + 1;
  end;
  sender.next := seq_add(sender.next, 1);
  sender.unacked := sender.unacked + 1;
  sender.source_id := (sender.source_id + 1) % ID_MOD;
end;

rule "replay frame"
  sender.up & sender.pending > 0 & forward.count < LINK_DEPTH
==>
var s: seq_t;
begin
  s := seq_sub(sender.next, sender.pending);
  assert !isundefined(sender.buffer[s].id) "replay of a freed frame";
  send_frame(s, sender.buffer[s].id);
  sender.pending := sender.pending - 1;
  trim();
end;

rule "send probe"
  sender.up & forward.count < LINK_DEPTH
==>
begin
  send_probe(false, 0);
end;

rule "replay timeout"
  sender.up & sender.unacked > 0
==>
begin
  sender.pending := sender.unacked;
  trim();
end;

-- Sender receive

rule "sender receive"
  reverse.count > 0
==>
var message: message_t;
var offset: 0..SEQ_MOD;
begin
  message := reverse.entry[0];
  pop(reverse);

  if !sender.up then
    -- Link start takes only the echo of its last probe
    switch message.kind
    case ACK, NAK:
    case ECHO:
      if message.start & sender.probe_sent & message.ts = sender.probe_ts then
        assert message.seq = receiver.expect "link start echo is stale";
        for i: 0..LINK_DEPTH - 1 do
          if i < forward.count then
            assert forward.entry[i].kind != FRAME "frame in flight at link up";
          end;
        end;
        sender.up := true;
        sender.next := message.seq;

        -- Frames dropped by the reset are now out of reach, so the source
        -- numbering restarts after the last delivered frame
        sender.source_id := (receiver.last_id + 1) % ID_MOD;
      end;
    else
      error "unexpected message in link start";
    end;
  else
    offset := (sender.next + SEQ_MOD - message.seq) % SEQ_MOD;
    switch message.kind
    case ACK:
      if offset >= 1 & offset <= sender.unacked then
        check_delivered(offset, sender.unacked);
        sender.unacked := offset - 1;
        trim();
      elsif offset = sender.unacked + 1 then
        -- Repeat of the last acknowledgement, discarded
      else
        error "ACK outside the window";
      end;
    case NAK:
      if offset <= sender.unacked then
        check_delivered(offset + 1, sender.unacked);
        sender.unacked := offset;
        sender.pending := offset;
        trim();
      else
        error "NAK outside the window";
      end;
    case ECHO:
      -- Round-trip sample only, including a late link start echo
    else
      error "unexpected message while up";
    end;
  end;
end;

-- Far end

rule "receiver takes message"
  forward.count > 0 & reverse.count < LINK_DEPTH
==>
var message: message_t;
var distance: seq_t;
begin
  message := forward.entry[0];
  pop(forward);

  switch message.kind
  case PROBE:
    undefine message.id;
    message.kind := ECHO;
    message.seq := receiver.expect;
    if !message.start then
      undefine message.ts;
    end;
    push(reverse, message);
  case FRAME:
    distance := (message.seq + SEQ_MOD - receiver.expect) % SEQ_MOD;
    if distance = 0 then
      assert message.id = (receiver.last_id + 1) % ID_MOD
        "frame delivered out of order";
      receiver.last_id := message.id;
      if sender.up
         & !isundefined(sender.buffer[message.seq].id)
         & sender.buffer[message.seq].id = message.id then
        sender.buffer[message.seq].delivered := true;
      end;
      receiver.expect := seq_add(receiver.expect, 1);
      receiver.nak_sent := false;
      send_reply(ACK, message.seq);
    elsif distance < SEQ_MOD / 2 then
      if !receiver.nak_sent then
        receiver.nak_sent := true;
        send_reply(NAK, receiver.expect);
      end;
    else
      send_reply(ACK, seq_sub(receiver.expect, 1));
    end;
  else
    error "unexpected message at the far end";
  end;
end;

-- A corrupted frame or probe is detected and treated as lost
rule "receiver takes corrupted message"
  forward.count > 0 & reverse.count < LINK_DEPTH
==>
begin
  pop(forward);
  if !receiver.nak_sent then
    receiver.nak_sent := true;
    send_reply(NAK, receiver.expect);
  end;
end;

-- Link faults

rule "forward link drops"
  forward.count > 0
==>
begin
  pop(forward);
end;

rule "reverse link drops"
  reverse.count > 0
==>
begin
  pop(reverse);
end;

-- Checks

invariant "held frames fit the window"
  sender.unacked <= WINDOW & sender.pending <= WINDOW;

invariant "unacknowledged frames are held"
  sender.up ->
    forall offset: 1..WINDOW do
      offset <= sender.unacked
        -> !isundefined(sender.buffer[seq_sub(sender.next, offset)].id)
    end;

invariant "sender never ahead of the far end by more than the window"
  sender.up ->
    (sender.next + SEQ_MOD - receiver.expect) % SEQ_MOD <= sender.unacked;

ruleset s: seq_t do
  liveness "far end keeps delivering"
    receiver.expect = s;
end;

liveness "every frame can be acknowledged"
  sender.up & sender.unacked = 0 & forward.count = 0 & reverse.count = 0;
