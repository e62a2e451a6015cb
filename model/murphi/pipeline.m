-- -----------------------------------------------------------------------------
-- pipeline.m : miss, insert, bank and scan pipelines by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and timing
-- =============================================================================

const
  BUCKETS       : 4;    -- {table, bucket}, two per table
  SLOTS         : 2;
  KEYS          : 8;    -- keys 1 and 2 are learned, the rest start in the table
  LEARNED       : 2;
  ENTRIES       : 2;
  CHECK_DEPTH   : 2;
  REQUEUE_WAIT  : 3;
  KICK_LIMIT    : 2;
  INSERT_LOCKS  : 4;    -- exactly 2 + KICK_LIMIT
  SCAN_LOCKS    : 1;
  HOLD_LEAD     : 2;
  APPLY_CYCLES  : 2;
  LINGER_CYCLES : 1;
  QUEUE_DEPTH   : 4;
  PENDING_DEPTH : 3;
  SCAN_FORCE    : 2;

type
  Bucket   : 0..BUCKETS-1;
  SlotId   : 0..SLOTS-1;
  Key      : 0..KEYS;       -- 0 is an empty slot
  Learned  : 0..LEARNED;
  Entry    : 0..ENTRIES-1;
  Owner    : 0..ENTRIES;    -- ENTRIES is the scanner
  Bank     : 0..1;          -- one bank per table, one row of both buckets
  Mask     : array [Entry] of boolean;
  Depth    : 0..KICK_LIMIT;

  Slot : record
    key     : Key;
    expired : boolean;
  end;

  Location : record
    bucket : Bucket;
    slot   : SlotId;
  end;

  Kind : enum { INSERT, MOVE, DELETE };

  Command : record
    kind   : Kind;
    key    : Key;          -- checking only for a delete
    source : Location;
    target : Location;
    owner  : Owner;
    last   : boolean;
  end;

  Pending : record
    command : Command;
    age     : 0..APPLY_CYCLES+1;
  end;

  EntryState : enum { FREE, WAITING, INSERTING, LINGER };

  CoalesceEntry : record
    state   : EntryState;
    tag     : 0..1;
    age     : 0..ENTRIES;
    checks  : 0..CHECK_DEPTH+1;
    linger  : 0..LINGER_CYCLES;
  end;

  Check : record
    entry   : Entry;
    key     : Learned;
    exclude : Mask;
  end;

  Requeue : record
    valid   : boolean;
    key     : Learned;
    exclude : Mask;
    wait    : 0..REQUEUE_WAIT;
  end;

  Lock : record
    valid     : boolean;
    owner     : Owner;
    counting  : boolean;
    countdown : 0..APPLY_CYCLES;
  end;

  -- a planned lane write
  Change : record
    location : Location;
    value    : Slot;
  end;

  InserterPhase : enum { IDLE, FETCH, LOCKING, READING, PLAN, WRITING, WAIT_LEAD };

  BankOp : enum { NONE, INSERT_READ, INSERT_WRITE, SCAN_READ, SCAN_CLEAR };

  ScanPhase : enum { SCAN_IDLE, SCAN_READ_WAIT, SCAN_LOCK, SCAN_CLEAR_WAIT, SCAN_LEAD };

var
  -- flow table and banks
  table        : array [Bucket] of array [SlotId] of Key;
  shadow       : array [Bucket] of array [SlotId] of Slot;
  pending      : array [0..PENDING_DEPTH-1] of Pending;
  pending_used : 0..PENDING_DEPTH;

  -- miss side
  m1_valid     : boolean;
  m1_key       : Learned;
  requeue      : Requeue;
  entries      : array [Entry] of CoalesceEntry;
  key_store    : array [Entry] of Learned;
  checks       : array [0..CHECK_DEPTH-1] of Check;
  check_used   : 0..CHECK_DEPTH;
  check_busy   : boolean;    -- key store read issued last cycle
  read_port    : boolean;    -- inserter used the read port this cycle

  -- in-flight table
  locks        : array [Bucket] of Lock;
  released     : Owner;
  released_valid : boolean;

  -- inserter
  phase        : InserterPhase;
  chain_entry  : Entry;
  chain_key    : Learned;
  chain        : array [0..KICK_LIMIT+1] of Bucket;   -- buckets in lock order
  chain_length : 0..KICK_LIMIT+2;
  read_wait    : array [Bank] of boolean;
  read_data    : array [Bank] of boolean;
  changes      : array [0..KICK_LIMIT] of Change;
  change_count : 0..KICK_LIMIT+1;
  written      : 0..KICK_LIMIT+1;
  kicks        : Depth;
  carry        : Slot;       -- flow looking for a slot
  lead         : 0..HOLD_LEAD;

  -- banks
  bank_op      : array [Bank] of BankOp;
  bank_change  : array [Bank] of Change;
  scan_wait    : 0..SCAN_FORCE;

  -- scanner
  scan_phase   : ScanPhase;
  scan_bank    : Bank;
  scan_bucket  : Bucket;
  scan_mask    : array [SlotId] of boolean;
  scan_keys    : array [SlotId] of Key;
  scan_lead    : 0..HOLD_LEAD;

  -- command queue and north port
  queue        : array [0..QUEUE_DEPTH-1] of Command;
  queue_used   : 0..QUEUE_DEPTH;
  port         : Command;
  port_valid   : boolean;

  draining     : boolean;

