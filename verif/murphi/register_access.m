-- =============================================================================
-- register_access.m : register requests, repeat store and requested resets
-- =============================================================================

const
  FAULT     : 0;

  CLIENTS   : 3;
  SEQUENCES : 2;
  SLOTS     : 2;
  OPS       : 2;
  INFLIGHT  : 2;
  ENTRIES   : 2;

type
  client_t   : 0..CLIENTS - 1;
  sequence_t : 0..SEQUENCES - 1;
  progress_t : 0..SEQUENCES;
  ring_t     : 0..SLOTS - 1;
  fill_t     : 0..SLOTS;
  op_t       : 0..OPS;
  entry_t    : 0..ENTRIES - 1;
  reply_t    : 0..ENTRIES;
  rank_t     : 0..CLIENTS - 1;
  access_t   : enum { ACCESS_IDLE, ACCESS_EXECUTE, ACCESS_QUEUE, ACCESS_RESET_WAIT };
  domain_t   : enum { DOMAIN_NONE, DOMAIN_PROC, DOMAIN_ETH_TX, DOMAIN_ETH_RX };
  outcome_t  : enum { REPLY_IN_FLIGHT, REPLY_SENT, REPLY_LOST };

  -- a request is its client (source address, port and session) and sequence
  key_t : record
    client   : client_t;
    sequence : sequence_t;
  end;

  -- one session of the repeat store; age 0 is the most recently used
  entry_record : record
    valid : boolean;
    key   : key_t;
    slot  : reply_t;
    age   : entry_t;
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
  target        : entry_t;
  pending       : domain_t;

  -- repeat store, kept through requested resets; the reply slots hold the
  -- request whose entries were written into them
  store         : array [entry_t] of entry_record;
  spare         : reply_t;
  slot_data     : array [reply_t] of key_t;

  -- clk_eth_tx reply in flight
  sending       : boolean;
  sent_key      : key_t;
  sent_slot     : reply_t;

  -- the request that carries a RESET write, and the domain that it resets
  reset_kind    : domain_t;

  -- reference state, cleared by the PLL unlock of clk_proc only
  done          : array [client_t] of array [sequence_t] of boolean;
  last_executed : array [client_t] of progress_t;
  remembered    : array [client_t] of boolean;
  recency       : array [client_t] of rank_t;
  reset_reply   : outcome_t;
  proc_applied  : boolean;

  resets_left   : 0..2;
  finished_tick : boolean;

function same(a : key_t; b : key_t) : boolean;
begin
  return a.client = b.client & a.sequence = b.sequence;
end;

-- Client 0 sends two sequence numbers with up to two frames in the device,
-- so that its retry can meet its original. Clients 1 and 2 send one each,
-- with one frame in the device, which is enough to evict an entry.
function sequences_of(c : client_t) : progress_t;
begin
  if c = 0 then
    return SEQUENCES;
  end;
  return 1;
end;

function inflight_of(c : client_t) : 0..INFLIGHT;
begin
  if c = 0 then
    return INFLIGHT;
  end;
  return 1;
end;

-- client 0 writes RESET in the first operation of its first request
function reset_of(k : key_t) : domain_t;
begin
  if k.client = 0 & k.sequence = 0 then
    return reset_kind;
  end;
  return DOMAIN_NONE;
end;

-- the store entry of a session compares source address, port and session
function holds_session(e : entry_t; k : key_t) : boolean;
begin
  if FAULT = 2 then
    return store[e].valid & store[e].key.sequence = k.sequence;
  end;
  return store[e].valid & store[e].key.client = k.client;
end;

function oldest() : entry_t;
var found : entry_t;
begin
  for e : entry_t do
    if FAULT = 7 then
      if store[e].age = 0 then
        found := e;
      end;
    elsif store[e].age = ENTRIES - 1 then
      found := e;
    end;
  end;
  return found;
end;

-- =============================================================================
-- Hosts
-- =============================================================================

-- a request or a retry of it; a retry may be sent at any time
ruleset c : client_t do
rule "host sends"
  next_sequence[c] < sequences_of(c) & !arriving & in_device[c] < inflight_of(c)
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
  if next_sequence[k.client] < sequences_of(k.client) then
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

procedure frame_lost();
begin
  if arriving then
    host_loses(arrival);
    arriving := false;
    undefine arrival;
  end;
end;

-- =============================================================================
-- Reference recency of the clients
-- =============================================================================

