-- =============================================================================
-- register_access.m : register request, repeat and reply messages
-- =============================================================================

const
  FAULT     : 0;

  CLIENTS   : 2;
  SEQUENCES : 2;
  SLOTS     : 2;
  OPS       : 2;
  INFLIGHT  : 2;

type
  client_t   : 0..CLIENTS - 1;
  sequence_t : 0..SEQUENCES - 1;
  progress_t : 0..SEQUENCES;
  ring_t     : 0..SLOTS - 1;
  fill_t     : 0..SLOTS;
  op_t       : 0..OPS;
  reply_t    : 0..1;
  access_t   : enum { ACCESS_IDLE, ACCESS_EXECUTE, ACCESS_QUEUE };

  -- a request is its client (source address, port and session) and sequence
  key_t : record
    client   : client_t;
    sequence : sequence_t;
  end;

var
  -- hosts
  next_sequence : array [client_t] of progress_t;
  in_device     : array [client_t] of 0..INFLIGHT;

  -- clk_eth_rx receive path and the request ring
  arriving      : boolean;
  arrival       : key_t;
  ring          : array [ring_t] of key_t;
  ring_head     : ring_t;
  ring_fill     : fill_t;
  writer_held   : boolean;

  -- clk_proc register access
  access        : access_t;
  current       : key_t;
  current_slot  : ring_t;
  operations    : op_t;
  executed      : boolean;
  stored_valid  : boolean;
  stored        : key_t;
  reply_slot    : reply_t;
  slot_data     : array [reply_t] of key_t;

  -- clk_eth_tx reply in flight
  sending       : boolean;
  sent_key      : key_t;
  sent_slot     : reply_t;

  -- executions since the last rst_proc, and the last one
  done          : array [client_t] of array [sequence_t] of boolean;
  last_valid    : boolean;
  last          : key_t;

  resets_left   : 0..2;
  finished_tick : boolean;

function same(a : key_t; b : key_t) : boolean;
begin
  return a.client = b.client & a.sequence = b.sequence;
end;

-- the repeat rule compares source address, port, session and sequence
function repeat_of(a : key_t; b : key_t) : boolean;
begin
  if FAULT = 2 then
    return a.sequence = b.sequence;
  end;
  return same(a, b);
end;

-- =============================================================================
-- Hosts
-- =============================================================================

-- a request or a retry of it; a retry may be sent at any time
ruleset c : client_t do
rule "host sends"
  next_sequence[c] < SEQUENCES & !arriving & in_device[c] < INFLIGHT
==>
begin
  arriving := true;
  arrival.client := c;
  arrival.sequence := next_sequence[c];
  in_device[c] := in_device[c] + 1;
end;
end;

-- a request leaves the device when it is taken or lost
procedure host_loses(k : key_t);
begin
  in_device[k.client] := in_device[k.client] - 1;
end;

procedure host_receives(k : key_t);
begin
  if next_sequence[k.client] < SEQUENCES then
    if k.sequence = next_sequence[k.client] then
      next_sequence[k.client] := next_sequence[k.client] + 1;
    end;
  end;
end;

-- =============================================================================
-- Receive path and request ring
-- =============================================================================

-- a frame is committed whole after its FCS, or dropped when the ring is
-- full or its writer is held
rule "frame ends"
  arriving
==>
var slot : ring_t;
begin
  if ring_fill < SLOTS & !writer_held then
    slot := (ring_head + ring_fill) % SLOTS;
    ring[slot] := arrival;
    ring_fill := ring_fill + 1;
  else
    host_loses(arrival);
  end;
  arriving := false;
  undefine arrival;
end;

procedure ring_pop();
begin
  host_loses(ring[ring_head]);
  undefine ring[ring_head];
  ring_head := (ring_head + 1) % SLOTS;
  ring_fill := ring_fill - 1;
end;

procedure ring_clear();
begin
  for s : ring_t do
    if !isundefined(ring[s].client) then
      host_loses(ring[s]);
    end;
  end;
  undefine ring;
  ring_head := 0;
  ring_fill := 0;
end;

-- =============================================================================
-- Register access
-- =============================================================================

rule "access takes a request"
  access = ACCESS_IDLE & ring_fill > 0
==>
begin
  current := ring[ring_head];
  current_slot := ring_head;
  if stored_valid & repeat_of(current, stored) then
    assert done[current.client][current.sequence]
      "repeat answered without an execution since rst_proc";
    executed := false;
    ring_pop();
    writer_held := false;
    access := ACCESS_QUEUE;
  else
    executed := true;
    operations := 0;
    access := ACCESS_EXECUTE;
  end;
end;

-- each operation is read from the ring slot that the request was taken from
-- and written into the free reply slot
rule "access executes an operation"
  access = ACCESS_EXECUTE & operations < OPS
