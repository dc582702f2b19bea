-- Port replay pipeline

const
  SLOTS: 4;
  BANKS: 4;

  -- Keep the region a multiple of BANKS, because rotate() moves lines and
  -- banks together
  REGION: 4;
  WINDOW: 4;
  MTU_LINES: 2;
  WRITE_ENTRIES: 2;

  -- Give the other port one write entry per bank. Round robin lets at most
  -- one of its writes pass each of ours, and the entry refills before the
  -- bank's next free slot, so a second entry adds no wait to this port.
  OTHER_ENTRIES: 1;

  -- Size the egress FIFO, reads in flight included, to cover a missed read
  -- slot plus the read latency at the MAC's rate (7 cycles, 5 beats). With
  -- 3 entries a replay of three 2-line frames in a row underruns.
  FIFO_DEPTH: 5;

  -- Rules under check, changed by the failing variants
  CATCH_LEAD: 2;
  ADMIT_HELD: 1;
  COMPLETE_AT_COMMIT: 1;

type
  line_t: 0..REGION - 1;
  span_t: 0..REGION;
  bank_t: 0..BANKS - 1;
  phase_t: 0..SLOTS - 1;
  entry_count_t: 0..WRITE_ENTRIES;
  fifo_count_t: 0..FIFO_DEPTH;

  -- tag is the parity of the writes to a line, a ghost for the read check
  write_t: record
    line: line_t;
    tag: boolean;
  end;

  read_t: record
    valid: boolean;
    line: line_t;
    tag: boolean;
    first: boolean;
    last: boolean;
    discard: boolean;
  end;

  -- first, last and sent describe the frame held in a line
  line_state_t: record
    issued: boolean;
    stored: boolean;
    done: boolean;
    first: boolean;
    last: boolean;
    sent: boolean;
  end;

  beat_t: record
    line: line_t;
    first: boolean;
    last: boolean;
  end;

  bank_state_t: record
    count: entry_count_t;
    entry: array [0..WRITE_ENTRIES - 1] of write_t;
    other_count: 0..OTHER_ENTRIES;
    other_first: boolean;
    done: boolean;
    output: read_t;
  end;

var
  phase: phase_t;
  lines: array [line_t] of line_state_t;
  write_pointer: line_t;
  banks: array [bank_t] of bank_state_t;

  uncommitted: span_t;
  unacked: span_t;
  unread: span_t;
  credit: array [bank_t] of entry_count_t;
  write_request: record valid: boolean; data: write_t; end;

  replaying: boolean;
  read_request: read_t;
  read_return: read_t;
  fifo_count: fifo_count_t;
  fifo: array [0..FIFO_DEPTH - 1] of beat_t;
  egress_open: boolean;

  ingress_open: boolean;
  ingress_lines: 0..MTU_LINES;
  ingress_recent: array [0..1] of boolean;
  other_recent: boolean;
  mac_recent: array [0..1] of boolean;

function back(distance: span_t): line_t;
begin
  return (write_pointer + REGION - distance) % REGION;
end;

function held(): span_t;
begin
  if unacked > unread then
    return unacked;
  end;
  return unread;
end;

-- Count the lines held against the window
function admitted(): span_t;
begin
  if ADMIT_HELD = 1 then
    return held();
  end;
  return unacked;
end;

function in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if read_request.valid & !read_request.discard then
    count := count + 1;
  end;
  for b: bank_t do
    if banks[b].output.valid & !banks[b].output.discard then
      count := count + 1;
    end;
  end;
  if read_return.valid & !read_return.discard then
    count := count + 1;
  end;
  return count;
end;

-- Find the last line of the oldest frame, if the frame has been sent whole
function ack_distance(): span_t;
var found: span_t;
begin
  found := 0;
  for d: 1..REGION do
    if d <= unacked & lines[back(d)].last then
      found := d;
    end;
  end;
  if found > 0 & lines[back(found)].sent then
    return found;
  end;
  return 0;
end;

function can_nak(distance: span_t): boolean;
begin
  return distance >= 1 & distance <= unacked
    & lines[back(distance)].first & lines[back(distance)].sent;
end;

procedure clear_read(var read: read_t);
begin
  undefine read;
  read.valid := false;
end;

-- Drop the frame fields of lines that are no longer held
procedure free_lines();
begin
  for distance: 1..REGION do
    if distance > held() then
      undefine lines[back(distance)].first;
      undefine lines[back(distance)].last;
      undefine lines[back(distance)].sent;
    end;
  end;
end;