-- =============================================================================
-- Hash
-- =============================================================================

function bucket_zero(k : Key) : 0..1;
begin
  if k = 5 | k = 7 then
    return 1;
  end;
  return 0;
end;

-- keys 1, 2, 3 and 6 fold to 0, so their two buckets collide
function fold(k : Key) : 0..1;
begin
  if k = 4 | k = 5 | k = 8 then
    return 1;
  end;
  return 0;
end;

function first_bucket(k : Key) : Bucket;
begin
  return bucket_zero(k);
end;

function second_bucket(k : Key) : Bucket;
begin
  return 2 + (bucket_zero(k) ^ fold(k));
end;

function other_bucket(b : Bucket; k : Key) : Bucket;
begin
  if b < 2 then
    return second_bucket(k);
  end;
  return first_bucket(k);
end;

function tag_of(k : Learned) : 0..1;
begin
  return 0;
end;

function pinned(k : Key) : boolean;
begin
  return k = 6;
end;

function bank_of(b : Bucket) : Bank;
begin
  return b / 2;
end;

-- =============================================================================
-- Helpers
-- =============================================================================

function holds(b : Bucket; o : Owner) : boolean;
begin
  return locks[b].valid & locks[b].owner = o;
end;

function free_insert_locks() : 0..INSERT_LOCKS;
var
  count : 0..INSERT_LOCKS;
begin
  count := INSERT_LOCKS;
  for b : Bucket do
    if locks[b].valid & locks[b].owner != ENTRIES then
      count := count - 1;
    end;
  end;
  return count;
end;

function scan_locks_used() : 0..BUCKETS;
var
  count : 0..BUCKETS;
begin
  count := 0;
  for b : Bucket do
    if locks[b].valid & locks[b].owner = ENTRIES then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_table(k : Key) : boolean;
begin
  return exists b : Bucket do exists s : SlotId do table[b][s] = k endexists endexists;
end;

function in_chain(b : Bucket) : boolean;
begin
  return exists i : 0..KICK_LIMIT+1 do i < chain_length & chain[i] = b endexists;
end;

-- bucket contents seen through the chain's own planned changes
function planned_slot(b : Bucket; s : SlotId) : Slot;
var
  value : Slot;
begin
  value := shadow[b][s];
  for i : 0..KICK_LIMIT do
    if i < change_count then
      if changes[i].location.bucket = b & changes[i].location.slot = s then
        value := changes[i].value;
      end;
    end;
  end;
  return value;
end;

function planned(b : Bucket; s : SlotId) : boolean;
begin
  return exists i : 0..KICK_LIMIT do
    i < change_count & changes[i].location.bucket = b & changes[i].location.slot = s
  endexists;
end;

procedure drop_lock(b : Bucket);
begin
  locks[b].valid := false;
  undefine locks[b].owner;
  undefine locks[b].counting;
  undefine locks[b].countdown;
end;

procedure take_lock(b : Bucket; o : Owner);
begin
  assert !locks[b].valid "lock granted over another owner";
  if o != ENTRIES & free_insert_locks() = 0 then
    error "chain lock refused for lack of an in-flight entry";
  end;
  locks[b].valid := true;
  locks[b].owner := o;
  locks[b].counting := false;
  undefine locks[b].countdown;
