-- =============================================================================
-- sdram_messages.m : capture, replay and readout messages across clk_sdram
-- =============================================================================

const
  FAULT      : 0;

  SLOTS      : 2;
  MAX_COUNT  : 2;
  DOWN_DEPTH : 2;
  UP_DEPTH   : 2;

type
  slot_t      : 0..SLOTS - 1;
  count_t     : 0..MAX_COUNT;
  position_t  : 0..MAX_COUNT - 1;
  parity_t    : 0..1;
  half_t      : 0..1;
  job_t       : enum { CAPTURE, REPLAY, READOUT, HOST_WRITE };
  client_t    : enum { CLIENT_IDLE, CLIENT_RUN, CLIENT_ABORT };
  engine_t    : enum { ENGINE_IDLE, ENGINE_RUN };
  source_t    : enum { LIVE, PLAYBACK };
  outcome_t   : enum { OUTCOME_DONE, OUTCOME_ABORTED };
  down_kind_t : enum { START_MESSAGE, ABORT_MESSAGE, WORD_MESSAGE };
  up_kind_t   : enum { RECORD_MESSAGE, END_MESSAGE };
  stored_t    : enum { STORED_WHOLE, STORED_PART, STORED_CUT };

  -- index is the stored frame index, time the true frame time, both modulo
  -- two; time is undefined in records written by the host
  record_t : record
    loss  : boolean;
    index : parity_t;
    time  : parity_t;
  end;

  down_t : record
    kind     : down_kind_t;
    job      : job_t;
    start    : slot_t;
    count    : count_t;
    word     : record_t;
    position : position_t;
    half     : half_t;
  end;

  up_t : record
    kind     : up_kind_t;
    word     : record_t;
    position : position_t;
    outcome  : outcome_t;
  end;

var
  -- clk_proc client
  client        : client_t;
  job           : job_t;
  start         : slot_t;
  count         : count_t;
  pushed        : count_t;
  taken         : count_t;
  abort_sent    : boolean;
  capture_count : parity_t;
  replay_index  : parity_t;
  tail_pending  : boolean;

  -- live link and frame source
  link_time     : parity_t;
  selected      : source_t;
  source_loss   : boolean;
  last_source   : source_t;
  last_time     : parity_t;

  -- crossing
  proc_reset    : boolean;
  sdram_reset   : boolean;
  down          : array [0..DOWN_DEPTH - 1] of down_t;
  down_count    : 0..DOWN_DEPTH;
  down_waiting  : boolean;
  up            : array [0..UP_DEPTH - 1] of up_t;
  up_count      : 0..UP_DEPTH;

  -- budgets, so that settling is never reached through an abort or reset
  aborts_left   : 0..1;
  resets_left   : 0..2;

  -- clk_sdram job engine
  engine        : engine_t;
  engine_job    : job_t;
  engine_start  : slot_t;
  engine_count  : count_t;
  engine_done   : count_t;
  engine_half   : half_t;
  memory        : array [slot_t] of record_t;
  stored        : array [slot_t] of stored_t;
  last_start    : slot_t;
  last_whole    : count_t;

function ready() : boolean;
begin
  return !proc_reset & !sdram_reset & !down_waiting;
end;

function writes(j : job_t) : boolean;
begin
  return j = CAPTURE | j = HOST_WRITE;
end;

function source() : source_t;
begin
  if client != CLIENT_IDLE & job = REPLAY then
    return PLAYBACK;
  else
    return LIVE;
  end;
end;

-- =============================================================================
-- Crossing FIFOs
-- =============================================================================

procedure push_down(message : down_t);
begin
  assert down_count < DOWN_DEPTH "down fifo overflow";
  down[down_count] := message;
  down_count := down_count + 1;
end;

procedure pop_down(slot : 0..DOWN_DEPTH - 1);
begin
  for i := 0 to DOWN_DEPTH - 2 do
    if i >= slot then
      down[i] := down[i + 1];
    end;
  end;
  undefine down[DOWN_DEPTH - 1];
  down_count := down_count - 1;
end;

procedure push_up(message : up_t);
begin
  assert up_count < UP_DEPTH "up fifo overflow";
  up[up_count] := message;
  up_count := up_count + 1;
end;

