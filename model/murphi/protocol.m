-- -----------------------------------------------------------------------------
-- protocol.m : engine, flow table and lookup message protocol
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and timing
-- =============================================================================

const
  CELLS         : 4;    -- {table, bucket}, one slot per bucket
  FLOWS         : 3;
  ENTRIES       : 2;    -- coalescing window
  LOOKUPS       : 2;    -- lookups in flight
  INSERT_LOCKS  : 3;
  SCAN_LOCKS    : 1;
  KICK_LIMIT    : 1;
  HOLD_LEAD     : 2;
  APPLY_CYCLES  : 2;
  LINGER_CYCLES : 2;
  READ_GAP      : 2;    -- hold answer to first bucket read
  MISS_DELAY    : 2;    -- last bucket read to miss port
  QUEUE_DEPTH   : 3;
  PENDING_DEPTH : 3;

type
  Cell     : 0..CELLS-1;
  FlowId   : 0..FLOWS;  -- 0 is an empty slot
  Entry    : 0..ENTRIES-1;
  LookupId : 0..LOOKUPS-1;
  Owner    : 0..ENTRIES; -- ENTRIES is the scanner

  Kind : enum { INSERT, MOVE, DELETE };

  Command : record
    kind   : Kind;
    flow   : FlowId;    -- checking only, the delete carries no key
    source : Cell;
    target : Cell;
    owner  : Owner;
    last   : boolean;
  end;

  Pending : record
    command : Command;
    age     : 0..APPLY_CYCLES+1;
  end;

  Slot : record
    flow    : FlowId;
    expired : boolean;
  end;

  EntryState : enum { FREE, WAITING, INSERTING, LINGER };

  CoalesceEntry : record
    state  : EntryState;
    flow   : FlowId;
    age    : 0..ENTRIES;   -- allocation order
    linger : 0..LINGER_CYCLES;
  end;

  Lock : record
    valid     : boolean;
    owner     : Owner;
    counting  : boolean;
    countdown : 0..APPLY_CYCLES;
  end;

  LookupStage : enum { QUERY, COMPARE, GAP, SECOND_READ, MISS_TRANSIT, HELD, RETRY, DONE };

  Lookup : record
    stage   : LookupStage;
    flow    : FlowId;
    found   : boolean;
    present : boolean;
    timer   : 0..2;
  end;

  HoldMessage : record
    valid  : boolean;
    lookup : LookupId;
    first  : Cell;
    second : Cell;
    hold   : boolean;
  end;

  InserterPhase : enum { IDLE, LOCKING, PLAN, KICK, WAIT_LEAD };

  ScannerPhase : enum { SCAN_IDLE, SCAN_LOCK, SCAN_CLEAR, SCAN_WAIT };

var
  -- flow table and shadow
  table        : array [Cell] of FlowId;
  shadow       : array [Cell] of Slot;
  pending      : array [0..PENDING_DEPTH-1] of Pending;
  pending_used : 0..PENDING_DEPTH;

  -- lookup pipeline
  lookups      : array [LookupId] of Lookup;
  hold_compare : HoldMessage;
  hold_answer  : HoldMessage;
  miss_m0      : FlowId;
  miss_m1      : FlowId;
  hit_cell     : Cell;
  hit_valid    : boolean;

  -- coalescing and in-flight table
  entries      : array [Entry] of CoalesceEntry;
  locks        : array [Cell] of Lock;
  released     : Owner;
  released_valid : boolean;

  -- inserter
  phase        : InserterPhase;
  chain_entry  : Entry;
  chain_flow   : FlowId;
  first_cell   : Cell;
  second_cell  : Cell;
  victim_cell  : Cell;
  kick_cell    : Cell;
  insert_cell  : Cell;
  kicked       : boolean;
  lead         : 0..HOLD_LEAD;

  -- scanner
  scan_phase   : ScannerPhase;
  scan_cell    : Cell;
  scan_flow    : FlowId;
  scan_lead    : 0..HOLD_LEAD;

  -- command queue and north port
  queue        : array [0..QUEUE_DEPTH-1] of Command;
  queue_used   : 0..QUEUE_DEPTH;
  port         : Command;
  port_valid   : boolean;

  -- drain check
  draining     : boolean;

-- =============================================================================
-- Hash
-- =============================================================================

function bucket_zero(f : FlowId) : Cell;
begin
  return 0;
