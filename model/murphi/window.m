-- -----------------------------------------------------------------------------
-- window.m : coalescing window, hold masks and software replacement
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and timing
-- =============================================================================

-- The RTL counts 64 cycles for the re-queue and software waits, 63 for the
-- re-queue settle and 127 for the linger extension. They are scaled down
-- here, keeping the extension longer than the re-queue wait.
const
  ENTRIES       : 2;
  KEYS          : 2;     -- keys 1 and 2 share tag 0, a key 3 would have tag 1
  CHECK_DEPTH   : 2;
  LINGER_CYCLES : 1;
  EXTEND_CYCLES : 2;
  SETTLE_CYCLES : 1;
  REQUEUE_LAST  : 1;     -- dropped or forced after REQUEUE_LAST + 1 cycles of waiting
  SOFTWARE_LAST : 1;     -- forced after SOFTWARE_LAST + 2 cycles of waiting
  SOFTWARE_MAX  : 2;     -- software inserts sent
  SOFTWARE_KEY  : 2;     -- the one key that the host inserts
  APPLY_CYCLES  : 1;

type
  Entry    : 0..ENTRIES-1;
  Key      : 0..KEYS;          -- 0 is no key
  Action   : 0..SOFTWARE_MAX;  -- 0 is the miss's action, n the host's n-th INSERT
  Mask     : array [Entry] of boolean;
  Side     : 0..1;             -- b0 in table 0, b1 in table 1
  Kind     : enum { MISS, REQUEUE, SOFTWARE };

  Flow : record
    key    : Key;
    action : Action;           -- pinned exactly when action > 0
  end;

  Item : record
    data     : Flow;
    software : boolean;
    exclude  : Mask;
    hold     : Mask;
    entry    : Entry;
  end;

  Location : record
    valid : boolean;
    key   : Key;
    side  : Side;
  end;

  SlotState : enum { EMPTY, FLOW, OTHER };

  Lock : record
    valid     : boolean;
    owner     : Entry;
    counting  : boolean;
    countdown : 0..APPLY_CYCLES;
  end;

  Decision : enum { UNDECIDED, ROOM, FAILED };

  Context : record
    entry    : Entry;
    data     : Flow;
    started  : boolean;
    found    : Location;
    decision : Decision;
    side     : Side;
  end;

  Command : record
    data   : Flow;
    side   : Side;
    owner  : Entry;
  end;

var
  -- miss port side
  software_valid : boolean;
  software_item  : Flow;
  software_wait  : 0..SOFTWARE_LAST+1;
  software_force : boolean;
  software_busy  : boolean;
  requeue_wait   : 0..REQUEUE_LAST;
  requeue_force  : boolean;

  -- entries
  active      : Mask;
  lingering   : Mask;
  linger_count: array [Entry] of 0..EXTEND_CYCLES;
  extended    : Mask;
  allocatable : Mask;
  waiting     : Mask;
  stale       : Mask;
  rejoining   : Mask;
  tag         : array [Entry] of 0..1;
  key_store   : array [Entry] of Flow;
  location    : array [Entry] of Location;
  settle      : 0..SETTLE_CYCLES;

  -- M2
  m2_alloc    : boolean;
  m2_merge    : boolean;
  m2_entry    : Entry;
  m2_item     : Item;

  -- check queue, slot 0 is in the compare stage when compare_valid
  slots         : array [0..CHECK_DEPTH-1] of Item;
  slot_count    : 0..CHECK_DEPTH;
  check_room    : boolean;
  compare_valid : boolean;
  update_written: boolean;
  update_entry  : Entry;

  -- re-queue register
  requeue_valid : boolean;
  requeue_item  : Item;

  -- allocation order and the record read
  order       : array [0..ENTRIES-1] of Entry;
  order_count : 0..ENTRIES;
  pop_read    : boolean;
  pop_entry   : Entry;

  -- inserter, contexts oldest first
  contexts      : array [0..ENTRIES-1] of Context;
  context_count : 0..ENTRIES;
  done_valid    : boolean;
  done_ok       : boolean;
  done_entry    : Entry;
  released_valid: boolean;
  released_id   : Entry;

  -- locks, shadow and flow table, one slot per key and side
  locks        : array [Key] of array [Side] of Lock;
  shadow       : array [Key] of array [Side] of SlotState;
  table_side   : array [Key] of 0..2;     -- 0 absent, else side + 1
  table_action : array [Key] of Action;
  port_valid   : boolean;
  port         : Command;

  -- host view
  software_sent : array [Key] of Action;
  software_done : array [Key] of boolean;
  software_lost : array [Key] of boolean;

  draining : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function tag_of(k : Key) : 0..1;