-- Rewind the replay to the frame that starts this many lines behind the
-- write pointer
procedure rewind(distance: span_t);
begin
  if read_request.valid then
    read_request.discard := true;
  end;
  for b: bank_t do
    if banks[b].output.valid then
      banks[b].output.discard := true;
    end;
  end;
  if read_return.valid then
    read_return.discard := true;
  end;
  fifo_count := 0;
  undefine fifo;
  egress_open := false;
  unacked := distance;
  unread := distance;
  replaying := true;
  free_lines();
end;

-- Renumber every line one lower, and every bank and slot with it, so that
-- the write pointer is at line 0 between cycles. Bank and slot follow the line number
-- modulo 4, so the rotated state behaves exactly as the original, and
-- states that differ only in the position of the write pointer merge.
procedure rotate();
var saved_line: line_state_t;
var saved_bank: bank_state_t;
var saved_credit: entry_count_t;
begin
  saved_line := lines[0];
  for l: 0..REGION - 2 do
    lines[l] := lines[l + 1];
  end;
  lines[REGION - 1] := saved_line;

  saved_bank := banks[0];
  saved_credit := credit[0];
  for bk: 0..BANKS - 2 do
    banks[bk] := banks[bk + 1];
    credit[bk] := credit[bk + 1];
  end;
  banks[BANKS - 1] := saved_bank;
  credit[BANKS - 1] := saved_credit;

  for bk: bank_t do
    for i: 0..WRITE_ENTRIES - 1 do
      if i < banks[bk].count then
        banks[bk].entry[i].line := (banks[bk].entry[i].line + REGION - 1) % REGION;
      end;
    end;
    if banks[bk].output.valid then
      banks[bk].output.line := (banks[bk].output.line + REGION - 1) % REGION;
    end;
  end;
  if write_request.valid then
    write_request.data.line := (write_request.data.line + REGION - 1) % REGION;
  end;
  if read_request.valid then
    read_request.line := (read_request.line + REGION - 1) % REGION;
  end;
  if read_return.valid then
    read_return.line := (read_return.line + REGION - 1) % REGION;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    if i < fifo_count then
      fifo[i].line := (fifo[i].line + REGION - 1) % REGION;
    end;
  end;
  phase := (phase + SLOTS - 1) % SLOTS;
  write_pointer := (write_pointer + REGION - 1) % REGION;
end;

startstate "reset"
begin
  phase := 0;
  write_pointer := 0;
  for l: line_t do
    lines[l].issued := false;
    lines[l].stored := false;
    lines[l].done := false;
    undefine lines[l].first;
    undefine lines[l].last;
    undefine lines[l].sent;
  end;
  for b: bank_t do
    banks[b].count := 0;
    undefine banks[b].entry;
    banks[b].other_count := 0;
    banks[b].other_first := false;
    banks[b].done := false;
    clear_read(banks[b].output);
    credit[b] := WRITE_ENTRIES;
  end;
  uncommitted := 0;
  unacked := 0;
  unread := 0;
  undefine write_request;
  write_request.valid := false;
  replaying := false;
  clear_read(read_request);
  clear_read(read_return);
  fifo_count := 0;
  undefine fifo;
  egress_open := false;
  ingress_open := false;
  ingress_lines := 0;
  ingress_recent[0] := false;
  ingress_recent[1] := false;
  mac_recent[0] := false;
  mac_recent[1] := false;
  other_recent := false;
end;

-- One core cycle. The parameters are the inputs of the cycle: a first
-- ingress beat offered, the end of the frame on the beat that moves, a
-- write of the other port (BANKS for none, and never in two cycles in a
-- row), and a receive word (0 none,
-- 1 an ACK of the oldest frame, 2 and up a NAK of the frame that starts
-- receive - 1 lines behind the write pointer). The other port replays at
-- full rate, so it reads in every one of its slots, and the MAC takes a
-- beat whenever its line rate allows, which is the worst case for egress.
-- Slots 2 and 3 belong to ports that are not modelled and are free for
-- writes.
ruleset start: boolean; finish: boolean;
        other_write: 0..BANKS; receive: 0..REGION + 1 do
rule "cycle"
  (!start | !ingress_open)
  & (!finish | start | ingress_open)
  & (other_write = BANKS
     | banks[other_write].other_count < OTHER_ENTRIES & !other_recent)
  & (receive = 0
     | receive = 1 & ack_distance() > 0
     | receive > 1 & can_nak(receive - 1))