end;

function fold(f : FlowId) : 0..1;
begin
  if f = 1 then
    return 0;
  end;
  return 1;
end;

function other_cell(c : Cell; f : FlowId) : Cell;
var
  bucket : 0..1;
begin
  bucket := (c % 2) ^ fold(f);
  if c < 2 then
    return 2 + bucket;
  end;
  return bucket;
end;

function second_of(f : FlowId) : Cell;
begin
  return other_cell(bucket_zero(f), f);
end;

-- =============================================================================
-- Helpers
-- =============================================================================

function locked(c : Cell) : boolean;
begin
  return locks[c].valid;
end;

function locked_by_other(c : Cell; o : Owner) : boolean;
begin
  return locks[c].valid & locks[c].owner != o;
end;

function holds(c : Cell; o : Owner) : boolean;
begin
  return locks[c].valid & locks[c].owner = o;
end;

function free_insert_locks() : 0..INSERT_LOCKS;
var
  count : 0..INSERT_LOCKS;
begin
  count := INSERT_LOCKS;
  for c : Cell do
    if locks[c].valid & locks[c].owner != ENTRIES then
      count := count - 1;
    end;
  end;
  return count;
end;

function scan_locks_used() : 0..CELLS;
var
  count : 0..CELLS;
begin
  count := 0;
  for c : Cell do
    if locks[c].valid & locks[c].owner = ENTRIES then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_table(f : FlowId) : boolean;
begin
  return exists c : Cell do table[c] = f endexists;
end;

procedure take_lock(c : Cell; o : Owner);
begin
  if holds(c, o) then
    return;
  end;
  assert !locks[c].valid "lock granted over another owner";
  assert free_insert_locks() > 0 "insert started without free lock entries";
  locks[c].valid := true;
  locks[c].owner := o;
  locks[c].counting := false;
  undefine locks[c].countdown;
end;

procedure drop_lock(c : Cell);
begin
  locks[c].valid := false;
  undefine locks[c].owner;
  undefine locks[c].counting;
  undefine locks[c].countdown;
end;

procedure abort_owner(o : Owner);
begin
  for c : Cell do
    if locks[c].valid & locks[c].owner = o then
      drop_lock(c);
    end;
  end;
end;

procedure free_entry(e : Entry);
begin
  for i : Entry do
    if entries[i].state != FREE & entries[i].age > entries[e].age then
      entries[i].age := entries[i].age - 1;
    end;
  end;
  entries[e].state := FREE;
  undefine entries[e].flow;
  undefine entries[e].age;
  undefine entries[e].linger;
end;

procedure push(kind : Kind; f : FlowId; source : Cell; target : Cell; o : Owner; last : boolean);
begin
  assert queue_used < QUEUE_DEPTH "command queue overflow";
  queue[queue_used].kind := kind;
  queue[queue_used].flow := f;
  queue[queue_used].source := source;
  queue[queue_used].target := target;
  queue[queue_used].owner := o;
  queue[queue_used].last := last;
  queue_used := queue_used + 1;
end;

procedure clear_chain();
begin
  phase := IDLE;
  undefine chain_entry;
  undefine chain_flow;
  undefine first_cell;
  undefine second_cell;
  undefine victim_cell;
  undefine kick_cell;
  undefine insert_cell;
  undefine kicked;
  undefine lead;
end;

procedure clear_scan();
begin
  scan_phase := SCAN_IDLE;
  undefine scan_cell;
  undefine scan_flow;
  undefine scan_lead;
end;

procedure fail_chain();
begin
  abort_owner(chain_entry);
  free_entry(chain_entry);
  clear_chain();
end;

-- =============================================================================
-- Flow table, north side
-- =============================================================================

procedure table_apply(c : Command);
begin
  switch c.kind
  case INSERT:
    if table[c.target] != 0 then
      error "insert into an occupied slot";
    end;
    if in_table(c.flow) then
      error "flow inserted twice";
    end;
    table[c.target] := c.flow;
  case MOVE:
    if table[c.source] != c.flow then
      error "move source does not hold the flow";
    end;
    if table[c.target] != 0 then
      error "move into an occupied slot";
    end;
    if c.target != other_cell(c.source, c.flow) then
      error "move outside the flow's buckets";
    end;
    table[c.target] := c.flow;
    table[c.source] := 0;
  case DELETE:
    if table[c.target] != c.flow then
      error "delete removed a flow other than the expired one";
    end;
    table[c.target] := 0;
  end;