end;

procedure abort_owner(o : Owner);
begin
  for b : Bucket do
    if locks[b].valid & locks[b].owner = o then
      drop_lock(b);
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
  undefine entries[e].tag;
  undefine entries[e].age;
  undefine entries[e].checks;
  undefine entries[e].linger;
  undefine key_store[e];
end;

procedure push(kind : Kind; k : Key; source : Location; target : Location; o : Owner; last : boolean);
begin
  assert queue_used < QUEUE_DEPTH "command queue overflow";
  queue[queue_used].kind := kind;
  queue[queue_used].key := k;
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
  undefine chain_key;
  undefine chain;
  chain_length := 0;
  undefine read_wait;
  undefine read_data;
  undefine changes;
  change_count := 0;
  undefine written;
  undefine kicks;
  undefine carry;
  undefine lead;
end;

-- A failed entry is freed only once no check against it is pending, so it
-- passes through LINGER with no linger time.
procedure fail_chain();
begin
  abort_owner(chain_entry);
  entries[chain_entry].state := LINGER;
  entries[chain_entry].linger := 0;
  clear_chain();
end;

function scan_location(s : SlotId) : Location;
var
  where : Location;
begin
  where.bucket := scan_bucket;
  where.slot := s;
  return where;
end;

procedure clear_scan();
begin
  scan_phase := SCAN_IDLE;
  undefine scan_bank;
  undefine scan_bucket;
  undefine scan_mask;
  undefine scan_keys;
  undefine scan_lead;
end;

-- =============================================================================
-- Flow table, north side
-- =============================================================================

procedure table_apply(c : Command);
begin
  switch c.kind
  case INSERT:
    if table[c.target.bucket][c.target.slot] != 0 then
      error "insert into an occupied slot";
    end;
    if in_table(c.key) then
      error "flow inserted twice";
    end;
    table[c.target.bucket][c.target.slot] := c.key;
  case MOVE:
    if table[c.source.bucket][c.source.slot] != c.key then
      error "move source does not hold the flow";
    end;
    if table[c.target.bucket][c.target.slot] != 0 then
      error "move into an occupied slot";
    end;
    if c.target.bucket != other_bucket(c.source.bucket, c.key) then
      error "move outside the flow's buckets";
    end;
    table[c.target.bucket][c.target.slot] := c.key;
    table[c.source.bucket][c.source.slot] := 0;
  case DELETE:
    if table[c.target.bucket][c.target.slot] != c.key then
      error "delete removed a flow other than the expired one";
    end;
    table[c.target.bucket][c.target.slot] := 0;
  end;
end;

procedure flow_table(apply_now : boolean);
begin
  for p : 0..PENDING_DEPTH-1 do
    if p < pending_used then
      pending[p].age := pending[p].age + 1;
    end;
  end;

  if pending_used > 0 then
    if (apply_now & pending[0].age >= 2) | pending[0].age = APPLY_CYCLES + 1 then
      table_apply(pending[0].command);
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
-- M1 and the coalescing entries
-- =============================================================================

function tag_busy(tag : 0..1) : boolean;
begin
  return (requeue.valid & tag_of(requeue.key) = tag) |
         (exists c : 0..CHECK_DEPTH-1 do c < check_used & tag_of(checks[c].key) = tag endexists);
end;

-- A miss on the check and re-queue path can reach M1 long after the lookup
-- missed, so an entry is kept while any check or re-queued miss of its tag
-- is outstanding.
procedure entry_life();
begin
  for e : Entry do
    if entries[e].state = LINGER then
      if entries[e].linger = 0 & entries[e].checks = 0 & !tag_busy(entries[e].tag) then
        free_entry(e);
      elsif entries[e].linger > 0 then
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
end;

-- Port misses win M1. A re-queued miss takes a cycle with no miss offered.
procedure m1_stage(port_key : Learned);
var
  k        : Learned;
  exclude  : Mask;
  matched  : boolean;
  target   : Entry;
  count    : 0..ENTRIES;
  requeued : boolean;