begin
  if k <= 2 then return 0; end;
  return 1;
end;

function none() : Mask;
var m : Mask;
begin
  for e : Entry do m[e] := false; end;
  return m;
end;

function in_table(k : Key) : boolean;
begin
  return table_side[k] != 0;
end;

-- the key of an entry, also in the cycle of its allocation write
function learning_entry(e : Entry; k : Key) : boolean;
begin
  if m2_alloc & m2_entry = e then
    return m2_item.data.key = k;
  end;
  return key_store[e].key = k;
end;

-- an entry that is not free and holds the key
function learning(k : Key) : boolean;
begin
  for e : Entry do
    if active[e] then
      if m2_alloc & m2_entry = e then
        if m2_item.data.key = k then return true; end;
      elsif key_store[e].key = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds(k : Key; s : Side; e : Entry) : boolean;
begin
  return locks[k][s].valid & locks[k][s].owner = e;
end;

function locked(k : Key; s : Side) : boolean;
begin
  return locks[k][s].valid;
end;

procedure drop_lock(k : Key; s : Side);
begin
  locks[k][s].valid := false;
  undefine locks[k][s].owner;
  undefine locks[k][s].counting;
  undefine locks[k][s].countdown;
end;

procedure take_lock(k : Key; s : Side; e : Entry);
begin
  locks[k][s].valid := true;
  locks[k][s].owner := e;
  locks[k][s].counting := false;
  undefine locks[k][s].countdown;
end;

procedure abort_owner(e : Entry);
begin
  for k : Key do for s : Side do
    if k != 0 & holds(k, s, e) then drop_lock(k, s); end;
  endfor; endfor;
end;

-- A pending item of key k that is not excluded from e may still reach M1
function needed(e : Entry) : boolean;
var k : Key;
begin
  k := key_store[e].key;
  if m2_merge & m2_item.data.key = k & !m2_item.exclude[e] & m2_item.entry != e then
    return true;
  end;
  for i : 0..CHECK_DEPTH-1 do
    if i < slot_count then
      if slots[i].data.key = k & !slots[i].exclude[e] then return true; end;
    end;
  end;
  return requeue_valid & requeue_item.data.key = k & !requeue_item.exclude[e];
end;

-- =============================================================================
-- Location of the flows, from the pushed commands
-- =============================================================================

procedure track_insert(o : Entry; k : Key; s : Side);
begin
  location[o].valid := true;
  location[o].key := k;
  location[o].side := s;
end;

procedure track_move(k : Key; from : Side);
begin
  for e : Entry do
    if location[e].valid & location[e].key = k & location[e].side = from then
      location[e].side := 1 - from;
    end;
  end;
end;

procedure track_delete(k : Key; s : Side);
begin
  for e : Entry do
    if location[e].valid & location[e].key = k & location[e].side = s then
      location[e].valid := false;
      undefine location[e].key;
      undefine location[e].side;
    end;
  end;
end;

-- =============================================================================
-- Flow table
-- =============================================================================

procedure table_insert(c : Command);
var k : Key;
begin
  k := c.data.key;
  if shadow[k][c.side] = OTHER then
    error "insert into a slot of another flow";
  end;
  if in_table(k) & table_side[k] != c.side + 1 then
    error "flow inserted at two locations";
  end;
  -- an older software action over a newer one
  if in_table(k) & c.data.action < table_action[k] then
    error "software action replaced by an older one";
  end;
  table_side[k] := c.side + 1;
  table_action[k] := c.data.action;
  if c.data.action = software_sent[k] & software_sent[k] > 0 then
    software_done[k] := true;
  end;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