end;

procedure flow_table(apply_now : boolean);
var
  oldest : Command;
begin
  for p : 0..PENDING_DEPTH-1 do
    if p < pending_used then
      pending[p].age := pending[p].age + 1;
    end;
  end;

  if pending_used > 0 then
    -- apply from the cycle after acceptance to apply_cycles after it
    if (apply_now & pending[0].age >= 2) | pending[0].age = APPLY_CYCLES + 1 then
      oldest := pending[0].command;
      table_apply(oldest);
      for p : 0..PENDING_DEPTH-2 do
        pending[p] := pending[p+1];
      end;
      undefine pending[PENDING_DEPTH-1];
      pending_used := pending_used - 1;
    end;
  end;

  for p : 0..PENDING_DEPTH-1 do
    if p < pending_used & pending[p].age = APPLY_CYCLES + 1 then
      error "flow table kept a command past apply_cycles";
    end;
  end;
end;

-- =============================================================================
-- Lookup pipeline, west side
-- =============================================================================

procedure start_query(i : LookupId);
begin
  lookups[i].stage := QUERY;
  hold_compare.valid := true;
  hold_compare.lookup := i;
  hold_compare.first := bucket_zero(lookups[i].flow);
  hold_compare.second := second_of(lookups[i].flow);
  undefine hold_compare.hold;
end;

-- The table-1 bucket is read one cycle before the table-0 bucket. Moves in
-- this model go from table 0 to table 1, and this order lets a move slip
-- between the two reads when the hold is missing.
procedure first_read(i : LookupId);
var
  f : FlowId;
begin
  f := lookups[i].flow;
  lookups[i].found := table[second_of(f)] = f;
  if lookups[i].found then
    hit_valid := true;
    hit_cell := second_of(f);
  end;
  lookups[i].present := in_table(f);
  lookups[i].stage := SECOND_READ;
  undefine lookups[i].timer;
end;

procedure lookup_pipeline(arrival : FlowId);
var
  answered : boolean;
  querying : boolean;
  f        : FlowId;
begin
  answered := false;
  querying := false;

  for i : LookupId do
    if lookups[i].stage != DONE then
      f := lookups[i].flow;
    end;
    switch lookups[i].stage
    case QUERY:
      lookups[i].stage := COMPARE;

    case COMPARE:
      -- answer at the pins two cycles after the query
      if !hold_answer.valid | hold_answer.lookup != i then
        error "hold answer missing two cycles after its query";
      end;
      answered := true;
      if hold_answer.hold then
        lookups[i].stage := HELD;
      elsif READ_GAP = 0 then
        first_read(i);
      else
        lookups[i].stage := GAP;
        lookups[i].timer := READ_GAP - 1;
      end;

    case GAP:
      if lookups[i].timer = 0 then
        first_read(i);
      else
        lookups[i].timer := lookups[i].timer - 1;
      end;

    case SECOND_READ:
      if !lookups[i].found & table[bucket_zero(f)] = f then
        lookups[i].found := true;
        hit_valid := true;
        hit_cell := bucket_zero(f);
      end;
      if !lookups[i].found & lookups[i].present & in_table(f) then
        error "lookup missed a flow that stayed in the table";
      end;
      if lookups[i].found then
        lookups[i].stage := DONE;
      else
        lookups[i].stage := MISS_TRANSIT;
        lookups[i].timer := MISS_DELAY - 1;
      end;
      undefine lookups[i].present;
      undefine lookups[i].found;

    case MISS_TRANSIT:
      if lookups[i].timer = 0 then
        assert miss_m0 = 0 "two misses in one cycle";
        miss_m0 := f;
        lookups[i].stage := DONE;
      else
        lookups[i].timer := lookups[i].timer - 1;
      end;

    case HELD:
      lookups[i].stage := RETRY;
    else
    end;
  end;

  if hold_answer.valid & !answered then
    error "hold answer with no query waiting";
  end;

  -- one query a cycle, retries first
  undefine hold_compare;
  hold_compare.valid := false;
  for i : LookupId do
    if !querying & lookups[i].stage = RETRY then
      start_query(i);
      querying := true;
    end;
  end;
  if !querying & arrival != 0 then
    for i : LookupId do
      if !querying & lookups[i].stage = DONE then
        lookups[i].flow := arrival;
        start_query(i);
        querying := true;
      end;
    end;
  end;

  for i : LookupId do
    if lookups[i].stage = DONE then
      undefine lookups[i];
      lookups[i].stage := DONE;
    end;
  end;