==>
begin
  assert !isundefined(ring[current_slot].client) & same(ring[current_slot], current)
    "operations of two requests interleaved";
  slot_data[1 - reply_slot] := current;
  operations := operations + 1;
end;

rule "access releases the request"
  access = ACCESS_EXECUTE & operations = OPS
==>
begin
  assert !isundefined(ring[current_slot].client) & same(ring[current_slot], current)
    "operations of two requests interleaved";
  assert !(last_valid & same(last, current)) "repeat of the last request executed";
  done[current.client][current.sequence] := true;
  last_valid := true;
  last := current;
  ring_pop();
  writer_held := false;
  undefine operations;
  access := ACCESS_QUEUE;
end;

-- the header and the slot change only while no reply is in flight
rule "access queues the reply"
  access = ACCESS_QUEUE & !sending
==>
begin
  if executed | FAULT = 1 then
    reply_slot := 1 - reply_slot;
  end;
  if executed then
    stored_valid := true;
    stored := current;
  end;
  sending := true;
  sent_key := stored;
  sent_slot := reply_slot;
  access := ACCESS_IDLE;
  undefine current;
  undefine current_slot;
  undefine executed;
end;

-- =============================================================================
-- Transmitter
-- =============================================================================

rule "reply sent"
  sending
==>
begin
  assert !isundefined(slot_data[sent_slot].client) & same(slot_data[sent_slot], sent_key)
    "reply data of another request";
  assert done[sent_key.client][sent_key.sequence] "reply to a request never executed";
  host_receives(sent_key);
  sending := false;
  undefine sent_key;
  undefine sent_slot;
end;

-- =============================================================================
-- Resets
-- =============================================================================

-- every register takes its reset value, so no execution survives
rule "rst_proc"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if arriving then
    host_loses(arrival);
    arriving := false;
    undefine arrival;
  end;
  ring_clear();
  writer_held := false;
  access := ACCESS_IDLE;
  undefine current;
  undefine current_slot;
  undefine operations;
  undefine executed;
  if FAULT != 4 then
    stored_valid := false;
    undefine stored;
  end;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
  for c : client_t do
    for s : sequence_t do
      done[c][s] := false;
    end;
  end;
  last_valid := false;
  undefine last;
end;

-- the frame arriving and every request not yet started are lost; a request
-- that register access has started is finished from the array, and the
-- writer stays held until it is released
rule "rst_eth_rx"
  resets_left > 0
==>
var keep : key_t;
begin
  resets_left := resets_left - 1;
  if arriving then
    host_loses(arrival);
    arriving := false;
    undefine arrival;
  end;
  if access = ACCESS_EXECUTE & FAULT != 3 then
    keep := ring[ring_head];
    undefine ring[ring_head];
    ring_clear();
    ring[0] := keep;
    ring_fill := 1;
    current_slot := 0;
    writer_held := true;
  else
    ring_clear();
  end;
end;

-- the reply on the wire or queued is lost, the stored reply is kept
rule "rst_eth_tx"
  resets_left > 0 & sending
==>
begin
  resets_left := resets_left - 1;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
end;

-- Both hosts finished: a state that only ticks, so that the end of the
-- run is not reported as a deadlock. Any other state without a rule is one.
rule "hosts finished"
  next_sequence[0] = SEQUENCES & next_sequence[1] = SEQUENCES &
  !arriving & ring_fill = 0 & access = ACCESS_IDLE & !sending
==>
begin
  finished_tick := !finished_tick;
end;

ruleset resets : 0..2 do
startstate
begin
  for c : client_t do
    next_sequence[c] := 0;
    in_device[c] := 0;
    for s : sequence_t do
      done[c][s] := false;
    end;
  end;
  arriving := false;
  undefine arrival;
  undefine ring;
  ring_head := 0;
  ring_fill := 0;
  writer_held := false;
  access := ACCESS_IDLE;
  undefine current;
  undefine current_slot;
  undefine operations;
  undefine executed;
  stored_valid := false;
  undefine stored;
  reply_slot := 0;
  undefine slot_data;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
  last_valid := false;
  undefine last;
  resets_left := resets;
  finished_tick := false;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "stored reply is that of the last request executed"
  (stored_valid & !(access = ACCESS_QUEUE & executed)) -> (last_valid & same(stored, last));

liveness "every host gets every reply"
  next_sequence[0] = SEQUENCES & next_sequence[1] = SEQUENCES;

cover "repeat arrives while its original executes"
  arriving & access = ACCESS_EXECUTE & same(arrival, current);

cover "repeat answered from the stored reply"
  access = ACCESS_QUEUE & !executed;

cover "request of one session executed again after another session"
  access = ACCESS_EXECUTE & last_valid & !same(last, current) &
  done[current.client][current.sequence];

cover "request kept through rst_eth_rx with the writer held"
  writer_held & access = ACCESS_EXECUTE & arriving;