procedure cycle(miss : Key; offer : Key; cache_hit : boolean; ready : boolean);
var
  port_miss     : boolean;
  take_requeue  : boolean;
  take_software : boolean;
  requeue_drop  : boolean;
  requeue_ready : boolean;
  m1_valid      : boolean;
  m1_kind       : Kind;
  m1            : Item;
  match         : Mask;
  any_match     : boolean;
  free_entry    : Entry;
  any_free      : boolean;
  merge_go      : boolean;
  alloc_go      : boolean;
  alloc_entry   : Entry;
  lowest        : Entry;
  found         : boolean;
  tag_pending   : Mask;
  linger_hold   : boolean;
  linger_last   : boolean;
  linger_extend : boolean;
  linger_end    : Mask;
  failed        : Mask;
  released      : Mask;
  update_set    : Mask;
  is_stale      : Mask;
  rejoin        : Mask;
  active_next   : Mask;
  blocked       : Mask;
  popped        : Mask;
  pop           : boolean;
  head          : Entry;
  equal         : boolean;
  resend        : boolean;
  write         : boolean;
  software_pending : boolean;
  requeue_free  : boolean;
  compare_free  : boolean;
  ending        : Entry;
  launch_index  : 0..CHECK_DEPTH;
  launch_wait   : boolean;
  launch        : boolean;
  requeue_load  : boolean;
  update_write  : boolean;
  check_done    : boolean;
  rejoin_append : boolean;
  rejoin_entry  : Entry;
  alloc_mask    : Mask;
  same          : boolean;
  read_record   : Flow;
  new_slot      : Item;
  k             : Key;
  c             : Context;
  done_next     : boolean;
  done_ok_next  : boolean;
  done_entry_next : Entry;
  release_next  : boolean;
  release_id_next : Entry;
  old_count     : 0..CHECK_DEPTH;
  update_from   : Entry;