procedure pop_up(slot : 0..UP_DEPTH - 1);
begin
  for i := 0 to UP_DEPTH - 2 do
    if i >= slot then
      up[i] := up[i + 1];
    end;
  end;
  undefine up[UP_DEPTH - 1];
  up_count := up_count - 1;
end;

-- A record is sent as a head, which carries the index, loss bit and time,
-- and a tail. The head goes only when the FIFO has room for both.
procedure push_half(word : record_t; half : half_t);
var message : down_t;
begin
  undefine message;
  message.kind := WORD_MESSAGE;
  message.word := word;
  message.position := pushed;
  message.half := half;
  push_down(message);
  if half = 1 then
    pushed := pushed + 1;
    tail_pending := false;
  else
    tail_pending := true;
  end;
end;

procedure clear_crossing();
begin
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
end;

-- =============================================================================
-- Client and engine states
-- =============================================================================

-- the first frame after a change of source carries the loss bit
procedure select_source();
begin
  if source() != selected then
    selected := source();
    source_loss := true;
  end;
end;

procedure client_idle();
begin
  client := CLIENT_IDLE;
  undefine job;
  undefine start;
  undefine count;
  undefine pushed;
  undefine taken;
  undefine abort_sent;
  undefine capture_count;
  undefine replay_index;
  tail_pending := false;
  select_source();
end;

procedure engine_idle();
begin
  engine := ENGINE_IDLE;
  undefine engine_job;
  undefine engine_start;
  undefine engine_count;
  undefine engine_done;
  engine_half := 0;
end;

procedure engine_end(outcome : outcome_t);
var message : up_t;
begin
  undefine message;
  message.kind := END_MESSAGE;
  message.outcome := outcome;
  push_up(message);
  engine_idle();
end;

procedure receive_end(outcome : outcome_t);
begin
  assert client != CLIENT_IDLE "unexpected end";
  if outcome = OUTCOME_DONE then
    if writes(job) then
      assert pushed = count "end before every record was sent";
    else
      assert taken = count "end before every record arrived";
    end;
  else
    assert client = CLIENT_ABORT "abort end without an abort";
  end;
  client_idle();
end;

-- =============================================================================
-- Conditioning input
-- =============================================================================

-- a frame without the loss bit must come from the same source as the frame
-- before it and follow it in time
procedure deliver(from : source_t; word : record_t);
begin
  if !(word.loss | source_loss | isundefined(last_source)) then
    assert from = last_source "source change without loss";
    if !isundefined(word.time) & !isundefined(last_time) then
      assert word.time = (last_time + 1) % 2 "frame gap without loss";
    end;
  end;
  source_loss := false;
  last_source := from;
  if isundefined(word.time) then
    undefine last_time;
  else
    last_time := word.time;
  end;
end;

-- =============================================================================
-- Host commands
-- =============================================================================

-- a rejected command only sets the status code, so it changes no state here
ruleset j : job_t; s : slot_t; n : count_t do
rule "host start"
  ready() & client = CLIENT_IDLE & n > 0 & s + n <= SLOTS
==>
var message : down_t;
begin
  client := CLIENT_RUN;
  job := j;
  start := s;
  count := n;
  pushed := 0;
  taken := 0;
  abort_sent := false;
  if j = CAPTURE then
    capture_count := 0;
  end;
  select_source();

  undefine message;
  message.kind := START_MESSAGE;
  message.job := j;
  message.start := s;
  message.count := n;
  push_down(message);
end;
end;

rule "host abort"
  !proc_reset & client = CLIENT_RUN & aborts_left > 0
==>
begin
  aborts_left := aborts_left - 1;
  client := CLIENT_ABORT;
end;

-- a record that has started is finished before the abort
rule "send abort"
  ready() & client = CLIENT_ABORT & !abort_sent & down_count < DOWN_DEPTH &
  (FAULT = 6 | !tail_pending)
==>
var message : down_t;
begin
  undefine message;
  message.kind := ABORT_MESSAGE;
  push_down(message);
  abort_sent := true;
end;

-- =============================================================================
-- Record sources on clk_proc
-- =============================================================================

-- a flex drops one frame and flags the next
ruleset flex : boolean do
rule "link frame"
  !proc_reset & !(tail_pending & job = CAPTURE)