begin
  requeued := false;
  if m1_valid then
    k := m1_key;
    for e : Entry do
      exclude[e] := false;
    end;
  elsif requeue.valid then
    k := requeue.key;
    exclude := requeue.exclude;
    requeued := true;
  else
    k := 0;
  end;

  if k != 0 then
    matched := false;
    for e : Entry do
      if !matched & entries[e].state != FREE & entries[e].tag = tag_of(k) & !exclude[e] then
        matched := true;
        target := e;
      end;
    end;

    if matched then
      if exclude[target] then
        error "miss merged again into an entry it failed against";
      end;
      if check_used < CHECK_DEPTH then
        checks[check_used].entry := target;
        checks[check_used].key := k;
        checks[check_used].exclude := exclude;
        checks[check_used].exclude[target] := true;
        check_used := check_used + 1;
        entries[target].checks := entries[target].checks + 1;
      end;
    else
      count := 0;
      for e : Entry do
        if entries[e].state != FREE then
          count := count + 1;
        end;
      end;
      matched := false;
      for e : Entry do
        if !matched & entries[e].state = FREE then
          matched := true;
          entries[e].state := WAITING;
          entries[e].tag := tag_of(k);
          entries[e].age := count;
          entries[e].checks := 0;
          key_store[e] := k;
        end;
      end;
    end;

    if requeued then
      undefine requeue;
      requeue.valid := false;
    end;
  end;

  -- a waiting re-queued miss ages and is dropped at the limit
  if requeue.valid then
    if requeue.wait = REQUEUE_WAIT then
      undefine requeue;
      requeue.valid := false;
    else
      requeue.wait := requeue.wait + 1;
    end;
  end;

  m1_valid := port_key != 0;
  if m1_valid then
    m1_key := port_key;
  else
    undefine m1_key;
  end;
end;

-- =============================================================================
-- Key checks
-- =============================================================================

-- A check reads the key store in a cycle that the inserter leaves free and
-- compares in the next cycle.
procedure check_unit();
var
  head : Check;
begin
  if check_busy then
    head := checks[0];
    if key_store[head.entry] != head.key & requeue.valid then
      -- hold the head until the re-queue slot drains
    else
      if key_store[head.entry] != head.key then
        requeue.valid := true;
        requeue.key := head.key;
        requeue.exclude := head.exclude;
        requeue.wait := 0;
      end;
      entries[head.entry].checks := entries[head.entry].checks - 1;
      for c : 0..CHECK_DEPTH-2 do
        checks[c] := checks[c+1];
      end;
      undefine checks[CHECK_DEPTH-1];
      check_used := check_used - 1;
      check_busy := false;
    end;
  end;

  if !check_busy & check_used > 0 & !read_port then
    check_busy := true;
  end;
end;

-- =============================================================================
-- Inserter
-- =============================================================================

procedure request_read(b : Bucket);
begin
  read_wait[bank_of(b)] := true;
  read_data[bank_of(b)] := false;
end;

procedure add_change(b : Bucket; s : SlotId; value : Slot);
begin
  changes[change_count].location.bucket := b;
  changes[change_count].location.slot := s;
  changes[change_count].value := value;
  change_count := change_count + 1;
end;

procedure send_chain();
var
  source : Location;
  target : Location;
begin
  -- move into the free slot first, the new flow last
  if lead = 0 & queue_used + change_count <= QUEUE_DEPTH then
    for i : 0..KICK_LIMIT do
      if i < change_count then
        target := changes[change_count-1-i].location;
        if change_count-1-i = 0 then
          push(INSERT, chain_key, target, target, chain_entry, true);
        else
          source := changes[change_count-2-i].location;
          push(MOVE, changes[change_count-1-i].value.key, source, target, chain_entry, false);
        end;
      end;
    end;
    clear_chain();
  end;
end;

procedure plan(victim_choice : 0..1);
var
  b         : Bucket;
  found     : boolean;
  s         : SlotId;
  victim    : Slot;
  candidate : 0..1;
  other     : Bucket;
  eligible  : array [0..1] of boolean;
  count     : 0..2;
