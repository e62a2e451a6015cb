-- -----------------------------------------------------------------------------
-- rewind.m : insert starts, lock entries and the rewind
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and timing
-- =============================================================================

-- Every insert has buckets of its own, so locks conflict only through the
-- number of inserter lock entries and through another owner's lock, which
-- the environment may hold on any requested bucket. Bucket contents are a
-- free choice at the decision and at the chain's check.
--
-- One entry more than a chain needs lets an insert start behind a chain and
-- read while the chain kicks, so that the chain can wait for an entry with
-- that insert's responses already queued.
const
  CONTEXTS       : 3;
  ENTRIES        : 3;    -- coalescing entries, one per insert on its way
  LOCK_ENTRIES   : 5;    -- a chain needs 2 + KICK_LIMIT of them
  KICK_LIMIT     : 2;
  RESPONSE_DEPTH : 2;
  APPLY_CYCLES   : 1;
  READ_CYCLES    : 2;    -- bucket read grant to response

type
  Pointer  : 0..CONTEXTS-1;
  Entry    : 0..ENTRIES-1;
  Count    : 0..CONTEXTS;
  Table    : 0..1;

  StartPhase : enum { START_IDLE, START_LOCK0, START_LOCK1, START_ABORT, START_BACKOFF,
                      START_READ, START_REWIND };
  KickPhase  : enum { KICK_IDLE, KICK_LOCK, KICK_READ, KICK_WAIT, KICK_CHECK, KICK_HOLD };
  Kind       : enum { PENDING, ROOM, CHAIN, FAIL };

  -- the lock entries of one owner, which are released together
  Holding : record
    held      : 0..LOCK_ENTRIES;
    counting  : boolean;
    countdown : 0..APPLY_CYCLES;
  end;

  Read : record
    valid   : boolean;
    context : Pointer;     -- which start issued it, for checking only
    kick    : boolean;
    age     : 0..READ_CYCLES;
  end;

  Response : record
    context : Pointer;
  end;

  -- the life of a context slot, for checking only
  Phase : enum { EMPTY, ARRIVED, STARTED, DECIDED, COMMITTED };

var
  -- contexts
  context_entry : array [Pointer] of Entry;
  context_kind  : array [Pointer] of Kind;
  phase         : array [Pointer] of Phase;
  fill_pointer  : Pointer;
  start_pointer : Pointer;
  decide_pointer: Pointer;
  commit_pointer: Pointer;
  allocated     : Count;
  arrived       : Count;

  -- coalescing side: entries popped and not yet released
  busy          : array [Entry] of boolean;
  record_due    : boolean;
  record_entry  : Entry;

  -- start
  start_state   : StartPhase;
  read_done     : array [Table] of boolean;
  pending       : 0..RESPONSE_DEPTH+1;
  rewind_pointer: Pointer;
  rewind_first_q: Pointer;
  rewind_left   : Count;
  rewind_total  : 0..CONTEXTS+1;
  rewind_queued : boolean;  -- checking only

  -- reads and responses
  reads         : array [Table] of array [0..READ_CYCLES-1] of Read;
  queue         : array [Table] of array [0..RESPONSE_DEPTH-1] of Response;
  queue_count   : array [Table] of 0..RESPONSE_DEPTH;

  -- kick chain
  kick_state    : KickPhase;
  kick_moves    : 0..KICK_LIMIT;
  victims       : 0..2;     -- eligible victims left in this step

  -- commit
  commit_written: boolean;
  commit_step   : 0..KICK_LIMIT;
  commit_pushed : boolean;

  -- lock table, kept by owner since the free count alone decides
  locks         : array [Entry] of Holding;

  draining      : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function following(p : Pointer) : Pointer;
begin
  if p = CONTEXTS - 1 then return 0; end;
  return p + 1;
end;

function lock_free() : 0..LOCK_ENTRIES;
var n : 0..LOCK_ENTRIES;
begin
  n := LOCK_ENTRIES;
  for o : Entry do
    n := n - locks[o].held;
  end;
  return n;