==>
var word : record_t;
begin
  link_time := (link_time + (flex ? 2 : 1)) % 2;
  word.loss := flex;
  word.index := link_time;
  word.time := link_time;
  if selected = LIVE then
    deliver(LIVE, word);
  end;

  if client = CLIENT_RUN & job = CAPTURE & pushed < count then
    if FAULT = 3 then
      word.index := capture_count;
    end;
    if ready() & down_count + 1 < DOWN_DEPTH then
      push_half(word, 0);
    end;
    capture_count := (capture_count + 1) % 2;
  end;
end;
end;

ruleset loss : boolean; index : parity_t do
rule "host record"
  ready() & client = CLIENT_RUN & job = HOST_WRITE & pushed < count &
  !tail_pending & down_count + 1 < DOWN_DEPTH
==>
var word : record_t;
begin
  word.loss := loss;
  word.index := index;
  undefine word.time;
  push_half(word, 0);
end;
end;

-- the rest of a capture frame or of a host write stream
rule "record tail"
  ready() & tail_pending & down_count < DOWN_DEPTH
==>
var word : record_t;
begin
  undefine word;
  push_half(word, 1);
end;

-- =============================================================================
-- Records and ends arriving on clk_proc
-- =============================================================================

rule "receive"
  ready() & up_count > 0
==>
var message : up_t;
begin
  message := up[0];
  pop_up(0);
  if message.kind = END_MESSAGE then
    receive_end(message.outcome);
  else
    assert client != CLIENT_IDLE & !writes(job) "unexpected record";
    assert message.position = taken "record out of order";
    taken := taken + 1;
    if client = CLIENT_RUN & job = REPLAY then
      assert selected = PLAYBACK "replay frame while live is selected";
      if !isundefined(replay_index) then
        message.word.loss := message.word.loss |
                             message.word.index != (replay_index + 1) % 2;
      end;
      replay_index := message.word.index;
      deliver(PLAYBACK, message.word);
    end;
  end;
end;

-- with status beside the fifo, an end can overtake the records before it
rule "receive end early"
  FAULT = 2 & ready() & up_count > 1 & up[1].kind = END_MESSAGE
==>
var outcome : outcome_t;
begin
  outcome := up[1].outcome;
  pop_up(1);
  receive_end(outcome);
end;

-- =============================================================================
-- clk_sdram job engine
-- =============================================================================

-- While a processing reset waits for the crossing, the engine only finishes
-- the record it has started.
rule "engine command"
  down_count > 0 &
  (ready() | (down_waiting & !sdram_reset & engine_half = 1))
==>
var message : down_t;
begin
  message := down[0];
  switch message.kind
  case START_MESSAGE:
    assert engine = ENGINE_IDLE "unexpected start";
    pop_down(0);
    engine := ENGINE_RUN;
    engine_job := message.job;
    engine_start := message.start;
    engine_count := message.count;
    engine_done := 0;
    engine_half := 0;
    if writes(message.job) then
      last_start := message.start;
      last_whole := 0;
    end;
  case ABORT_MESSAGE:
    if engine = ENGINE_IDLE then
      pop_down(0);
    elsif up_count < UP_DEPTH then
      pop_down(0);
      engine_end(OUTCOME_ABORTED);
    end;
  case WORD_MESSAGE:
    assert engine = ENGINE_RUN & writes(engine_job) "unexpected word";
    assert message.position = engine_done "word out of order";
    assert message.half = engine_half "half out of order";
    if message.half = 0 then
      -- a record starts only when its tail is in the FIFO behind it
      if FAULT = 4 | down_count > 1 then
        pop_down(0);
        memory[engine_start + engine_done] := message.word;
        stored[engine_start + engine_done] := STORED_PART;
        engine_half := 1;
      end;
    elsif engine_done + 1 < engine_count | up_count < UP_DEPTH | down_waiting then
      pop_down(0);
      stored[engine_start + engine_done] := STORED_WHOLE;
      engine_half := 0;
      engine_done := engine_done + 1;
      last_whole := engine_done;
      if engine_done = engine_count & !down_waiting then
        engine_end(OUTCOME_DONE);
      end;
    end;
  end;
end;

-- with commands beside the fifo, an abort can overtake the words before it
rule "engine abort early"
  FAULT = 2 & ready() & down_count > 1 & down[1].kind = ABORT_MESSAGE &
  up_count < UP_DEPTH