begin
  -- room in the newest bucket of the chain, b0 first at the start
  found := false;
  for i : 0..KICK_LIMIT+1 do
    if !found & i < chain_length & (kicks = 0 | i = chain_length - 1) then
      b := chain[i];
      for slot : SlotId do
        victim := planned_slot(b, slot);
        if !found & victim.key = 0 & !planned(b, slot) then
          found := true;
          add_change(b, slot, carry);
        end;
      end;
    end;
  end;
  if found then
    phase := WRITING;
    written := 0;
    return;
  end;

  if kicks = KICK_LIMIT then
    fail_chain();
    return;
  end;

  -- random unpinned victim whose other bucket is not in the chain
  b := chain[chain_length - 1];
  if kicks = 0 then
    b := chain[victim_choice];
  end;
  count := 0;
  for slot : SlotId do
    victim := planned_slot(b, slot);
    eligible[slot] := victim.key != 0 & !pinned(victim.key) & !planned(b, slot) &
                      !in_chain(other_bucket(b, victim.key));
    if eligible[slot] then
      count := count + 1;
    end;
  end;
  if count = 0 then
    fail_chain();
    return;
  end;
  if count = 1 then
    if eligible[0] then s := 0; else s := 1; end;
  else
    s := victim_choice;
  end;

  victim := planned_slot(b, s);
  other := other_bucket(b, victim.key);
  if locks[other].valid then
    fail_chain();
    return;
  end;
  take_lock(other, chain_entry);
  lead := HOLD_LEAD;
  add_change(b, s, carry);
  carry := victim;
  chain[chain_length] := other;
  chain_length := chain_length + 1;
  kicks := kicks + 1;
  request_read(other);
  phase := READING;
end;

procedure inserter(victim_choice : 0..1);
var
  oldest : Entry;
  found  : boolean;
begin
  read_port := false;
  if phase != IDLE & phase != FETCH & phase != LOCKING & lead > 0 then
    lead := lead - 1;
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
    -- reserve 2 + kick_limit entries before starting
    if found & free_insert_locks() >= 2 + KICK_LIMIT then
      entries[oldest].state := INSERTING;
      chain_entry := oldest;
      read_port := true;
      phase := FETCH;
    end;

  case FETCH:
    chain_key := key_store[chain_entry];
    carry.key := chain_key;
    carry.expired := false;
    phase := LOCKING;

  case LOCKING:
    -- never wait holding one lock
    if !locks[first_bucket(chain_key)].valid & !locks[second_bucket(chain_key)].valid then
      take_lock(first_bucket(chain_key), chain_entry);
      take_lock(second_bucket(chain_key), chain_entry);
      lead := HOLD_LEAD;
      chain[0] := first_bucket(chain_key);
      chain[1] := second_bucket(chain_key);
      chain_length := 2;
      kicks := 0;
      request_read(chain[0]);
      request_read(chain[1]);
      phase := READING;
    end;

  case READING:
    if forall k : Bank do !read_wait[k] | read_data[k] endforall then
      phase := PLAN;
    end;

  case PLAN:
    plan(victim_choice);

  case WRITING:
    if written = change_count then
      phase := WAIT_LEAD;
      send_chain();
    end;

  case WAIT_LEAD:
    send_chain();
  end;
end;

-- =============================================================================
-- Bank controllers
-- =============================================================================

-- One single-port access a cycle. A read-modify-write holds the port for its
-- read and its write cycle. Inserter writes and scanner clears come first,
-- then inserter reads, then the sweep, which is forced after SCAN_FORCE
-- cycles of waiting.
procedure bank_unit(k : Bank; scan_request : boolean);
var
  next   : Change;
  forced : boolean;
  mask   : array [SlotId] of boolean;