end;

function owned(o : Entry) : 0..LOCK_ENTRIES;
begin
  return locks[o].held;
end;

procedure grant(o : Entry);
begin
  assert lock_free() != 0 "lock granted with no free entry";
  locks[o].held := locks[o].held + 1;
end;

procedure drop_owner(o : Entry);
begin
  locks[o].held := 0;
  locks[o].counting := false;
  undefine locks[o].countdown;
end;

procedure abort_owner(o : Entry);
begin
  if locks[o].held != 0 & locks[o].counting then
    error "abort of a lock whose command was accepted";
  end;
  drop_owner(o);
end;

procedure unlock_one(o : Entry);
begin
  assert locks[o].held != 0 "unlock of a bucket not held";
  locks[o].held := locks[o].held - 1;
end;

-- The victim of an odd move sits in table 0, so that move's bucket is in
-- table 1, and the moves alternate from there.
function kick_table(moves : 0..KICK_LIMIT) : Table;
begin
  return moves % 2;
end;

-- contexts from first up to, not including, last
function distance(first : Pointer; last : Pointer) : Count;
begin
  if last >= first then return last - first; end;
  return last + CONTEXTS - first;
end;

function count_phase(p : Phase) : Count;
var n : Count;
begin
  n := 0;
  for c : Pointer do
    if phase[c] = p then n := n + 1; end;
  end;
  return n;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

-- Choices: a new record offered, a refused lock (another owner holds the
-- bucket), bank read grants, the decision (room or kick), an eligible
-- victim count, the chain's check, write and push readiness.
procedure cycle(offer : boolean; refuse : boolean; bank_ready : boolean; kick : boolean;
                eligible : 0..2; room : boolean; ready : boolean);
var
  entry_available   : boolean;
  entry_pop         : boolean;
  free_entry        : Entry;
  found             : boolean;
  free_locks        : 0..LOCK_ENTRIES;
  kick_lock_request : boolean;
  chain_waiting     : boolean;
  start_lock_request: boolean;
  start_granted     : boolean;
  kick_granted      : boolean;
  decide_abort      : boolean;
  kick_abort        : boolean;
  start_abort       : boolean;
  rewind_abort      : boolean;
  start_between     : boolean;
  behind            : Count;
  rewind_start      : boolean;
  rewind_done       : boolean;
  start_allowed     : boolean;
  read_grant        : array [Table] of boolean;
  kick_read         : array [Table] of boolean;
  kick_read_grant   : array [Table] of boolean;
  kick_response     : boolean;
  start_read_last   : boolean;
  start_fire        : boolean;
  start_source      : Pointer;
  decide_ready      : boolean;
  decide_room       : boolean;
  decide_kick       : boolean;
  queue_pop         : boolean;
  kick_success      : boolean;
  kick_fail         : boolean;
  push              : array [Table] of boolean;
  commit_free       : boolean;
  accept_any        : boolean;
  release_owner     : Entry;
  release_any       : boolean;
  record_valid      : boolean;
  arrived_next      : 0..2*CONTEXTS+2;
  sp                : Pointer;
  dp                : Pointer;
  cp                : Pointer;
  old_state         : StartPhase;