begin
  -- ---------------------------------------------------------------------------
  -- M1 arbitration: port misses, then the re-queued miss, then software
  -- ---------------------------------------------------------------------------
  port_miss     := miss != 0;
  take_requeue  := requeue_force | (requeue_valid & !port_miss & !software_force);
  take_software := (software_force & !requeue_force) |
                   (software_valid & !port_miss & !requeue_valid & !software_busy);
  requeue_drop  := requeue_valid & !requeue_item.software & !take_requeue & requeue_wait = REQUEUE_LAST;
  requeue_ready := take_requeue | requeue_drop;
  m1_valid      := port_miss | take_requeue | take_software;

  -- one software insert past M1, registered a cycle late
  software_pending := (m2_merge & m2_item.software) | (requeue_valid & requeue_item.software) |
                      exists i : 0..CHECK_DEPTH-1 do i < slot_count & slots[i].software endexists;

  undefine m1;
  m1.exclude := none();
  m1.software := take_software | (take_requeue & requeue_item.software);
  if take_software then
    m1_kind := SOFTWARE;
    m1.data := software_item;
  elsif take_requeue then
    m1_kind := REQUEUE;
    m1.data := requeue_item.data;
    m1.exclude := requeue_item.exclude;
  elsif port_miss then
    m1_kind := MISS;
    m1.data.key := miss;
    m1.data.action := 0;
  end;

  if requeue_drop & requeue_item.data.action > 0 then
    error "re-queued software insert dropped";
  end;

  -- ---------------------------------------------------------------------------
  -- M1 merge or allocate
  -- ---------------------------------------------------------------------------
  any_match := false;
  any_free := false;
  for e : Entry do
    match[e] := false;
    if m1_valid & active[e] then
      match[e] := !m1.exclude[e] & tag[e] = tag_of(m1.data.key);
    end;
    if match[e] then any_match := true; end;
  end;
  found := false;
  for e : Entry do
    if allocatable[e] & !found then found := true; free_entry := e; end;
  end;
  any_free := found;
  merge_go := m1_valid & any_match & check_room;
  alloc_go := m1_valid & !any_match & any_free;

  -- A software insert that allocates after every entry of its flow has ended
  -- inserts the flow a second time if it is still in the table or on its way
  -- there, as the interface datasheet states. The model takes that item as
  -- not sent. Allocating beside a live entry of the flow is a fault.
  if alloc_go & m1.data.action > 0 then
    if learning(m1.data.key) then
      error "software insert allocated beside a live entry of its flow";
    end;
    if in_table(m1.data.key) | port_valid & port.data.key = m1.data.key |
       exists i : 0..ENTRIES-1 do i < context_count & contexts[i].data.key = m1.data.key endexists then
      software_lost[m1.data.key] := true;
      alloc_go := false;
    end;
  end;
  if m1_valid & !merge_go & !alloc_go then
    if m1.data.action > 0 then
      software_lost[m1.data.key] := true;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Pending masks and the linger rule
  -- ---------------------------------------------------------------------------
  for e : Entry do
    tag_pending[e] := (m2_merge & m2_item.hold[e]) | (requeue_valid & requeue_item.hold[e]);
    for i : 0..CHECK_DEPTH-1 do
      if i < slot_count then
        tag_pending[e] := tag_pending[e] | slots[i].hold[e];
      end;
    end;
  end;
  linger_hold := requeue_valid | settle != 0;

  -- ---------------------------------------------------------------------------
  -- Allocation order and pop
  -- ---------------------------------------------------------------------------
  pop := order_count > 0;
  if pop then head := order[0]; end;
  for e : Entry do
    popped[e] := pop & head = e;
  end;

  -- ---------------------------------------------------------------------------
  -- Check launch and compare
  -- ---------------------------------------------------------------------------
  if compare_valid then
    equal := slots[0].data.key = key_store[slots[0].entry].key;
  else
    equal := false;
  end;
  requeue_free := !requeue_valid | requeue_ready;
  compare_free := !compare_valid | (requeue_free & !(slots[0].software & m2_alloc));
  if compare_valid then launch_index := 1; else launch_index := 0; end;
  launch_wait := launch_index < slot_count;
  -- the key cache answers without the port, else the inserter goes first
  launch := launch_wait & compare_free & (cache_hit | !pop_read);

  -- A software check against an entry that has ended without a flow
  -- location sends the insert back to M1 instead of writing it
  if compare_valid then
    ending := slots[0].entry;
    resend := slots[0].software & !location[ending].valid &
              (!active[ending] | done_valid & !done_ok & done_entry = ending |
               lingering[ending] & linger_count[ending] = 1 & !(linger_hold & !extended[ending]) &
               !tag_pending[ending]);
  else
    resend := false;
  end;
  write := equal & !resend;
  requeue_load := compare_valid & !write & requeue_free;
  update_write := compare_valid & write & slots[0].software & !m2_alloc;

  if compare_valid & equal & !slots[0].software & slots[0].data.action > 0 then
    error "re-queued software insert merged without its record";
  end;
  if compare_valid then
    if write then
      check_done := !slots[0].software | !m2_alloc;
    else
      check_done := requeue_free;
    end;
  else
    check_done := false;
  end;

  -- ---------------------------------------------------------------------------
  -- Entry life
  -- ---------------------------------------------------------------------------
  for e : Entry do
    failed[e] := false;
    if done_valid then failed[e] := !done_ok & done_entry = e; end;
    released[e] := false;
    if released_valid then released[e] := released_id = e; end;
    linger_last := lingering[e] & linger_count[e] = 1;
    linger_extend := linger_last & linger_hold & !extended[e];
    linger_end[e] := linger_last & !linger_extend & !tag_pending[e];
    update_set[e] := false;
    if update_written then
      update_set[e] := update_entry = e & !waiting[e];
      if pop_read then
        update_set[e] := update_set[e] & pop_entry != e;
      end;
    end;
    is_stale[e] := stale[e] | update_set[e];
    rejoin[e] := (is_stale[e] & (released[e] | failed[e])) |
                 (update_set[e] & (lingering[e] | !active[e]));

    -- A software check compares in the cycle that its entry fails, sees the
    -- entry still active and writes it, which revives the free entry
    if update_set[e] & !active[e] & !failed[e] then
      if (exists x : Entry do x != e & active[x] & learning_entry(x, key_store[e].key) endexists) |
         (alloc_go & m1.data.key = key_store[e].key) then
        error "failed entry revived beside another entry of its flow";
      end;
    end;
    alloc_mask[e] := false;
    if alloc_go then alloc_mask[e] := free_entry = e; end;

    if linger_end[e] & needed(e) then
      error "entry freed while a pending miss of its key may still need it";
    end;
    if released[e] & !active[e] then
      error "entry released while free";
    end;

    active_next[e] := active[e];
    if alloc_mask[e] | rejoin[e] then
      active_next[e] := true;
    elsif failed[e] | linger_end[e] then
      active_next[e] := false;
    end;

    -- linger counter
    if released[e] then
      linger_count[e] := LINGER_CYCLES;
      extended[e] := false;
    elsif linger_extend then
      linger_count[e] := EXTEND_CYCLES;
      extended[e] := true;
    elsif lingering[e] & !(linger_last & tag_pending[e]) & linger_count[e] > 0 then
      linger_count[e] := linger_count[e] - 1;
    end;

    if alloc_mask[e] | rejoin[e] then
      waiting[e] := true;
    elsif popped[e] then
      waiting[e] := false;
    end;
    if alloc_mask[e] | popped[e] then
      stale[e] := false;
    elsif update_set[e] then
      stale[e] := true;
    end;
    if alloc_mask[e] | linger_end[e] | rejoin[e] then
      lingering[e] := false;
    elsif released[e] then
      lingering[e] := true;
    end;
    if alloc_mask[e] then
      tag[e] := tag_of(m1.data.key);
      location[e].valid := false;
      undefine location[e].key;
      undefine location[e].side;
    end;
  end;

  -- an entry is blocked while a check against it or a miss excluding it waits
  for e : Entry do
    blocked[e] := false;
    if m2_merge then blocked[e] := m2_item.exclude[e] | m2_item.entry = e; end;
    blocked[e] := blocked[e] | (requeue_valid & requeue_item.exclude[e]);
    for i : 0..CHECK_DEPTH-1 do
      if i < slot_count then
        blocked[e] := blocked[e] | slots[i].exclude[e];
      end;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- Key store: record read of the popped entry, then the write
  -- ---------------------------------------------------------------------------
  if pop_read then
    read_record := key_store[pop_entry];
  end;
  if m2_alloc then
    key_store[m2_entry] := m2_item.data;
  elsif update_write then
    key_store[slots[0].entry] := slots[0].data;
  end;

  -- ---------------------------------------------------------------------------
  -- Hold masks: an allocation sets its bit for its own tag, clears it else
  -- ---------------------------------------------------------------------------
  for i : 0..CHECK_DEPTH-1 do
    if i < slot_count & m2_alloc then
      same := tag_of(slots[i].data.key) = tag_of(m2_item.data.key);
      slots[i].hold[m2_entry] := same;
    end;
  end;
  if requeue_load then
    requeue_item := slots[0];
  elsif requeue_valid & m2_alloc then
    same := tag_of(requeue_item.data.key) = tag_of(m2_item.data.key);
    requeue_item.hold[m2_entry] := same;
  end;
  if requeue_load then
    requeue_valid := true;
  elsif requeue_ready then
    requeue_valid := false;
    undefine requeue_item;
  end;

  -- ---------------------------------------------------------------------------
  -- Check queue: retire, write the M2 merge, launch
  -- ---------------------------------------------------------------------------
  -- merges are counted from M1, so the count includes the one in M2
  old_count := slot_count;
  if m2_merge then old_count := old_count + 1; end;
  if update_write then update_from := slots[0].entry; end;
  if check_done then
    for i : 0..CHECK_DEPTH-2 do
      slots[i] := slots[i+1];
    end;
    undefine slots[CHECK_DEPTH-1];
    slot_count := slot_count - 1;
  end;
  if m2_merge then
    new_slot := m2_item;
    new_slot.entry := m2_entry;
    new_slot.exclude[m2_entry] := true;
    if slot_count >= CHECK_DEPTH then
      error "check queue overflow";
    end;
    slots[slot_count] := new_slot;
    slot_count := slot_count + 1;
  end;
  if launch then
    compare_valid := true;
  elsif check_done then
    compare_valid := false;
  end;
  -- room ignores a slot freed in the same cycle
  check_room := !(old_count = CHECK_DEPTH | (old_count = CHECK_DEPTH - 1 & merge_go));
  update_written := update_write;
  if update_write then
    update_entry := update_from;
  else
    undefine update_entry;
  end;

  -- ---------------------------------------------------------------------------
  -- Allocation order
  -- ---------------------------------------------------------------------------
  if pop then
    for i : 0..ENTRIES-2 do
      if i + 1 < order_count then order[i] := order[i+1]; else undefine order[i]; end;
    end;
    undefine order[ENTRIES-1];
    order_count := order_count - 1;
  end;
  found := false;
  for e : Entry do
    if rejoining[e] & !found then found := true; rejoin_entry := e; end;
  end;
  rejoin_append := !m2_alloc & found;
  if m2_alloc | rejoin_append then
    assert order_count < ENTRIES "allocation order overflow";
    if m2_alloc then
      order[order_count] := m2_entry;
    else
      order[order_count] := rejoin_entry;
    end;
    order_count := order_count + 1;
  end;
  for e : Entry do
    if rejoin[e] then
      rejoining[e] := true;
    elsif rejoin_append & rejoin_entry = e then
      rejoining[e] := false;
    end;
  end;

  -- ---------------------------------------------------------------------------
  -- M2 registers and entry flops
  -- ---------------------------------------------------------------------------
  m2_alloc := alloc_go;
  m2_merge := merge_go;
  if m1_valid then
    m2_item := m1;
    m2_item.hold := none();
    found := false;
    for e : Entry do
      if match[e] then
        if !found then
          found := true;
          lowest := e;
        else
          m2_item.hold[e] := true;
        end;
      end;
    end;
    if merge_go then
      m2_entry := lowest;
      m2_item.entry := lowest;
    elsif alloc_go then
      m2_entry := free_entry;
      m2_item.entry := free_entry;
    else
      undefine m2_entry;
      undefine m2_item;
    end;
  else
    if !m2_alloc & !m2_merge then
      undefine m2_item;
      undefine m2_entry;
    end;
  end;
  for e : Entry do
    active[e] := active_next[e];
    allocatable[e] := !active_next[e] & !blocked[e] & !match[e];
    if !active[e] & !waiting[e] then
      undefine linger_count[e];
      undefine extended[e];
    end;
  end;

  if m1_valid & m1_kind = REQUEUE then
    settle := SETTLE_CYCLES;
  elsif settle > 0 then
    settle := settle - 1;
  end;

  -- ---------------------------------------------------------------------------
  -- Miss port side registers
  -- ---------------------------------------------------------------------------
  if take_requeue then
    requeue_force := false;
  elsif requeue_valid & requeue_item.software & requeue_wait = REQUEUE_LAST then
    requeue_force := true;
  end;
  if requeue_valid & !requeue_ready & !requeue_load then
    if requeue_wait = REQUEUE_LAST then
      requeue_wait := 0;
    else
      requeue_wait := requeue_wait + 1;
    end;
  else
    requeue_wait := 0;
  end;
  if take_software then
    software_valid := false;
    software_force := false;
    undefine software_item;
    software_wait := 0;
  elsif software_valid & !software_force & !software_busy then
    software_force := software_wait = SOFTWARE_LAST;
    if software_wait <= SOFTWARE_LAST then
      software_wait := software_wait + 1;
    end;
  end;
  if offer != 0 then
    software_valid := true;
    software_sent[offer] := software_sent[offer] + 1;
    software_done[offer] := false;
    software_lost[offer] := false;
    software_item.key := offer;
    software_item.action := software_sent[offer];
    software_wait := 0;
    software_force := false;
  end;
  software_busy := software_pending;

  -- ---------------------------------------------------------------------------
  -- Inserter: events seen by the entries, one cycle after the cause
  -- ---------------------------------------------------------------------------
  done_next := false;
  done_ok_next := false;
  undefine done_entry_next;
  release_next := false;
  undefine release_id_next;

  -- commit of the oldest decided context
  if context_count > 0 then
    c := contexts[0];
    -- bank write and push in one step
    if c.decision = ROOM & !port_valid then
      k := c.data.key;
      if !holds(k, c.side, c.entry) then
        error "bucket written without its owner's lock";
      end;
      shadow[k][c.side] := FLOW;
      port_valid := true;
      port.data := c.data;
      port.side := c.side;
      port.owner := c.entry;
      track_insert(c.entry, c.data.key, c.side);
      done_next := true;
      done_ok_next := true;
      done_entry_next := c.entry;
      for i : 0..ENTRIES-2 do contexts[i] := contexts[i+1]; end;
      undefine contexts[ENTRIES-1];
      context_count := context_count - 1;
    elsif c.decision = FAILED then
      -- INSERT_FAIL to the host
      if c.data.action = software_sent[c.data.key] & c.data.action > 0 then
        software_done[c.data.key] := true;
      end;
      done_next := true;
      done_ok_next := false;
      done_entry_next := c.entry;
      for i : 0..ENTRIES-2 do contexts[i] := contexts[i+1]; end;
      undefine contexts[ENTRIES-1];
      context_count := context_count - 1;
    end;
  end;

  -- decision of the oldest started, undecided context
  found := false;
  for i : 0..ENTRIES-1 do
    if i < context_count & !found then
      if contexts[i].decision = UNDECIDED then
        found := true;
        c := contexts[i];
        if c.started then
          k := c.data.key;
          if c.found.valid & c.found.key = k & shadow[k][c.found.side] = FLOW then
            contexts[i].decision := ROOM;
            contexts[i].side := c.found.side;
          elsif shadow[k][0] = EMPTY then
            contexts[i].decision := ROOM;
            contexts[i].side := 0;
          elsif shadow[k][1] = EMPTY then
            contexts[i].decision := ROOM;
            contexts[i].side := 1;
          else
            contexts[i].decision := FAILED;
            abort_owner(c.entry);
          end;
          -- the bucket left unchanged is released
          if contexts[i].decision = ROOM then
            drop_lock(k, 1 - contexts[i].side);
          end;
          undefine contexts[i].found;
        end;
      end;
    end;
  end;

  -- start of the oldest context not started: both locks, then the location
  found := false;
  for i : 0..ENTRIES-1 do
    if i < context_count & !found then
      if !contexts[i].started then
        found := true;
        c := contexts[i];
        k := c.data.key;
        if !locked(k, 0) & !locked(k, 1) then
          take_lock(k, 0, c.entry);
          take_lock(k, 1, c.entry);
          contexts[i].started := true;
          contexts[i].found := location[c.entry];
        end;
      end;
    end;
  end;

  -- record of the entry popped last cycle
  if pop_read then
    assert context_count < ENTRIES "context overflow";
    undefine c;
    c.entry := pop_entry;
    c.data := read_record;
    c.started := false;
    c.found.valid := false;
    c.decision := UNDECIDED;
    contexts[context_count] := c;
    context_count := context_count + 1;
  end;
  pop_read := pop;
  if pop then pop_entry := head; else undefine pop_entry; end;

  -- ---------------------------------------------------------------------------
  -- North port, apply at acceptance and release apply_cycles later
  -- ---------------------------------------------------------------------------
  for kk : Key do for s : Side do
    if kk != 0 & locks[kk][s].valid & locks[kk][s].counting then
      if locks[kk][s].countdown = 0 then
        release_id_next := locks[kk][s].owner;
        drop_lock(kk, s);
        release_next := !(exists x : Key do exists y : Side do
                           x != 0 & holds(x, y, release_id_next) endexists endexists);
        if !release_next then undefine release_id_next; end;
      else
        locks[kk][s].countdown := locks[kk][s].countdown - 1;
      end;
    end;
  endfor; endfor;
  if port_valid & ready then
    if !holds(port.data.key, port.side, port.owner) then
      error "command accepted for a bucket its owner does not hold";
    end;
    table_insert(port);
    for kk : Key do for s : Side do
      if kk != 0 & holds(kk, s, port.owner) then
        locks[kk][s].counting := true;
        locks[kk][s].countdown := APPLY_CYCLES;
      end;
    endfor; endfor;
    port_valid := false;
    undefine port;
  end;

  done_valid := done_next;
  if done_next then
    done_ok := done_ok_next;
    done_entry := done_entry_next;
  else
    undefine done_ok;
    undefine done_entry;
  end;
  released_valid := release_next;
  if release_next then
    released_id := release_id_next;
  else
    undefine released_id;
  end;