procedure touch(c : client_t);
begin
  for other : client_t do
    if recency[other] < recency[c] then
      recency[other] := recency[other] + 1;
    end;
  end;
  recency[c] := 0;
end;

-- =============================================================================
-- Reset outcomes
-- =============================================================================

procedure transmit_reset();
begin
  if sending & pending != DOMAIN_NONE then
    reset_reply := REPLY_LOST;
  end;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
end;

-- the frame arriving and every request not yet started are lost; a request
-- that register access has started is finished from the array, and the
-- writer stays held until it is released
procedure receive_reset();
var keep : key_t;
begin
  frame_lost();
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

-- every register of clk_proc takes its reset value; the repeat store has a
-- reset of its own and is cleared only with clear_store
procedure processing_reset(clear_store : boolean);
begin
  frame_lost();
  ring_clear();
  writer_held := false;
  access := ACCESS_IDLE;
  undefine current;
  undefine current_slot;
  undefine operations;
  undefine executed;
  undefine target;
  pending := DOMAIN_NONE;
  undefine reset_reply;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
  if clear_store then
    for e : entry_t do
      store[e].valid := false;
      undefine store[e].key;
      store[e].slot := e;
      store[e].age := ENTRIES - 1 - e;
    end;
    spare := ENTRIES;
  end;
end;

-- =============================================================================
-- Register access
-- =============================================================================

rule "access takes a request"
  access = ACCESS_IDLE & ring_fill > 0
==>
var found : boolean;
begin
  current := ring[ring_head];
  current_slot := ring_head;
  found := false;
  for e : entry_t do
    if !found & holds_session(e, current) then
      found := true;
      target := e;
    end;
  end;
  if found & store[target].key.sequence = current.sequence then
    assert done[current.client][current.sequence]
      "repeat answered without an execution since the PLL unlock";
    executed := false;
    ring_pop();
    writer_held := false;
    access := ACCESS_QUEUE;
  else
    assert !(remembered[current.client] & last_executed[current.client] = current.sequence)
      "stored request executed again";
    if !found then
      target := oldest();
    end;
    executed := true;
    operations := 0;
    access := ACCESS_EXECUTE;
  end;
end;

-- each operation is read from the ring slot that the request was taken from
-- and written into the spare reply slot; the first one may write RESET
rule "access executes an operation"
  access = ACCESS_EXECUTE & operations < OPS
==>
begin
  assert !isundefined(ring[current_slot].client) & same(ring[current_slot], current)
    "operations of two requests interleaved";
  if operations = 0 & reset_of(current) != DOMAIN_NONE then
    pending := reset_of(current);
  end;
  slot_data[spare] := current;
  operations := operations + 1;
end;

rule "access releases the request"
  access = ACCESS_EXECUTE & operations = OPS
==>
begin
  assert !isundefined(ring[current_slot].client) & same(ring[current_slot], current)
    "operations of two requests interleaved";
  done[current.client][current.sequence] := true;
  last_executed[current.client] := current.sequence;
  ring_pop();
  writer_held := false;
  undefine operations;
  access := ACCESS_QUEUE;
end;

procedure apply_requested();
begin
  assert !sending & reset_reply != REPLY_IN_FLIGHT "requested reset before its reply left";
  assert access = ACCESS_RESET_WAIT | access = ACCESS_IDLE
    "requested reset applied while a request executes";
  switch pending
    case DOMAIN_PROC:
      processing_reset(FAULT = 5);
      proc_applied := true;
    case DOMAIN_ETH_TX:
      transmit_reset();
      access := ACCESS_IDLE;
    case DOMAIN_ETH_RX:
      receive_reset();
      access := ACCESS_IDLE;
  end;
  pending := DOMAIN_NONE;
  undefine reset_reply;
end;

-- The store changes only here, while no reply is in flight, because the
-- transmitter reads the header and the slot of the reply that it sends.
rule "access queues the reply"
  (access = ACCESS_QUEUE) & !sending