end;

-- =============================================================================
-- Hold answers
-- =============================================================================

-- The query registered last cycle is compared with the locks as they stand
-- now, and the registered answer leaves next cycle.
procedure hold_unit(query : HoldMessage);
begin
  undefine hold_answer;
  hold_answer.valid := false;
  if query.valid then
    hold_answer := query;
    hold_answer.hold := locked(query.first) | locked(query.second);
  end;
end;

-- =============================================================================
-- Coalescing window, M1
-- =============================================================================

procedure coalesce();
var
  merged    : boolean;
  allocated : boolean;
  count     : 0..ENTRIES;
begin
  -- lingering
  for e : Entry do
    if entries[e].state = LINGER then
      if entries[e].linger = 0 then
        free_entry(e);
      else
        entries[e].linger := entries[e].linger - 1;
      end;
    end;
  end;

  if released_valid then
    if entries[released].state != INSERTING then
      error "entry released while not inserting";
    end;
    entries[released].state := LINGER;
    entries[released].linger := LINGER_CYCLES - 1;
  end;
  released_valid := false;
  undefine released;

  if miss_m1 != 0 then
    merged := exists e : Entry do entries[e].state != FREE & entries[e].flow = miss_m1 endexists;
    if !merged then
      allocated := false;
      count := 0;
      for e : Entry do
        if entries[e].state != FREE then
          count := count + 1;
        end;
      end;
      for e : Entry do
        if !allocated & entries[e].state = FREE then
          entries[e].state := WAITING;
          entries[e].flow := miss_m1;
          entries[e].age := count;
          allocated := true;
        end;
      end;
    end;
  end;
  miss_m1 := miss_m0;
  miss_m0 := 0;
end;

-- =============================================================================
-- Inserter
-- =============================================================================

procedure send_chain();
begin
  if lead = 0 & queue_used + 2 <= QUEUE_DEPTH then
    -- move first, insert last
    if kicked then
      push(MOVE, shadow[kick_cell].flow, victim_cell, kick_cell, chain_entry, false);
    end;
    push(INSERT, chain_flow, insert_cell, insert_cell, chain_entry, true);
    clear_chain();
  end;
end;

procedure inserter(victim_choice : 0..1);
var
  oldest    : Entry;
  found     : boolean;
  candidate : Cell;
  other     : Cell;
  f         : FlowId;
begin
  -- hold_lead counts from the last lock granted
  if phase = PLAN | phase = KICK | phase = WAIT_LEAD then
    if lead > 0 then
      lead := lead - 1;
    end;
  end;

  switch phase
  case IDLE:
    found := false;
    for e : Entry do
      if entries[e].state = WAITING & !found then
        if forall x : Entry do entries[x].state != WAITING | entries[x].age >= entries[e].age endforall then
          oldest := e;
          found := true;
        end;
      end;
    end;
    if found & free_insert_locks() >= 2 + KICK_LIMIT then
      entries[oldest].state := INSERTING;
      chain_entry := oldest;
      chain_flow := entries[oldest].flow;
      first_cell := bucket_zero(chain_flow);
      second_cell := second_of(chain_flow);
      phase := LOCKING;
    end;

  case LOCKING:
    -- never wait holding one lock
    if !locked_by_other(first_cell, chain_entry) & !locked_by_other(second_cell, chain_entry) then
      take_lock(first_cell, chain_entry);
      take_lock(second_cell, chain_entry);
      phase := PLAN;
      kicked := false;
      lead := HOLD_LEAD;
    end;

  case PLAN:
    if shadow[first_cell].flow = 0 then
      insert_cell := first_cell;
      shadow[first_cell].flow := chain_flow;
      shadow[first_cell].expired := false;
      phase := WAIT_LEAD;
      send_chain();
    elsif shadow[second_cell].flow = 0 then
      insert_cell := second_cell;
      shadow[second_cell].flow := chain_flow;
      shadow[second_cell].expired := false;
      phase := WAIT_LEAD;
      send_chain();
    elsif KICK_LIMIT = 0 then
      fail_chain();
    else
      found := false;
      for pick : 0..1 do
        if pick = 0 then
          if victim_choice = 0 then candidate := first_cell; else candidate := second_cell; end;
        else
          if victim_choice = 0 then candidate := second_cell; else candidate := first_cell; end;
        end;
        f := shadow[candidate].flow;
        other := other_cell(candidate, f);
        if !found & other != first_cell & other != second_cell then
          found := true;
          victim_cell := candidate;
          kick_cell := other;
        end;
      end;
      if !found | locked_by_other(kick_cell, chain_entry) then
        fail_chain();
      else
        take_lock(kick_cell, chain_entry);
        lead := HOLD_LEAD;
        phase := KICK;
      end;
    end;

  case KICK:
    if shadow[kick_cell].flow != 0 then
      fail_chain();
    else
      shadow[kick_cell] := shadow[victim_cell];
      shadow[victim_cell].flow := chain_flow;
      shadow[victim_cell].expired := false;
      insert_cell := victim_cell;
      kicked := true;
      phase := WAIT_LEAD;
      send_chain();
    end;

  case WAIT_LEAD:
    send_chain();
  end;