begin
  -- write half of a read-modify-write
  if bank_op[k] = INSERT_WRITE then
    next := bank_change[k];
    if !holds(next.location.bucket, chain_entry) then
      error "bucket written without its owner's lock";
    end;
    shadow[next.location.bucket][next.location.slot] := next.value;
    written := written + 1;
    bank_op[k] := NONE;
    undefine bank_change[k];
    return;
  end;
  if bank_op[k] = SCAN_CLEAR then
    if !holds(scan_bucket, ENTRIES) then
      error "bucket cleared without the scanner's lock";
    end;
    for s : SlotId do
      mask[s] := scan_mask[s] & shadow[scan_bucket][s].key != 0 & shadow[scan_bucket][s].expired;
      if mask[s] then
        scan_keys[s] := shadow[scan_bucket][s].key;
        shadow[scan_bucket][s].key := 0;
        shadow[scan_bucket][s].expired := false;
      else
        scan_keys[s] := 0;
      end;
    end;
    scan_mask := mask;
    scan_phase := SCAN_LEAD;
    bank_op[k] := NONE;
    return;
  end;

  -- read half and plain reads
  bank_op[k] := NONE;
  forced := scan_request & scan_wait = SCAN_FORCE;

  -- chain writes go out in order, one at a time
  if phase = WRITING & !(exists j : Bank do bank_op[j] = INSERT_WRITE endexists) then
    if written < change_count then
      if bank_of(changes[written].location.bucket) = k then
        bank_op[k] := INSERT_WRITE;
        bank_change[k] := changes[written];
      end;
    end;
  end;
  if bank_op[k] = NONE & scan_phase = SCAN_CLEAR_WAIT & bank_of(scan_bucket) = k then
    bank_op[k] := SCAN_CLEAR;
  end;
  if bank_op[k] = NONE & !forced & phase = READING then
    if read_wait[k] & !read_data[k] then
      read_data[k] := true;
      read_wait[k] := false;
      bank_op[k] := INSERT_READ;
    end;
  end;
  if bank_op[k] = NONE & scan_request then
    bank_op[k] := SCAN_READ;
  end;

  if scan_request then
    if bank_op[k] = SCAN_READ then
      scan_wait := 0;
    elsif scan_wait < SCAN_FORCE then
      scan_wait := scan_wait + 1;
    end;
  end;
end;

-- =============================================================================
-- Scanner
-- =============================================================================

procedure scanner(scan_choice : 0..2);
var
  found : boolean;
begin
  if scan_phase = SCAN_CLEAR_WAIT | scan_phase = SCAN_LEAD then
    if scan_lead > 0 then
      scan_lead := scan_lead - 1;
    end;
  end;

  switch scan_phase
  case SCAN_READ_WAIT:
    -- unlocked read of the row, the first bucket with an expired slot
    if bank_op[scan_bank] = SCAN_READ then
      bank_op[scan_bank] := NONE;
      found := false;
      for b : Bucket do
        if !found & bank_of(b) = scan_bank then
          if exists s : SlotId do shadow[b][s].key != 0 & shadow[b][s].expired endexists then
            found := true;
            scan_bucket := b;
            for s : SlotId do
              scan_mask[s] := shadow[b][s].key != 0 & shadow[b][s].expired;
            end;
          end;
        end;
      end;
      if found then
        scan_phase := SCAN_LOCK;
      else
        clear_scan();
      end;
    end;

  case SCAN_LOCK:
    if !locks[scan_bucket].valid & scan_locks_used() < SCAN_LOCKS then
      take_lock(scan_bucket, ENTRIES);
      scan_lead := HOLD_LEAD;
      scan_phase := SCAN_CLEAR_WAIT;
    else
      -- deferred to the next sweep
      clear_scan();
    end;

  case SCAN_LEAD:
    if forall s : SlotId do !scan_mask[s] endforall then
      drop_lock(scan_bucket);
      clear_scan();
    elsif scan_lead = 0 & queue_used + SLOTS <= QUEUE_DEPTH then
      -- one delete with a slot mask, split per slot for the table model
      for s : SlotId do
        if scan_mask[s] then
          push(DELETE, scan_keys[s], scan_location(s), scan_location(s), ENTRIES, false);
        end;
      end;
      queue[queue_used-1].last := true;
      clear_scan();
    end;
  else
  end;

  if scan_phase = SCAN_IDLE & scan_choice < 2 then
    scan_phase := SCAN_READ_WAIT;
    scan_bank := scan_choice;
  end;
end;

-- =============================================================================
-- Command port and in-flight countdown
-- =============================================================================

procedure command_port(ready : boolean);
begin
  if port_valid & ready then
    if !holds(port.target.bucket, port.owner) then
      error "command accepted for a bucket its owner does not hold";
    end;
    assert pending_used < PENDING_DEPTH "flow table pending overflow";
    pending[pending_used].command := port;
    pending[pending_used].age := 0;
    pending_used := pending_used + 1;
    if port.last then
      for b : Bucket do
        if locks[b].valid & locks[b].owner = port.owner then
          locks[b].counting := true;
          locks[b].countdown := APPLY_CYCLES;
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
  o : Owner;