==>
var old : reply_t;
begin
  if executed then
    if store[target].valid & store[target].key.client != current.client then
      for e : entry_t do
        if e != target then
          assert store[e].valid & recency[store[e].key.client] < recency[store[target].key.client]
            "evicted session is not the least recently used";
        end;
      end;
      remembered[store[target].key.client] := false;
    end;
    old := store[target].slot;
    store[target].valid := true;
    store[target].key := current;
    store[target].slot := spare;
    spare := old;
    remembered[current.client] := true;
  elsif FAULT = 1 then
    old := store[target].slot;
    store[target].slot := spare;
    spare := old;
  end;
  for e : entry_t do
    if store[e].age < store[target].age then
      store[e].age := store[e].age + 1;
    end;
  end;
  store[target].age := 0;
  touch(current.client);

  sending := true;
  sent_key := store[target].key;
  sent_slot := store[target].slot;
  if executed & pending != DOMAIN_NONE then
    reset_reply := REPLY_IN_FLIGHT;
    access := ACCESS_RESET_WAIT;
    if FAULT = 8 then
      access := ACCESS_IDLE;
    end;
  else
    access := ACCESS_IDLE;
  end;
  undefine current;
  undefine current_slot;
  undefine executed;
  undefine target;
  if FAULT = 6 & pending != DOMAIN_NONE then
    apply_requested();
  end;
end;

-- the reply has left and its slot is back, so the requested reset is applied
rule "access applies the requested reset"
  pending != DOMAIN_NONE & !sending & !isundefined(reset_reply) &
  (access = ACCESS_RESET_WAIT | FAULT = 8)
==>
begin
  apply_requested();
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
  if pending != DOMAIN_NONE then
    reset_reply := REPLY_SENT;
  end;
  sending := false;
  undefine sent_key;
  undefine sent_slot;
end;

-- =============================================================================
-- Resets
-- =============================================================================

procedure reference_clear();
begin
  for c : client_t do
    for s : sequence_t do
      done[c][s] := false;
    end;
    last_executed[c] := SEQUENCES;
    remembered[c] := false;
    recency[c] := c;
  end;
  proc_applied := false;
end;

-- the PLL unlock of clk_proc also clears the repeat store and the reference
rule "clk_proc PLL unlock"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  processing_reset(FAULT != 4);
  reference_clear();
end;

rule "rst_eth_rx"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  receive_reset();
end;

-- the reply on the wire or queued is lost, the store is kept
rule "rst_eth_tx"
  resets_left > 0 & sending
==>
begin
  resets_left := resets_left - 1;
  transmit_reset();
end;

-- All hosts finished: a state that only ticks, so that the end of the run
-- is not reported as a deadlock. Any other state without a rule is one.
rule "hosts finished"
  forall c : client_t do next_sequence[c] = sequences_of(c) end &
  !arriving & ring_fill = 0 & access = ACCESS_IDLE & !sending & pending = DOMAIN_NONE
==>
begin
  finished_tick := !finished_tick;
end;

ruleset resets : 0..2; kind : domain_t do
startstate
begin
  for c : client_t do
    next_sequence[c] := 0;
    in_device[c] := 0;
  end;
  arriving := false;
  undefine arrival;
  undefine ring;
  undefine slot_data;
  reset_kind := kind;
  resets_left := resets;
  finished_tick := false;
  processing_reset(true);
  reference_clear();
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "stored reply is that of the last request executed"
  forall e : entry_t do
    (store[e].valid & !(access = ACCESS_QUEUE & executed & target = e)) ->
    (last_executed[store[e].key.client] = store[e].key.sequence &
     done[store[e].key.client][store[e].key.sequence])
  end;

invariant "reply slots distinct"
  forall e : entry_t do
    store[e].slot != spare &
    forall f : entry_t do
      e = f | store[e].slot != store[f].slot
    end
  end;

liveness "every host gets every reply"
  forall c : client_t do next_sequence[c] = sequences_of(c) end;

cover "repeat arrives while its original executes"
  arriving & access = ACCESS_EXECUTE & same(arrival, current);

cover "repeat answered from the store"
  access = ACCESS_QUEUE & !executed;

cover "session evicted and its retry executed again"
  access = ACCESS_EXECUTE & done[current.client][current.sequence] &
  last_executed[current.client] = current.sequence;

cover "request waits in the ring for a requested reset"
  access = ACCESS_RESET_WAIT & ring_fill > 0;

cover "retry of the RESET write answered from the store after its processing reset"
  access = ACCESS_QUEUE & !executed & reset_of(current) = DOMAIN_PROC & proc_applied;

cover "reply of the RESET write lost to rst_eth_tx before its reset"
  access = ACCESS_RESET_WAIT & reset_reply = REPLY_LOST & pending = DOMAIN_ETH_TX;

cover "request kept through rst_eth_rx with the writer held"
  writer_held & access = ACCESS_EXECUTE & arriving;