==>
var bank_busy: array [bank_t] of boolean;
var returns: 0..BANKS;
var next_return: read_t;
var next_output: array [bank_t] of read_t;
var next_done: array [bank_t] of boolean;
var winner: 0..2;
var line: line_t;
var b: bank_t;
var target: span_t;
var live_outputs: 0..BANKS;
var mac_ready: boolean;
var ingress_move: boolean;
var egress_move: boolean;
var first: boolean;
var last: boolean;
var issue: boolean;
var frame_end: span_t;
var acked: span_t;
begin
  acked := ack_distance();
  mac_ready := !(mac_recent[0] & mac_recent[1]);

  -- Check the read returns of this port
  returns := 0;
  clear_read(next_return);
  for bk: bank_t do
    if banks[bk].output.valid then
      returns := returns + 1;
      next_return := banks[bk].output;
    end;
  end;
  assert returns <= 1 "two read returns in one cycle";

  -- Write the last return into the egress FIFO
  if read_return.valid & !read_return.discard then
    assert fifo_count < FIFO_DEPTH "egress FIFO overflow";
    fifo[fifo_count].line := read_return.line;
    fifo[fifo_count].first := read_return.first;
    fifo[fifo_count].last := read_return.last;
    fifo_count := fifo_count + 1;
  end;

  -- Read the macros in their slots
  for bk: bank_t do
    bank_busy[bk] := false;
    clear_read(next_output[bk]);
  end;
  if read_request.valid then
    b := read_request.line % BANKS;
    assert (phase + SLOTS - b % SLOTS) % SLOTS = 0 "read outside its slot";
    assert lines[read_request.line].stored = read_request.tag
      "replay read an unwritten or overwritten line";
    bank_busy[b] := true;
    next_output[b] := read_request;
    undefine next_output[b].tag;
  end;
  for bk: bank_t do
    if (phase + SLOTS - bk % SLOTS) % SLOTS = 1 then
      bank_busy[bk] := true;
    end;
  end;

  -- Write the macros, round robin over ports
  for bk: bank_t do
    next_done[bk] := false;
    winner := 2;
    if !bank_busy[bk] then
      if banks[bk].count > 0 & (banks[bk].other_count = 0 | !banks[bk].other_first) then
        winner := 0;
      elsif banks[bk].other_count > 0 then
        winner := 1;
      end;
    end;
    if winner = 0 then
      assert lines[banks[bk].entry[0].line].stored != banks[bk].entry[0].tag
        "two writes of one line held at once";
      lines[banks[bk].entry[0].line].stored := banks[bk].entry[0].tag;
      for i: 0..WRITE_ENTRIES - 2 do
        if i + 1 < banks[bk].count then
          banks[bk].entry[i] := banks[bk].entry[i + 1];
        end;
      end;
      banks[bk].count := banks[bk].count - 1;
      undefine banks[bk].entry[banks[bk].count];
      next_done[bk] := true;
      banks[bk].other_first := true;
    elsif winner = 1 then
      banks[bk].other_count := banks[bk].other_count - 1;
      banks[bk].other_first := false;
    end;
    if banks[bk].other_count = 0 & banks[bk].count = 0 then
      banks[bk].other_first := false;
    end;
  end;

  -- Take new write entries
  if write_request.valid then
    b := write_request.data.line % BANKS;
    assert banks[b].count < WRITE_ENTRIES "write entry overflow";
    banks[b].entry[banks[b].count] := write_request.data;
    banks[b].count := banks[b].count + 1;
  end;
  if other_write < BANKS then
    banks[other_write].other_count := banks[other_write].other_count + 1;
  end;

  -- Take done pulses and return credits
  for bk: bank_t do
    if banks[bk].done then
      target := 0;
      for d: 1..REGION do
        if d <= uncommitted & back(d) % BANKS = bk then
          if !lines[back(d)].done then
            target := d;
          end;
        end;
      end;
      assert target > 0 "done pulse without a write";
      lines[back(target)].done := true;
      credit[bk] := credit[bk] + 1;
    end;
    banks[bk].done := next_done[bk];
  end;

  -- Advance the committed pointer over done lines
  while uncommitted > 0 & lines[back(uncommitted)].done do
    lines[back(uncommitted)].done := false;
    uncommitted := uncommitted - 1;
  end;

  -- Egress from the replay FIFO
  egress_move := false;
  if replaying & mac_ready then
    if fifo_count > 0 then
      line := fifo[0].line;
      assert egress_open | fifo[0].first "replay starts inside a frame";
      egress_move := true;
      egress_open := !fifo[0].last;
      if !isundefined(lines[line].sent) then
        lines[line].sent := true;
      end;
      for i: 0..FIFO_DEPTH - 2 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    else
      assert !egress_open "egress underrun in a replayed frame";
    end;
  end;

  -- Ingress beat, forwarded in live mode
  b := write_pointer % BANKS;
  ingress_move := (ingress_open | start)
    & credit[b] > 0
    & !(ingress_recent[0] & ingress_recent[1])
    & (ingress_open | admitted() + MTU_LINES <= WINDOW)
    & (replaying | mac_ready);
  if !replaying & mac_ready & egress_open then
    assert ingress_move "egress underrun in a live frame";
  end;
  undefine write_request;
  write_request.valid := false;
  if ingress_move then
    assert held() < REGION "write pointer entered a held line";
    first := !ingress_open;
    last := finish | ingress_lines + 1 = MTU_LINES;
    lines[write_pointer].issued := !lines[write_pointer].issued;
    lines[write_pointer].done := false;
    lines[write_pointer].first := first;
    lines[write_pointer].last := last;
    if first | last then
      lines[write_pointer].sent := !replaying;
    else
      undefine lines[write_pointer].sent;
    end;
    write_request.valid := true;
    write_request.data.line := write_pointer;
    write_request.data.tag := lines[write_pointer].issued;
    credit[b] := credit[b] - 1;
    write_pointer := (write_pointer + 1) % REGION;
    uncommitted := uncommitted + 1;
    unacked := unacked + 1;
    if replaying then
      unread := unread + 1;
    else
      egress_move := true;
      egress_open := !last;
    end;
    if last then
      ingress_open := false;
      ingress_lines := 0;
    else
      ingress_open := true;
      ingress_lines := ingress_lines + 1;
    end;
  end;

  -- Issue a replay read in this port's slot
  clear_read(read_request);
  if replaying & unread > uncommitted then
    line := back(unread);
    live_outputs := 0;
    for bk: bank_t do
      if next_output[bk].valid & !next_output[bk].discard then
        live_outputs := live_outputs + 1;
      end;
    end;
    issue := (phase + 1 + SLOTS - (line % BANKS) % SLOTS) % SLOTS = 0
      & fifo_count + live_outputs
        + (next_return.valid & !next_return.discard ? 1 : 0) < FIFO_DEPTH;
    -- A frame still arriving starts only with a lead of committed lines
    if issue & lines[line].first then
      frame_end := 0;
      for d: 1..REGION do
        if d <= unread & (d > uncommitted | COMPLETE_AT_COMMIT = 0)
           & lines[back(d)].last then
          frame_end := d;
        end;
      end;
      issue := frame_end > 0 | unread - uncommitted >= CATCH_LEAD;
    end;
    if issue then
      read_request.valid := true;
      read_request.line := line;
      read_request.tag := lines[line].issued;
      read_request.first := lines[line].first;
      read_request.last := lines[line].last;
      read_request.discard := false;
      unread := unread - 1;
    end;
  end;

  -- Move the read pipeline
  for bk: bank_t do
    banks[bk].output := next_output[bk];
  end;
  read_return := next_return;

  -- Apply the receive word, decided on the state at the start of the cycle
  if receive = 1 then
    unacked := acked - 1 + (ingress_move ? 1 : 0);
    free_lines();
  elsif receive > 1 then
    rewind(receive - 1 + (ingress_move ? 1 : 0));
  end;

  -- Return to live mode
  if replaying & unread = 0 & in_flight() = 0 & fifo_count = 0
     & !egress_open & !ingress_open then
    replaying := false;
  end;

  -- Clear the parity of settled lines
  -- A line whose last write has landed and that no read is about to check
  -- keeps only the equality of its two parity bits, so both are cleared to
  -- merge states that differ in them alone.
  for l: line_t do
    if lines[l].issued = lines[l].stored
       & !(read_request.valid & read_request.line = l) then
      lines[l].issued := false;
      lines[l].stored := false;
    end;
  end;

  -- Advance rate histories and the slot phase
  ingress_recent[1] := ingress_recent[0];
  ingress_recent[0] := ingress_move;
  mac_recent[1] := mac_recent[0];
  mac_recent[0] := egress_move;
  other_recent := other_write < BANKS;
  phase := (phase + 1) % SLOTS;

  -- Return the write pointer to line 0
  if write_pointer != 0 then
    rotate();
  end;
end;
end;

-- Checks

invariant "pointers inside the region"
  unacked <= REGION & unread <= REGION & uncommitted < REGION;

liveness "every frame can be acknowledged and the replay ended"
  unacked = 0 & !replaying & uncommitted = 0;