==>
begin
  pop_down(1);
  if engine = ENGINE_RUN then
    engine_end(OUTCOME_ABORTED);
  end;
end;

rule "engine read"
  ready() & engine = ENGINE_RUN & !writes(engine_job) & up_count < UP_DEPTH
==>
var message : up_t;
begin
  if engine_done < engine_count then
    undefine message;
    message.kind := RECORD_MESSAGE;
    message.word := memory[engine_start + engine_done];
    message.position := engine_done;
    push_up(message);
    engine_done := engine_done + 1;
  else
    engine_end(OUTCOME_DONE);
  end;
end;

-- =============================================================================
-- Resets
-- =============================================================================

-- Either reset clears both sides of the crossing and the job on both sides.
-- A processing reset leaves the command FIFO to the engine until it has
-- finished a record that it started.
rule "proc reset"
  !proc_reset & !down_waiting & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  client_idle();
  selected := LIVE;
  source_loss := false;
  undefine last_source;
  undefine last_time;
  undefine up;
  up_count := 0;
  if engine_half = 1 & FAULT != 5 then
    down_waiting := true;
  else
    undefine down;
    down_count := 0;
    engine_idle();
  end;
  proc_reset := true;
end;

rule "command fifo reset"
  down_waiting & engine_half = 0
==>
begin
  undefine down;
  down_count := 0;
  engine_idle();
  down_waiting := false;
end;

rule "proc reset release"
  proc_reset
==>
begin
  proc_reset := false;
end;

-- rst_sdram may cut a record in the SDRAM, and the job ends with status 4
rule "sdram reset"
  !sdram_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  if FAULT != 1 then
    client_idle();
    clear_crossing();
    down_waiting := false;
  end;
  for i : slot_t do
    if stored[i] = STORED_PART then
      stored[i] := STORED_CUT;
    end;
  end;
  engine_idle();
  sdram_reset := true;
end;

rule "sdram reset release"
  sdram_reset
==>
begin
  sdram_reset := false;
end;

ruleset aborts : 0..1; resets : 0..2 do
startstate
begin
  aborts_left := aborts;
  resets_left := resets;
  selected := LIVE;
  source_loss := false;
  client_idle();
  link_time := 0;
  undefine last_source;
  undefine last_time;
  proc_reset := false;
  sdram_reset := false;
  clear_crossing();
  down_waiting := false;
  engine_idle();
  for i : slot_t do
    memory[i].loss := true;
    memory[i].index := 0;
    undefine memory[i].time;
    stored[i] := STORED_WHOLE;
  end;
  last_start := 0;
  last_whole := 0;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

-- apart from the record that it finishes after a processing reset
invariant "engine runs only the client's job"
  engine = ENGINE_RUN & !down_waiting ->
    (client != CLIENT_IDLE & job = engine_job & start = engine_start &
     count = engine_count);

invariant "capture and replay never together"
  !(engine = ENGINE_RUN & engine_job = CAPTURE & selected = PLAYBACK);

-- only the record that the engine is writing may be in part, or one cut by
-- rst_sdram
invariant "record written in part"
  forall i : slot_t do
    stored[i] != STORED_PART |
    (engine = ENGINE_RUN & engine_half = 1 & i = engine_start + engine_done)
  end;

-- the records counted as whole by the last write job are stored whole
invariant "record counted whole not stored whole"
  forall i : slot_t do
    (i >= last_start & i < last_start + last_whole) -> stored[i] = STORED_WHOLE
  end;

liveness "everything settles"
  client = CLIENT_IDLE & engine = ENGINE_IDLE & down_count = 0 & up_count = 0;

cover "replay aborted with records queued"
  client = CLIENT_ABORT & job = REPLAY & up_count = UP_DEPTH;

cover "capture done while its abort waits"
  client = CLIENT_ABORT & job = CAPTURE & abort_sent & up_count > 0;

cover "host write aborted behind its words"
  client = CLIENT_ABORT & job = HOST_WRITE & abort_sent & down_count = DOWN_DEPTH;

cover "record finished after a processing reset"
  down_waiting & engine_half = 0;

cover "processing reset can cut a record in the client"
  !proc_reset & !down_waiting & resets_left > 0 & tail_pending & engine_half = 0 &
  down_count > 0;