end;

-- =============================================================================
-- Other owners: moves and deletes of a flow, flows filling its slots
-- =============================================================================

procedure foreign(op : 1..4; k : Key);
begin
  switch op
  case 1:
    -- a chain moves the flow from b0 to b1
    table_side[k] := 2;
    shadow[k][0] := EMPTY;
    shadow[k][1] := FLOW;
    track_move(k, 0);
  case 2:
    -- the sweep deletes the flow
    shadow[k][table_side[k] - 1] := EMPTY;
    track_delete(k, table_side[k] - 1);
    table_side[k] := 0;
    undefine table_action[k];
  case 3:
    -- other flows fill the empty slots
    for s : Side do
      if shadow[k][s] = EMPTY then shadow[k][s] := OTHER; end;
    end;
  case 4:
    -- the other flows leave
    for s : Side do
      if shadow[k][s] = OTHER then shadow[k][s] := EMPTY; end;
    end;
  else
  end;
end;

function foreign_allowed(op : 1..4; k : Key) : boolean;
begin
  if locked(k, 0) | locked(k, 1) then return false; end;
  switch op
  case 1:
    return table_side[k] = 1 & shadow[k][1] = EMPTY;
  case 2:
    return in_table(k);
  case 3:
    return shadow[k][0] = EMPTY | shadow[k][1] = EMPTY;
  case 4:
    return shadow[k][0] = OTHER | shadow[k][1] = OTHER;
  end;
  return false;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate
begin
  software_valid := false;
  undefine software_item;
  software_wait := 0;
  software_force := false;
  software_busy := false;
  requeue_wait := 0;
  requeue_force := false;
  for e : Entry do
    active[e] := false;
    lingering[e] := false;
    undefine linger_count[e];
    undefine extended[e];
    allocatable[e] := true;
    waiting[e] := false;
    stale[e] := false;
    rejoining[e] := false;
    undefine tag[e];
    undefine key_store[e];
    location[e].valid := false;
    undefine location[e].key;
    undefine location[e].side;
  end;
  settle := 0;
  m2_alloc := false;
  m2_merge := false;
  undefine m2_entry;
  undefine m2_item;
  undefine slots;
  slot_count := 0;
  check_room := true;
  compare_valid := false;
  update_written := false;
  undefine update_entry;
  requeue_valid := false;
  undefine requeue_item;
  undefine order;
  order_count := 0;
  pop_read := false;
  undefine pop_entry;
  undefine contexts;
  context_count := 0;
  done_valid := false;
  undefine done_ok;
  undefine done_entry;
  released_valid := false;
  undefine released_id;
  for k : Key do
    for s : Side do
      locks[k][s].valid := false;
      undefine locks[k][s].owner;
      undefine locks[k][s].counting;
      undefine locks[k][s].countdown;
      shadow[k][s] := EMPTY;
    end;
    table_side[k] := 0;
    undefine table_action[k];
    software_sent[k] := 0;
    software_done[k] := false;
    software_lost[k] := false;
  end;
  port_valid := false;
  undefine port;
  draining := false;
