-- =============================================================================
-- sdram_pipeline.m : SDRAM controller pipeline, cycle model
-- =============================================================================

const
  CAS_LATENCY   : 2;
  FAULT         : 0;

  RETURN_DEPTH  : 2;
  T_RCD         : 2;
  T_RP          : 2;
  T_RAS         : 5;
  T_RC          : 6;
  T_RRD         : 2;
  T_WR          : 2;
  T_RFC         : 7;
  T_TURN        : CAS_LATENCY + 2;
  REFRESH_LIMIT : 6;
  REFRESH_GAP   : 12;
  HOLD_LIMIT    : 9;

type
  bank_t    : scalarset(2);
  row_t     : scalarset(2);
  data_t    : 0..1;
  class_t   : enum { HIT, MISS, IDLE };
  command_t : enum { NOP, ACT, RD, WR, PRE, PREALL, REF };

  -- data is the write data, or the value a read must return, and is kept
  -- for the watched location only
  request_t : record
    write : boolean;
    bank  : bank_t;
    row   : row_t;
    data  : data_t;
  end;

  read_t : record
    data   : data_t;
    expect : data_t;
  end;

  open_t      : array [bank_t] of boolean;
  row_table_t : array [bank_t] of row_t;

var
  -- stages
  look_valid    : boolean;
  look          : request_t;
  look_class    : class_t;
  issue_valid   : boolean;
  issue         : request_t;
  issue_class   : class_t;
  issue_hold    : 0..HOLD_LIMIT;

  -- bank table
  table_open    : open_t;
  table_row     : row_table_t;

  -- refresh
  refresh_due   : boolean;
  refresh_wait  : 0..REFRESH_LIMIT;

  -- read return
  return_fifo   : array [0..RETURN_DEPTH - 1] of read_t;
  return_count  : 0..RETURN_DEPTH;

  -- timers, shared by controller and device
  since_act     : array [bank_t] of 0..T_RC;
  since_pre     : array [bank_t] of 0..T_RP;
  since_write   : array [bank_t] of 0..T_WR;
  since_any_act : 0..T_RRD;
  since_ref     : 0..REFRESH_GAP;
  since_read    : 0..T_TURN;

  -- device and reference
  device_open   : open_t;
  device_row    : row_table_t;
  watch_bank    : bank_t;
  watch_row     : row_t;
  memory        : data_t;
  shadow        : data_t;
  outstanding   : 0..RETURN_DEPTH + 2;

function watched(bank : bank_t; row : row_t) : boolean;
begin
  return bank = watch_bank & row = watch_row;
end;

function classify(open : open_t; rows : row_table_t; request : request_t) : class_t;
begin
  if !open[request.bank] then
    return IDLE;
  elsif rows[request.bank] = request.row then
    return HIT;
  else
    return MISS;
  end;
end;

function reads_held() : 0..RETURN_DEPTH + 2;
var count : 0..RETURN_DEPTH + 2;
begin
  count := return_count;
  if look_valid & !look.write then count := count + 1; end;
  if issue_valid & !issue.write then count := count + 1; end;
  return count;
end;

-- =============================================================================
-- One clk_sdram cycle
-- =============================================================================

procedure cycle(offered : boolean; incoming : request_t; pop : boolean; tick : boolean);
var
  request_command : command_t;
  refresh_command : command_t;
  command         : command_t;
  target          : bank_t;
  read_value      : data_t;
  next_open       : open_t;
  next_row        : row_table_t;
  table_write     : boolean;
  transfer        : boolean;