end;

-- =============================================================================
-- Scanner
-- =============================================================================

procedure scanner(scan_choice : 0..CELLS);
var
  granted : boolean;
begin
  if scan_phase = SCAN_CLEAR | scan_phase = SCAN_WAIT then
    if scan_lead > 0 then
      scan_lead := scan_lead - 1;
    end;
  end;

  switch scan_phase
  case SCAN_IDLE:
    -- unlocked read finds an expired slot
    if scan_choice < CELLS then
      if shadow[scan_choice].flow != 0 & shadow[scan_choice].expired then
        scan_cell := scan_choice;
        scan_phase := SCAN_LOCK;
      end;
    end;

  case SCAN_LOCK:
    granted := !locked(scan_cell) & scan_locks_used() < SCAN_LOCKS;
    if granted then
      locks[scan_cell].valid := true;
      locks[scan_cell].owner := ENTRIES;
      locks[scan_cell].counting := false;
      scan_phase := SCAN_CLEAR;
      scan_lead := HOLD_LEAD;
    else
      clear_scan();
    end;

  case SCAN_CLEAR:
    -- repeat the read-modify-write under the lock
    if shadow[scan_cell].flow != 0 & shadow[scan_cell].expired then
      scan_flow := shadow[scan_cell].flow;
      shadow[scan_cell].flow := 0;
      shadow[scan_cell].expired := false;
      scan_phase := SCAN_WAIT;
    else
      drop_lock(scan_cell);
      clear_scan();
    end;

  case SCAN_WAIT:
    if scan_lead = 0 & queue_used < QUEUE_DEPTH then
      push(DELETE, scan_flow, scan_cell, scan_cell, ENTRIES, true);
      clear_scan();
    end;
  end;
end;

-- =============================================================================
-- Command port and in-flight countdown
-- =============================================================================

procedure command_port(ready : boolean);
var
  counting : boolean;