end;

-- =============================================================================
-- Rules
-- =============================================================================

-- The key cache answers a check without the read port, which matters only
-- while the inserter's record read holds the port
function cache_matters() : boolean;
begin
  return pop_read & (compare_valid | slot_count > 0);
end;

function idle() : boolean;
begin
  return !software_valid & !requeue_valid & !m2_alloc & !m2_merge & slot_count = 0 & !update_written &
         order_count = 0 & !pop_read & context_count = 0 & !port_valid & !done_valid &
         !released_valid &
         (forall e : Entry do !active[e] & !rejoining[e] endforall) &
         (forall k : Key do forall s : Side do !locks[k][s].valid endforall endforall);
end;

-- A port miss is offered only for a flow that is not in the table, and a
-- software insert only for a flow that is not in the table or still has an
-- entry. A forced software insert, new or re-queued, takes a cycle with no
-- miss.
ruleset miss : Key; offer : Key; cache_hit : boolean; ready : boolean; env : 0..4 do
  rule "cycle"
    !draining &
    (miss = 0 | (!in_table(miss) & !software_force & !requeue_force)) &
    (offer = 0 | (offer = SOFTWARE_KEY & !software_valid & software_sent[offer] < SOFTWARE_MAX &
                  (!in_table(offer) | learning(offer)))) &
    (!cache_hit | cache_matters()) &
    (!ready | port_valid) &
    (env = 0 | foreign_allowed(env, SOFTWARE_KEY))
  ==>
  begin
    if env != 0 then
      foreign(env, SOFTWARE_KEY);
    end;
    cycle(miss, offer, cache_hit, ready);
  end;
end;

rule "stop traffic"
  !draining
==>
begin
  draining := true;
end;

-- A drain offers no miss and no software insert and keeps the port ready
ruleset cache_hit : boolean do
  rule "drain cycle"
    draining &
    (!cache_hit | cache_matters())
  ==>
  begin
    cycle(0, 0, cache_hit, port_valid);
    if idle() then
      for k : Key do
        if k != 0 & software_sent[k] > 0 & !software_done[k] & !software_lost[k] then
          error "software insert neither in the table nor reported failed";
        end;
      end;
      draining := false;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "flow table equals shadow in every unlocked slot"
  forall k : Key do forall s : Side do
    k = 0 | locked(k, s) | shadow[k][s] = OTHER |
    ((shadow[k][s] = FLOW) = (table_side[k] = s + 1))
  endforall endforall;

invariant "an entry's location names its flow"
  forall e : Entry do
    !location[e].valid | !active[e] | location[e].key = key_store[e].key
  endforall;