begin
  -- request command
  request_command := NOP;
  if issue_valid & since_ref >= T_RFC then
    target := issue.bank;
    switch issue_class
    case HIT:
      if since_act[target] >= T_RCD then
        if issue.write then
          if since_read >= T_TURN then
            request_command := WR;
          end;
        elsif return_count < RETURN_DEPTH then
          request_command := RD;
        end;
      end;
    case MISS:
      if since_act[target] >= T_RAS & since_write[target] >= T_WR then
        request_command := PRE;
      end;
    case IDLE:
      if since_pre[target] >= T_RP & since_act[target] >= T_RC &
         since_any_act >= T_RRD then
        request_command := ACT;
      end;
    end;
  end;

  -- refresh command
  refresh_command := NOP;
  if refresh_due & since_ref >= T_RFC then
    if exists b : bank_t do table_open[b] endexists then
      if forall b : bank_t do
           !table_open[b] | (since_act[b] >= T_RAS & since_write[b] >= T_WR)
         endforall then
        refresh_command := PREALL;
      end;
    elsif forall b : bank_t do
            since_pre[b] >= T_RP & since_act[b] >= T_RC
          endforall then
      refresh_command := REF;
    end;
  end;

  -- refresh priority
  if FAULT = 1 & request_command != NOP then
    command := request_command;
  elsif refresh_due then
    command := refresh_command;
  else
    command := request_command;
  end;

  -- device checks
  if command != NOP then
    assert since_ref >= T_RFC "command inside tRFC";
  end;
  switch command
  case ACT:
    assert !device_open[target] "activate of an open bank";
    assert since_pre[target] >= T_RP "activate inside tRP";
    assert since_act[target] >= T_RC "activate inside tRC";
    assert since_any_act >= T_RRD "activate inside tRRD";
  case RD, WR:
    assert device_open[target] "access to an idle bank";
    assert device_row[target] = issue.row "access to the wrong row";
    assert since_act[target] >= T_RCD "access inside tRCD";
    if command = WR then
      assert since_read > CAS_LATENCY "write data collides with read data";
    end;
  case PRE:
    assert device_open[target] "precharge of an idle bank";
    assert since_act[target] >= T_RAS "precharge inside tRAS";
    assert since_write[target] >= T_WR "precharge inside tWR";
  case PREALL:
    for b : bank_t do
      if device_open[b] then
        assert since_act[b] >= T_RAS "precharge all inside tRAS";
        assert since_write[b] >= T_WR "precharge all inside tWR";
      end;
    end;
  case REF:
    for b : bank_t do
      assert !device_open[b] "refresh with a bank open";
      assert since_pre[b] >= T_RP "refresh inside tRP";
      assert since_act[b] >= T_RC "refresh inside tRC";
    end;
  end;

  -- timers
  for b : bank_t do
    if since_act[b] < T_RC then since_act[b] := since_act[b] + 1; end;
    if since_pre[b] < T_RP then since_pre[b] := since_pre[b] + 1; end;
    if since_write[b] < T_WR then since_write[b] := since_write[b] + 1; end;
  end;
  if since_any_act < T_RRD then since_any_act := since_any_act + 1; end;
  if since_ref < REFRESH_GAP then since_ref := since_ref + 1; end;
  if since_read < T_TURN then since_read := since_read + 1; end;

  -- device and bank table
  next_open := table_open;
  next_row := table_row;
  switch command
  case ACT:
    device_open[target] := true;
    device_row[target] := issue.row;
    next_open[target] := true;
    next_row[target] := issue.row;
    since_act[target] := 1;
    since_any_act := 1;
  case RD:
    if watched(target, device_row[target]) then
      read_value := memory;
    end;
    since_read := 1;
  case WR:
    if watched(target, device_row[target]) then
      memory := issue.data;
    end;
    since_write[target] := 1;
  case PRE:
    device_open[target] := false;
    undefine device_row[target];
    next_open[target] := false;
    undefine next_row[target];
    since_pre[target] := 1;
  case PREALL:
    for b : bank_t do
      device_open[b] := false;
      next_open[b] := false;
      since_pre[b] := 1;
    end;
    undefine device_row;
    undefine next_row;
  case REF:
    since_ref := 1;
  end;
  table_write := command = ACT | command = PRE | command = PREALL;

  -- read return
  if pop then
    if !isundefined(return_fifo[0].expect) then
      assert return_fifo[0].data = return_fifo[0].expect "read data";
    end;
    for slot := 0 to RETURN_DEPTH - 2 do
      return_fifo[slot] := return_fifo[slot + 1];
    end;
    undefine return_fifo[RETURN_DEPTH - 1];
    return_count := return_count - 1;
    outstanding := outstanding - 1;
  end;
  if command = RD then
    assert return_count < RETURN_DEPTH "return fifo overflow";
    if watched(issue.bank, issue.row) then
      return_fifo[return_count].data := read_value;
      return_fifo[return_count].expect := issue.data;
    end;
    return_count := return_count + 1;
  end;

  -- issue stage
  transfer := !issue_valid | command = RD | command = WR;
  if FAULT != 3 & table_write then
    transfer := false;
  end;
  if transfer then
    issue_valid := look_valid;
    if look_valid then
      issue := look;
      issue_class := look_class;
      issue_hold := 0;
    else
      undefine issue;
      undefine issue_class;
      undefine issue_hold;
    end;
  elsif issue_valid then
    if !refresh_due & since_ref >= T_RFC &
       (issue.write | return_count < RETURN_DEPTH) then
      assert issue_hold < HOLD_LIMIT "request held too long";
      issue_hold := issue_hold + 1;
    end;
    switch command
    case ACT:
      issue_class := HIT;
    case PRE, PREALL:
      issue_class := IDLE;
    end;
  end;

  -- lookup stage, fed by the job sequencer
  if transfer | !look_valid then
    look_valid := offered;
    if offered then
      look := incoming;
      if incoming.write then
        if watched(incoming.bank, incoming.row) then
          shadow := incoming.data;
        end;
      else
        outstanding := outstanding + 1;
      end;
    else
      undefine look;
    end;
  end;
  if look_valid then
    if FAULT = 2 then
      look_class := classify(table_open, table_row, look);
    else
      look_class := classify(next_open, next_row, look);
    end;
  else
    undefine look_class;
  end;
  table_open := next_open;
  table_row := next_row;

  -- refresh timer
  if command = REF then
    refresh_due := false;
    undefine refresh_wait;
  elsif refresh_due then
    assert refresh_wait < REFRESH_LIMIT "refresh late";
    refresh_wait := refresh_wait + 1;
  elsif tick then
    refresh_due := true;
    refresh_wait := 0;
  end;