begin
  if port_valid & ready then
    if !holds(port.target, port.owner) then
      error "command accepted for a bucket its owner does not hold";
    end;
    assert pending_used < PENDING_DEPTH "flow table pending overflow";
    pending[pending_used].command := port;
    pending[pending_used].age := 0;
    pending_used := pending_used + 1;

    if port.last then
      for l : Cell do
        if locks[l].valid & locks[l].owner = port.owner then
          locks[l].counting := true;
          locks[l].countdown := APPLY_CYCLES;
        end;
      end;
    end;
    port_valid := false;
    undefine port;
  end;

  if !port_valid & queue_used > 0 then
    port := queue[0];
    port_valid := true;
    for q : 0..QUEUE_DEPTH-2 do
      queue[q] := queue[q+1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_used := queue_used - 1;
  end;
end;

procedure inflight_countdown();
var
  remaining : boolean;
  o         : Owner;
begin
  for l : Cell do
    if locks[l].valid & locks[l].counting then
      if locks[l].countdown = 0 then
        o := locks[l].owner;
        drop_lock(l);
        remaining := exists k : Cell do locks[k].valid & locks[k].owner = o endexists;
        if !remaining & o != ENTRIES then
          released_valid := true;
          released := o;
        end;
      else
        locks[l].countdown := locks[l].countdown - 1;
      end;
    end;
  end;
end;

-- =============================================================================
-- Hits refresh stamps
-- =============================================================================

procedure hit_unit();
begin
  if hit_valid then
    if shadow[hit_cell].flow != 0 then
      shadow[hit_cell].expired := false;
    end;
  end;
  hit_valid := false;
  undefine hit_cell;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for c : Cell do
    table[c] := 0;
    shadow[c].flow := 0;
    shadow[c].expired := false;
  end;
  undefine pending;
  pending_used := 0;
  for i : LookupId do
    undefine lookups[i];
    lookups[i].stage := DONE;
  end;
  undefine hold_compare;
  hold_compare.valid := false;
  undefine hold_answer;
  hold_answer.valid := false;
  miss_m0 := 0;
  miss_m1 := 0;
  hit_valid := false;
  undefine hit_cell;
  for e : Entry do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  for l : Cell do
    undefine locks[l];
    locks[l].valid := false;
  end;
  released_valid := false;
  undefine released;
  clear_chain();
  clear_scan();
  undefine queue;
  queue_used := 0;
  undefine port;
  port_valid := false;
  draining := false;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

function idle() : boolean;
begin
  return phase = IDLE & scan_phase = SCAN_IDLE & queue_used = 0 & !port_valid & pending_used = 0 &
         (forall c : Cell do !locks[c].valid endforall) &
         (forall e : Entry do entries[e].state = FREE endforall) &
         (forall i : LookupId do lookups[i].stage = DONE endforall) &
         miss_m0 = 0 & miss_m1 = 0;
end;

procedure cycle(arrival : FlowId; ready : boolean; apply_now : boolean;
                victim_choice : 0..1; scan_choice : 0..CELLS; age_choice : 0..CELLS);
var
  query : HoldMessage;
begin
  -- aging of one slot
  if age_choice < CELLS then
    shadow[age_choice].expired := true;
  end;

  query := hold_compare;
  lookup_pipeline(arrival);
  hit_unit();
  hold_unit(query);
  coalesce();
  inserter(victim_choice);
  scanner(scan_choice);
  command_port(ready);
  flow_table(apply_now);
  inflight_countdown();

  if draining & idle() then
    draining := false;
  end;
end;

-- Only choices that can matter in this state are enabled.
ruleset arrival : FlowId; ready : boolean; apply_now : boolean;
        victim_choice : 0..1; scan_choice : 0..CELLS; age_choice : 0..CELLS do
  rule "cycle"
    !draining &
    (!ready | port_valid) &
    (victim_choice = 0 | phase = PLAN) &
    (!apply_now | (pending_used > 0 & pending[0].age >= 2 & pending[0].age <= APPLY_CYCLES)) &
    (scan_choice = CELLS | (scan_phase = SCAN_IDLE & shadow[scan_choice].flow != 0 & shadow[scan_choice].expired)) &
    (age_choice = CELLS | (shadow[age_choice].flow != 0 & !shadow[age_choice].expired)) &
    (arrival = 0 | exists i : LookupId do lookups[i].stage = DONE endexists)
  ==>
  begin
    cycle(arrival, ready, apply_now, victim_choice, scan_choice, age_choice);
  end;
end;

-- A drain stops arrivals, aging and new sweeps and holds cmd_ready high.
-- A drained state that repeats itself without reaching idle is reported as
-- a deadlock.
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

ruleset apply_now : boolean; victim_choice : 0..1 do
  rule "drain cycle"
    draining &
    (victim_choice = 0 | phase = PLAN) &
    (!apply_now | (pending_used > 0 & pending[0].age >= 2 & pending[0].age <= APPLY_CYCLES))
  ==>
  begin
    cycle(0, port_valid, apply_now, victim_choice, CELLS, CELLS);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "flow table equals shadow in every unlocked bucket"
  forall c : Cell do locked(c) | table[c] = shadow[c].flow endforall;

invariant "no flow held twice in the shadow"
  forall c : Cell do forall d : Cell do
    c = d | shadow[c].flow = 0 | shadow[c].flow != shadow[d].flow
  endforall endforall;

invariant "every flow sits in one of its own buckets"
  forall c : Cell do
    table[c] = 0 | c = bucket_zero(table[c]) | c = second_of(table[c])
  endforall;