begin
  old_state := start_state;
  free_locks := lock_free();
  sp := start_pointer;
  dp := decide_pointer;
  cp := commit_pointer;

  -- ---------------------------------------------------------------------------
  -- Entries: pop a waiting entry while a context is free
  -- ---------------------------------------------------------------------------
  found := false;
  for e : Entry do
    if !busy[e] & !found then found := true; free_entry := e; end;
  end;
  entry_available := offer & found;
  entry_pop := entry_available & allocated != CONTEXTS;
  record_valid := record_due;

  -- ---------------------------------------------------------------------------
  -- Lock requests: the chain first
  -- ---------------------------------------------------------------------------
  -- KICK_LOCK with no victim left is the pick that fails the chain
  kick_lock_request := kick_state = KICK_LOCK & victims != 0 & free_locks != 0;
  chain_waiting     := kick_state = KICK_LOCK & victims != 0 & free_locks = 0;
  start_lock_request := !kick_lock_request &
                        ((start_state = START_LOCK0 & free_locks >= 2 & pending <= RESPONSE_DEPTH) |
                         start_state = START_LOCK1);
  kick_granted  := kick_lock_request & !refuse;
  start_granted := start_lock_request & !refuse & free_locks != 0;

  -- ---------------------------------------------------------------------------
  -- Decision and chain
  -- ---------------------------------------------------------------------------
  decide_ready := queue_count[0] != 0 & queue_count[1] != 0 &
                  (kick_state = KICK_IDLE | kick_state = KICK_HOLD);
  decide_room  := decide_ready & !kick;
  decide_kick  := decide_ready & kick & kick_state = KICK_IDLE;
  queue_pop    := decide_room | decide_kick;
  decide_abort := false;

  kick_success := kick_state = KICK_CHECK & room;
  kick_fail    := kick_state = KICK_CHECK & !room & kick_moves >= KICK_LIMIT;
  -- no eligible victim left fails the chain at its pick
  if kick_state = KICK_LOCK & victims = 0 then
    kick_fail := true;
  end;
  kick_abort := kick_fail;

  -- ---------------------------------------------------------------------------
  -- Rewind
  -- ---------------------------------------------------------------------------
  start_abort  := start_state = START_ABORT & !decide_abort & !kick_abort;
  rewind_abort := start_state = START_REWIND & !decide_abort & !kick_abort;
  behind := distance(following(dp), sp);
  start_between := start_state = START_IDLE | start_state = START_LOCK0 |
                   start_state = START_BACKOFF;
  rewind_start := chain_waiting & start_between & behind != 0;
  rewind_done  := rewind_abort & rewind_left = 1;

  -- ---------------------------------------------------------------------------
  -- Start
  -- ---------------------------------------------------------------------------
  start_allowed := arrived != 0;
  for t : Table do
    kick_read[t] := kick_state = KICK_READ & kick_table(kick_moves) = t;
    kick_read_grant[t] := kick_read[t] & bank_ready;
    read_grant[t] := start_state = START_READ & !read_done[t] & !kick_read[t] & bank_ready;
  end;
  kick_response := exists t : Table do
                     reads[t][READ_CYCLES-1].valid & reads[t][READ_CYCLES-1].kick
                   endexists;
  start_read_last := start_state = START_READ & (read_done[0] | read_grant[0]) &
                     (read_done[1] | read_grant[1]);
  start_fire := (start_state = START_IDLE | start_read_last) & start_allowed & !rewind_start;
  if start_read_last then start_source := following(sp); else start_source := sp; end;

  -- ---------------------------------------------------------------------------
  -- Checks on the context that each step acts on
  -- ---------------------------------------------------------------------------
  if start_fire & phase[start_source] != ARRIVED then
    error "insert started without its record";
  end;
  if queue_pop then
    if phase[dp] != STARTED then
      error "decision for an insert that has not read its buckets";
    end;
    for t : Table do
      if queue[t][0].context != dp then
        error "decision taken on another insert's bucket";
      end;
    end;
  end;
  if rewind_abort & phase[rewind_pointer] != STARTED then
    error "rewind of an insert that is not started";
  end;

  -- ---------------------------------------------------------------------------
  -- Commit, in start order
  -- ---------------------------------------------------------------------------
  commit_free := false;
  accept_any := false;
  if context_kind[cp] = FAIL then
    commit_free := true;
  elsif context_kind[cp] != PENDING then
    if !commit_written then
      if bank_ready then
        if owned(context_entry[cp]) = 0 then
          error "bucket written without its owner's lock";
        end;
        if context_kind[cp] = CHAIN & commit_step < kick_moves then
          commit_step := commit_step + 1;
        else
          commit_written := true;
        end;
      end;
    elsif ready then
      -- one command a cycle, the new flow's INSERT last
      if owned(context_entry[cp]) = 0 then
        error "command pushed for a bucket its owner does not hold";
      end;
      if commit_step = 0 then
        commit_free := true;
        accept_any := true;
      else
        commit_step := commit_step - 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Lock table: releases, aborts, unlocks, grants
  -- ---------------------------------------------------------------------------
  release_any := false;
  for o : Entry do
    if locks[o].counting & locks[o].countdown = 0 & !release_any then
      release_any := true;
      release_owner := o;
    end;
  end;
  for o : Entry do
    if locks[o].counting & locks[o].countdown > 0 then
      locks[o].countdown := locks[o].countdown - 1;
    end;
  end;
  if release_any then
    drop_owner(release_owner);
    busy[release_owner] := false;
  end;
  if accept_any then
    locks[context_entry[cp]].counting := true;
    locks[context_entry[cp]].countdown := APPLY_CYCLES;
  end;

  if kick_abort then abort_owner(context_entry[dp]); end;
  if start_abort then abort_owner(context_entry[sp]); end;
  if rewind_abort then abort_owner(context_entry[rewind_pointer]); end;
  if kick_granted then grant(context_entry[dp]); end;
  if start_granted then grant(context_entry[sp]); end;

  -- the room insert's unchanged bucket, one cycle after the decision
  if decide_room then unlock_one(context_entry[dp]); end;

  -- ---------------------------------------------------------------------------
  -- Reads in flight, a rewind drops those of the rewound inserts
  -- ---------------------------------------------------------------------------
  for t : Table do
    push[t] := reads[t][READ_CYCLES-1].valid & !reads[t][READ_CYCLES-1].kick;
  end;
  if rewind_start then
    rewind_queued := queue_count[0] != 0 | queue_count[1] != 0;
  end;
  if rewind_start | queue_pop then
    for t : Table do
      if rewind_start then
        for q : 0..RESPONSE_DEPTH-1 do undefine queue[t][q]; end;
        queue_count[t] := 0;
      else
        for q : 0..RESPONSE_DEPTH-2 do
          if q + 1 < queue_count[t] then queue[t][q] := queue[t][q+1]; else undefine queue[t][q]; end;
        end;
        undefine queue[t][RESPONSE_DEPTH-1];
        queue_count[t] := queue_count[t] - 1;
      end;
    end;
  end;
  if !rewind_start then
    for t : Table do
      if push[t] then
        assert queue_count[t] < RESPONSE_DEPTH "response queue overflow";
        queue[t][queue_count[t]].context := reads[t][READ_CYCLES-1].context;
        queue_count[t] := queue_count[t] + 1;
      end;
    end;
  end;
  for t : Table do
    for a : 0..READ_CYCLES-2 do
      reads[t][READ_CYCLES-1-a] := reads[t][READ_CYCLES-2-a];
      if rewind_start & reads[t][READ_CYCLES-1-a].valid & !reads[t][READ_CYCLES-1-a].kick then
        undefine reads[t][READ_CYCLES-1-a];
        reads[t][READ_CYCLES-1-a].valid := false;
      end;
    end;
    undefine reads[t][0];
    reads[t][0].valid := read_grant[t] | kick_read_grant[t];
    if read_grant[t] then
      reads[t][0].context := sp;
      reads[t][0].kick := false;
    elsif kick_read_grant[t] then
      reads[t][0].context := dp;
      reads[t][0].kick := true;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Kick chain
  -- ---------------------------------------------------------------------------
  switch kick_state
  case KICK_IDLE:
    if decide_kick then
      kick_state := KICK_LOCK;
      kick_moves := 0;
      victims := eligible;
    end;
  case KICK_LOCK:
    if kick_fail then
      kick_state := KICK_IDLE;
    elsif kick_lock_request then
      if kick_granted then
        kick_state := KICK_READ;
        kick_moves := kick_moves + 1;
      else
        -- another owner holds the victim's bucket, pick again without it
        victims := victims - 1;
      end;
    end;
  case KICK_READ:
    if kick_read_grant[0] | kick_read_grant[1] then
      kick_state := KICK_WAIT;
    end;
  case KICK_WAIT:
    if kick_response then
      kick_state := KICK_CHECK;
    end;
  case KICK_CHECK:
    if kick_success then
      kick_state := KICK_HOLD;
    elsif kick_fail then
      kick_state := KICK_IDLE;
    else
      kick_state := KICK_LOCK;
      victims := eligible;
    end;
  case KICK_HOLD:
    if commit_free & context_kind[cp] = CHAIN then
      kick_state := KICK_IDLE;
    end;
  end;
  if kick_state = KICK_IDLE then
    kick_moves := 0;
    victims := 0;
  end;

  -- ---------------------------------------------------------------------------
  -- Context kinds and pointers
  -- ---------------------------------------------------------------------------
  if decide_room then
    context_kind[dp] := ROOM;
    phase[dp] := DECIDED;
  end;
  if kick_fail then
    context_kind[dp] := FAIL;
    phase[dp] := DECIDED;
  end;
  if kick_success then
    context_kind[dp] := CHAIN;
    phase[dp] := DECIDED;
  end;
  if decide_room | kick_success | kick_fail then
    decide_pointer := following(dp);
  end;
  if commit_free then
    if phase[cp] != DECIDED then
      error "commit of an undecided insert";
    end;
    -- a failed insert's entry is free at once, else at the release
    if context_kind[cp] = FAIL then
      busy[context_entry[cp]] := false;
    end;
    context_kind[cp] := PENDING;
    phase[cp] := EMPTY;
    commit_pointer := following(cp);
    commit_written := false;
    commit_step := 0;
  end;

  -- ---------------------------------------------------------------------------
  -- Start state
  -- ---------------------------------------------------------------------------
  if start_fire then
    phase[start_source] := STARTED;
  end;
  switch start_state
  case START_IDLE:
    if rewind_start then
      start_state := START_REWIND;
    elsif start_fire then
      start_state := START_LOCK0;
    end;
  case START_LOCK0:
    if rewind_start then
      start_state := START_REWIND;
    elsif start_lock_request then
      if start_granted then start_state := START_LOCK1; else start_state := START_BACKOFF; end;
    end;
  case START_LOCK1:
    if start_lock_request then
      if start_granted then start_state := START_READ; else start_state := START_ABORT; end;
    end;
  case START_ABORT:
    if start_abort then start_state := START_BACKOFF; end;
  case START_BACKOFF:
    if rewind_start then
      start_state := START_REWIND;
    else
      start_state := START_LOCK0;
    end;
  case START_READ:
    if start_read_last then
      if start_fire then start_state := START_LOCK0; else start_state := START_IDLE; end;
      start_pointer := start_source;
    end;
  case START_REWIND:
    if rewind_done then
      start_state := START_IDLE;
      start_pointer := rewind_first_q;
      rewind_queued := false;
    end;
  end;
  for t : Table do
    if old_state = START_READ & !start_read_last then
      read_done[t] := read_done[t] | read_grant[t];
    else
      read_done[t] := false;
    end;
  end;

  if rewind_start then
    rewind_pointer := following(dp);
    rewind_first_q := following(dp);
    rewind_left := behind;
    if old_state = START_IDLE then
      rewind_total := behind;
    else
      rewind_total := behind + 1;
    end;
    -- the context in LOCK0 or BACKOFF holds no lock and goes back too
    if old_state != START_IDLE then
      phase[sp] := ARRIVED;
    end;
  elsif rewind_abort then
    phase[rewind_pointer] := ARRIVED;
    rewind_pointer := following(rewind_pointer);
    rewind_left := rewind_left - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Counts
  -- ---------------------------------------------------------------------------
  if rewind_start then
    pending := 0;
  else
    if start_fire then pending := pending + 1; end;
    if queue_pop then pending := pending - 1; end;
  end;

  arrived_next := arrived;
  if record_valid then arrived_next := arrived_next + 1; end;
  if start_fire then arrived_next := arrived_next - 1; end;
  if rewind_done then arrived_next := arrived_next + rewind_total; end;
  if arrived_next > CONTEXTS then
    error "more inserts waiting to start than contexts";
  end;
  arrived := arrived_next;

  if record_valid then
    if phase[fill_pointer] != EMPTY then
      error "record written over a live context";
    end;
    phase[fill_pointer] := ARRIVED;
    context_entry[fill_pointer] := record_entry;
    fill_pointer := following(fill_pointer);
  end;
  record_due := entry_pop;
  if entry_pop then
    busy[free_entry] := true;
    record_entry := free_entry;
  else
    undefine record_entry;
  end;
  if entry_pop then allocated := allocated + 1; end;
  if commit_free then allocated := allocated - 1; end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  for c : Pointer do
    undefine context_entry[c];
    context_kind[c] := PENDING;
    phase[c] := EMPTY;
  end;
  fill_pointer := 0;
  start_pointer := 0;
  decide_pointer := 0;
  commit_pointer := 0;
  allocated := 0;
  arrived := 0;
  for e : Entry do busy[e] := false; end;
  record_due := false;
  undefine record_entry;
  start_state := START_IDLE;
  for t : Table do
    read_done[t] := false;
    for a : 0..READ_CYCLES-1 do
      undefine reads[t][a];
      reads[t][a].valid := false;
    end;
    undefine queue[t];
    queue_count[t] := 0;
  end;
  pending := 0;
  undefine rewind_pointer;
  undefine rewind_first_q;
  undefine rewind_left;
  undefine rewind_total;
  rewind_queued := false;
  kick_state := KICK_IDLE;
  kick_moves := 0;
  victims := 0;
  commit_written := false;
  commit_step := 0;
  for o : Entry do
    locks[o].held := 0;
    locks[o].counting := false;
    undefine locks[o].countdown;
  end;
  draining := false;