end;

ruleset pop : boolean; tick : boolean do
rule "idle cycle"
  (!pop | return_count > 0) & (!tick | (!refresh_due & since_ref = REFRESH_GAP))
==>
var none : request_t;
begin
  undefine none;
  cycle(false, none, pop, tick);
end;
end;

ruleset write : boolean; bank : bank_t; row : row_t; data : data_t;
        pop : boolean; tick : boolean do
rule "request cycle"
  (!pop | return_count > 0) & (!tick | (!refresh_due & since_ref = REFRESH_GAP)) &
  (data = 0 | (write & watched(bank, row)))
==>
var incoming : request_t;
begin
  incoming.write := write;
  incoming.bank := bank;
  incoming.row := row;
  if !watched(bank, row) then
    undefine incoming.data;
  elsif write then
    incoming.data := data;
  else
    incoming.data := shadow;
  end;
  cycle(true, incoming, pop, tick);
end;
end;

ruleset bank : bank_t; row : row_t do
startstate
begin
  watch_bank := bank;
  watch_row := row;
  memory := 0;
  shadow := 0;
  outstanding := 0;

  look_valid := false;
  undefine look;
  undefine look_class;
  issue_valid := false;
  undefine issue;
  undefine issue_class;
  undefine issue_hold;

  for b : bank_t do
    table_open[b] := false;
    device_open[b] := false;
    since_act[b] := T_RC;
    since_pre[b] := T_RP;
    since_write[b] := T_WR;
  end;
  undefine table_row;
  undefine device_row;

  refresh_due := false;
  undefine refresh_wait;
  undefine return_fifo;
  return_count := 0;
  since_any_act := T_RRD;
  since_ref := REFRESH_GAP;
  since_read := T_TURN;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "bank table matches the device"
  forall b : bank_t do
    table_open[b] = device_open[b] &
    (!table_open[b] | table_row[b] = device_row[b])
  endforall;

invariant "every read returns once"
  outstanding = reads_held();

cover "refresh while two requests wait"
  refresh_due & issue_valid & look_valid;

cover "lookup and issue on one bank, two rows"
  issue_valid & look_valid & issue.bank = look.bank & issue.row != look.row;

cover "return fifo full"
  return_count = RETURN_DEPTH;

cover "write held for turnaround"
  issue_valid & issue.write & issue_class = HIT & since_read < T_TURN;