begin
  for b : Bucket do
    if locks[b].valid & locks[b].counting then
      if locks[b].countdown = 0 then
        o := locks[b].owner;
        drop_lock(b);
        if o != ENTRIES & !(exists x : Bucket do locks[x].valid & locks[x].owner = o endexists) then
          released_valid := true;
          released := o;
        end;
      else
        locks[b].countdown := locks[b].countdown - 1;
      end;
    end;
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for b : Bucket do
    for s : SlotId do
      table[b][s] := 0;
      shadow[b][s].key := 0;
      shadow[b][s].expired := false;
    end;
  end;

  -- both buckets of keys 1 and 2 start full
  table[0][0] := 3;
  table[0][1] := 4;
  table[2][0] := 5;
  table[2][1] := 6;
  table[3][0] := 7;
  table[3][1] := 8;
  for b : Bucket do
    for s : SlotId do
      shadow[b][s].key := table[b][s];
    end;
  end;

  undefine pending;
  pending_used := 0;
  m1_valid := false;
  undefine m1_key;
  undefine requeue;
  requeue.valid := false;
  for e : Entry do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  undefine key_store;
  undefine checks;
  check_used := 0;
  check_busy := false;
  read_port := false;
  for b : Bucket do
    undefine locks[b];
    locks[b].valid := false;
  end;
  released_valid := false;
  undefine released;
  clear_chain();
  for k : Bank do
    bank_op[k] := NONE;
  end;
  undefine bank_change;
  scan_wait := 0;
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
         !m1_valid & !requeue.valid & check_used = 0 &
         (forall b : Bucket do !locks[b].valid endforall) &
         (forall e : Entry do entries[e].state = FREE endforall);
end;

-- Misses come from a lookup that sees the flow table at once, so a miss of
-- a key in the table is never offered. Lookup latency and lingering are
-- checked by the message model. Only learned keys age, which keeps the
-- starting flows in place as the obstacles that force kicks.
procedure cycle(miss : Learned; ready : boolean; apply_now : boolean;
                victim_choice : 0..1; scan_choice : 0..2; age_choice : 0..BUCKETS*SLOTS);
begin
  if age_choice < BUCKETS*SLOTS then
    shadow[age_choice / SLOTS][age_choice % SLOTS].expired := true;
  end;

  entry_life();
  inserter(victim_choice);
  m1_stage(miss);
  check_unit();
  for k : Bank do
    bank_unit(k, scan_phase = SCAN_READ_WAIT & scan_bank = k & bank_op[k] != SCAN_READ);
  end;
  scanner(scan_choice);
  command_port(ready);
  flow_table(apply_now);
  inflight_countdown();

  if draining & idle() then
    draining := false;
  end;
end;

ruleset miss : Learned; ready : boolean; apply_now : boolean;
        victim_choice : 0..1; scan_choice : 0..2; age_choice : 0..BUCKETS*SLOTS do
  rule "cycle"
    !draining &
    (!ready | port_valid) &
    (victim_choice = 0 | phase = PLAN) &
    (scan_choice = 2 | scan_phase = SCAN_IDLE) &
    (!apply_now | (pending_used > 0 & pending[0].age >= 2 & pending[0].age <= APPLY_CYCLES)) &
    (age_choice = BUCKETS*SLOTS |
      (shadow[age_choice / SLOTS][age_choice % SLOTS].key != 0 &
       shadow[age_choice / SLOTS][age_choice % SLOTS].key <= LEARNED &
       !shadow[age_choice / SLOTS][age_choice % SLOTS].expired)) &
    (miss = 0 | !in_table(miss))
  ==>
  begin
    cycle(miss, ready, apply_now, victim_choice, scan_choice, age_choice);
  end;
end;

-- A drain stops misses, aging and new sweeps and holds cmd_ready high.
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
    cycle(0, port_valid, apply_now, victim_choice, 2, BUCKETS*SLOTS);
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "flow table equals shadow in every unlocked bucket"
  forall b : Bucket do
    locks[b].valid | forall s : SlotId do table[b][s] = shadow[b][s].key endforall
  endforall;

invariant "no flow held twice in the shadow"
  forall b : Bucket do forall s : SlotId do forall c : Bucket do forall t : SlotId do
    (b = c & s = t) | shadow[b][s].key = 0 | shadow[b][s].key != shadow[c][t].key
  endforall endforall endforall endforall;

invariant "every flow sits in one of its own buckets"
  forall b : Bucket do forall s : SlotId do
    table[b][s] = 0 | b = first_bucket(table[b][s]) | b = second_bucket(table[b][s])
  endforall endforall;