end;

-- =============================================================================
-- Rules
-- =============================================================================

function idle() : boolean;
begin
  return allocated = 0 & !record_due & start_state = START_IDLE & kick_state = KICK_IDLE &
         (forall o : Entry do locks[o].held = 0 endforall);
end;

ruleset offer : boolean; refuse : boolean; bank_ready : boolean; kick : boolean;
        eligible : 0..2; room : boolean; ready : boolean do
  rule "cycle"
    (!draining | (!offer & !refuse & bank_ready & ready)) &
    (!kick | (queue_count[0] != 0 & queue_count[1] != 0 & kick_state = KICK_IDLE)) &
    (eligible = 0 | kick | kick_state = KICK_CHECK) &
    (!room | kick_state = KICK_CHECK) &
    (!refuse | kick_state = KICK_LOCK | start_state = START_LOCK0 | start_state = START_LOCK1)
  ==>
  begin
    cycle(offer, refuse, bank_ready, kick, eligible, room, ready);
    if draining & idle() then
      draining := false;
    end;
  end;
end;

-- A drain offers no new insert, refuses no lock and keeps every port ready.
-- A drained state that repeats itself without reaching idle is a deadlock.
rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "waiting count equals the records waiting to start"
  arrived = count_phase(ARRIVED) |
  (start_state = START_REWIND);

invariant "every started insert holds its locks or is in its lock steps"
  forall c : Pointer do
    phase[c] != STARTED | owned(context_entry[c]) > 0 |
    (c = start_pointer & (start_state = START_LOCK0 | start_state = START_BACKOFF |
                          start_state = START_ABORT | start_state = START_LOCK1))
  endforall;

-- A kicking chain's insert stays started after its responses have left the
-- queues, so it does not count here.
invariant "at most two started inserts are undecided"
  count_phase(STARTED) <= RESPONSE_DEPTH + 1 +
                          (kick_state != KICK_IDLE & kick_state != KICK_HOLD ? 1 : 0);

cover "a rewind" start_state = START_REWIND;
cover "a rewind with a response of the rewound insert queued" start_state = START_REWIND & rewind_queued;
cover "a chain step down to its last eligible victim" kick_state = KICK_LOCK & victims = 1 & kick_moves = 0;
