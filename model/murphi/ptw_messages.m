const
  TAGS: 3;
  WALKS: 2;
  SLOTS: 2;
  CORE_RESETS: 1;
  CTRL_RESETS: 1;
  TABLE_CHANGES: 1;
  COMMANDS: 1;

  -- known-bad variants, selected by run.sh
  V_NONE: 0;
  V_READY_BEFORE_LOAD: 1;
  V_HOLD_WALK: 2;
  V_WEAK_QUIESCE: 3;
  V_IN_ORDER: 4;
  V_IDLE_WITHOUT_FILLS: 5;
  V_OLD_HANDSHAKE: 6;
  VARIANT: V_NONE;

type
  Tag: scalarset(TAGS);
  Walk: scalarset(WALKS);
  Slot: scalarset(SLOTS);
  Page: scalarset(2);                   -- two 2 MB spans of one 1 GB span
  Version: 0..1;
  Level: 0..2;                          -- context, upper, lower
  Translation: array[Level] of Version;

  WalkState: enum { W_FREE, W_CONTEXT, W_UPPER, W_LOWER, W_LEAF, W_RELEASE };
  Command: enum { C_LOAD, C_CLEAR, C_BIST };

  HubEntry: record
    busy: boolean;
    page: Page;
    floor: Translation;                 -- oldest version each level may show
  end;

  WalkEntry: record
    state: WalkState;
    tag: Tag;
    page: Page;
    used: Translation;
    head: Slot;
    joinable: boolean;
    waiters: 0..SLOTS;                  -- replays still to leave, held walks only
  end;

  Waiter: record
    used: boolean;
    tag: Tag;
    page: Page;
    next: Slot;
  end;

  ReplayEntry: record
    head: Slot;
    walk: Walk;                         -- held walks only
  end;

  Response: record
    valid: boolean;
    data: Translation;
  end;

  Fill: record
    valid: boolean;
    level: Level;
    page: Page;                         -- lower level only
    version: Version;
  end;

  Tables: record
    context: Version;
    upper: Version;
    lower: array[Page] of Version;
  end;

  CacheLine: record
    valid: boolean;
    version: Version;
  end;

var
  -- HUB AND HOST
  hub: array[Tag] of HubEntry;
  order: array[0..TAGS-1] of Tag;
  order_count: 0..TAGS;
  memory: Tables;
  fence: Tables;                        -- table versions at the last clear

  -- WALKER
  skid: record valid: boolean; tag: Tag; page: Page; end;
  walk: array[Walk] of WalkEntry;
  read: array[Walk] of boolean;         -- AR sent, R not yet taken
  waiter: array[Slot] of Waiter;
  replay: array[0..SLOTS-1] of ReplayEntry;
  replay_count: 0..SLOTS;
  response: array[Tag] of Response;
  fill: Fill;                           -- fill request to the lookup pipeline
  context_cache: CacheLine;
  upper_cache: CacheLine;
  lower_cache: array[Page] of CacheLine;

  -- CONTROL SIDE
  ctrl_programmed: boolean;
  ctrl_request: boolean;
  ctrl_command: Command;
  software_pending: boolean;
  software_command: Command;

  -- CORE SIDE OF THE COMMAND HANDSHAKE
  core_loaded: boolean;
  core_busy: boolean;
  core_ack: boolean;
  core_command: Command;

  -- CHECKER STATE
  request_started: boolean;
  first_load_done: boolean;
  core_resets_left: 0..CORE_RESETS;
  ctrl_resets_left: 0..CTRL_RESETS;
  changes_left: 0..TABLE_CHANGES;
  commands_left: 0..COMMANDS;

-- FUNCTIONS

function version_of(tables: Tables; level: Level; page: Page): Version;
begin
  switch level
  case 0:
    return tables.context;
  case 1:
    return tables.upper;
  else
    return tables.lower[page];
  end;
end;

function free_walks(): 0..WALKS;
var count: 0..WALKS;
begin
  count := 0;
  for w: Walk do
    if walk[w].state = W_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function free_slots(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: Slot do
    if !waiter[s].used then
      count := count + 1;
    end;
  end;
  return count;
end;

function walker_idle(): boolean;
begin
  -- the quiesce rule that BIST used before the idle condition was widened
  if VARIANT = V_WEAK_QUIESCE then
    return (forall w: Walk do !read[w] end)
         & (forall t: Tag do !response[t].valid end);
  end;

  return !skid.valid
       & free_walks() = WALKS
       & free_slots() = SLOTS
       & replay_count = 0
       & (forall w: Walk do !read[w] end)
       & (forall t: Tag do !response[t].valid end)
       & (!fill.valid | VARIANT = V_IDLE_WITHOUT_FILLS);
end;

function miss_ready(): boolean;
begin
  if VARIANT = V_READY_BEFORE_LOAD then
    return first_load_done & !core_busy & !skid.valid;
  end;
  return core_loaded & !core_busy & !skid.valid;
end;

-- Replays go ahead of new misses, so the next lookup is the replay queue's
-- first waiter if there is one, else the miss in the skid buffer.
function next_valid(): boolean;
begin
  return replay_count > 0 | skid.valid;
end;

function next_tag(): Tag;
begin
  if replay_count > 0 then
    return waiter[replay[0].head].tag;
  end;
  return skid.tag;
end;

function next_page(): Page;
begin
  if replay_count > 0 then
    return waiter[replay[0].head].page;
  end;
  return skid.page;
end;

function next_hits(): boolean;
begin
  return context_cache.valid & upper_cache.valid & lower_cache[next_page()].valid;
end;

-- a walk that a miss to this page may join: region match while the context is
-- being fetched, 2 MB match afterwards
function joins(w: Walk; page: Page): boolean;
begin
  if !walk[w].joinable then
    return false;
  end;
  if walk[w].state = W_CONTEXT then
    return true;
  end;
  return walk[w].page = page;
end;

procedure free_walk(w: Walk);
begin
  walk[w].state := W_FREE;
  undefine walk[w].tag;
  undefine walk[w].page;
  undefine walk[w].used;
  undefine walk[w].head;
  walk[w].joinable := false;
  undefine walk[w].waiters;
end;

procedure free_slot(s: Slot);
begin
  waiter[s].used := false;
  undefine waiter[s].tag;
  undefine waiter[s].page;
  undefine waiter[s].next;
end;

-- Take the next lookup off the replay queue or the skid buffer. A replay's
-- slot is freed here, and a join takes a free slot again.
procedure take_next();
var s: Slot;
    w: Walk;
begin
  if replay_count > 0 then
    s := replay[0].head;
    if VARIANT = V_HOLD_WALK then
      w := replay[0].walk;
      walk[w].waiters := walk[w].waiters - 1;
      if walk[w].waiters = 0 then
        free_walk(w);
      end;
    end;
    if isundefined(waiter[s].next) then
      for i: 0..SLOTS-2 do
        if i + 1 < replay_count then
          replay[i] := replay[i + 1];
        end;
      end;
      replay_count := replay_count - 1;
      undefine replay[replay_count];
    else
      replay[0].head := waiter[s].next;
    end;
    free_slot(s);
  else
    skid.valid := false;
    undefine skid.tag;
    undefine skid.page;
  end;
end;

procedure post_fill(level: Level; page: Page; version: Version);
begin
  assert !fill.valid "fill request overrun";
  fill.valid := true;
  fill.level := level;
  if level = 2 then
    fill.page := page;
  end;
  fill.version := version;
end;

procedure clear_caches();
begin
  context_cache.valid := false;
  undefine context_cache.version;
  upper_cache.valid := false;
  undefine upper_cache.version;
  for p: Page do
    lower_cache[p].valid := false;
    undefine lower_cache[p].version;
  end;
end;

-- walk table, waiter list, replay queue and completion state
procedure clear_walk_state();
begin
  for w: Walk do
    free_walk(w);
    read[w] := false;
  end;
  for s: Slot do
    free_slot(s);
  end;
  undefine replay;
  replay_count := 0;
  fill.valid := false;
  undefine fill.level;
  undefine fill.page;
  undefine fill.version;
end;

procedure clear_hub_tag(t: Tag);
begin
  hub[t].busy := false;
  undefine hub[t].page;
  undefine hub[t].floor;
end;

procedure reset_core();
begin
  skid.valid := false;
  undefine skid.tag;
  undefine skid.page;
  for t: Tag do
    response[t].valid := false;
    undefine response[t].data;
  end;
  clear_walk_state();
  clear_caches();
  core_loaded := false;
  core_busy := false;
  core_ack := false;
  undefine core_command;
end;

procedure reset_ctrl();
begin
  ctrl_programmed := false;
  ctrl_request := false;
  undefine ctrl_command;
  software_pending := false;
  undefine software_command;
  undefine request_started;
end;

startstate
begin
  for t: Tag do
    clear_hub_tag(t);
  end;
  undefine order;
  order_count := 0;
  clear memory;
  clear fence;
  reset_core();
  reset_ctrl();
  first_load_done := false;
  core_resets_left := CORE_RESETS;
  ctrl_resets_left := CTRL_RESETS;
  changes_left := TABLE_CHANGES;
  commands_left := COMMANDS;
end;

-- HUB

ruleset t: Tag; page: Page do
  rule "hub sends miss"
    !hub[t].busy & miss_ready()
  ==>
  begin
    hub[t].busy := true;
    hub[t].page := page;
    for level: Level do
      hub[t].floor[level] := version_of(fence, level, page);
    end;
    skid.valid := true;
    skid.tag := t;
    skid.page := page;
    if VARIANT = V_IN_ORDER then
      order[order_count] := t;
      order_count := order_count + 1;
    end;
  end;
end;

ruleset t: Tag do
  rule "hub takes response"
    response[t].valid
  ==>
  begin
    assert hub[t].busy "response for a tag with no miss outstanding";
    for level: Level do
      assert response[t].data[level] >= hub[t].floor[level]
        "translation older than the last completed clear";
    end;
    cover "translation older than the table" exists level: Level do
      response[t].data[level] < version_of(memory, level, hub[t].page) end;

    if VARIANT = V_IN_ORDER then
      assert order[0] = t "response out of acceptance order";
      for i: 0..TAGS-2 do
        if i + 1 < order_count then
          order[i] := order[i + 1];
        end;
      end;
      order_count := order_count - 1;
      undefine order[order_count];
    end;

    clear_hub_tag(t);
    response[t].valid := false;
    undefine response[t].data;
  end;
end;

-- SOFTWARE

rule "software changes the context"
  memory.context = 0 & changes_left > 0
==>
begin
  changes_left := changes_left - 1;
  memory.context := 1;
end;

rule "software changes the upper entry"
  memory.upper = 0 & changes_left > 0
==>
begin
  changes_left := changes_left - 1;
  memory.upper := 1;
end;

ruleset p: Page do
  rule "software changes a lower entry"
    memory.lower[p] = 0 & changes_left > 0
  ==>
  begin
    changes_left := changes_left - 1;
    memory.lower[p] := 1;
  end;
end;

rule "software programs the context base"
  !ctrl_programmed
==>
begin
  ctrl_programmed := true;
end;

ruleset command: Command do
  rule "software writes a command"
    !software_pending & command != C_LOAD & commands_left > 0
  ==>
  begin
    commands_left := commands_left - 1;
    software_pending := true;
    software_command := command;
  end;
end;

-- LOOKUP AND DECISION

-- A lookup goes ahead only with a free walk entry and a free waiter slot (a
-- replay frees its own slot), which is what the admission credits guarantee.
-- The held-walk variant joins without a walk credit, as the plan did before.
ruleset w: Walk; s: Slot do
  rule "lookup joins walk"
    next_valid() & !next_hits() & joins(w, next_page())
    & (free_walks() > 0 | VARIANT = V_HOLD_WALK)
    & (!waiter[s].used | (replay_count > 0 & s = replay[0].head))
  ==>
  var t: Tag;
      page: Page;
  begin
    cover "replay joins a walk" replay_count > 0;
    cover "second waiter on one walk" !isundefined(walk[w].head);
    t := next_tag();
    page := next_page();
    take_next();

    waiter[s].used := true;
    waiter[s].tag := t;
    waiter[s].page := page;
    if isundefined(walk[w].head) then
      undefine waiter[s].next;
    else
      waiter[s].next := walk[w].head;
    end;
    walk[w].head := s;
  end;
end;

ruleset w: Walk do
  rule "lookup allocates walk"
    next_valid() & walk[w].state = W_FREE
    & (replay_count > 0 | free_slots() > 0)
    & (next_hits() | !exists j: Walk do joins(j, next_page()) end)
  ==>
  var page: Page;
  begin
    page := next_page();
    walk[w].tag := next_tag();
    walk[w].page := page;
    undefine walk[w].head;
    undefine walk[w].used;
    walk[w].joinable := true;
    read[w] := true;

    if !context_cache.valid then
      assert core_loaded "context read from a base that was never loaded";
      walk[w].state := W_CONTEXT;
    elsif !upper_cache.valid then
      walk[w].used[0] := context_cache.version;
      walk[w].state := W_UPPER;
    elsif !lower_cache[page].valid then
      walk[w].used[0] := context_cache.version;
      walk[w].used[1] := upper_cache.version;
      walk[w].state := W_LOWER;
    else
      -- both levels hit: straight to the leaf, nothing to share
      walk[w].used[0] := context_cache.version;
      walk[w].used[1] := upper_cache.version;
      walk[w].used[2] := lower_cache[page].version;
      walk[w].joinable := false;
      walk[w].state := W_LEAF;
    end;

    take_next();
  end;
end;

-- WALK ENGINE

-- The host returns a line for the walk's ID. A level read posts its fill and
-- sends the next AR; the leaf read answers the walk's own miss and releases
-- the waiter list to the replay queue.
ruleset w: Walk do
  rule "read data for walk"
    read[w] & (walk[w].state = W_LEAF | !fill.valid)
  ==>
  var n: 0..SLOTS;
      s: Slot;
  begin
    switch walk[w].state
    case W_CONTEXT:
      walk[w].used[0] := memory.context;
      post_fill(0, walk[w].page, memory.context);
      walk[w].state := W_UPPER;
    case W_UPPER:
      walk[w].used[1] := memory.upper;
      post_fill(1, walk[w].page, memory.upper);
      walk[w].state := W_LOWER;
    case W_LOWER:
      walk[w].used[2] := memory.lower[walk[w].page];
      post_fill(2, walk[w].page, memory.lower[walk[w].page]);
      walk[w].state := W_LEAF;
    case W_LEAF:
      assert !response[walk[w].tag].valid "two responses for one tag";
      response[walk[w].tag].valid := true;
      response[walk[w].tag].data := walk[w].used;
      read[w] := false;

      if !isundefined(walk[w].head) then
        assert replay_count < SLOTS "replay queue overflow";
        replay[replay_count].head := walk[w].head;
        if VARIANT = V_HOLD_WALK then
          replay[replay_count].walk := w;
        end;
        replay_count := replay_count + 1;
      end;

      -- the held-walk variant keeps the entry until its waiters have left
      if VARIANT = V_HOLD_WALK & !isundefined(walk[w].head) then
        n := 0;
        s := walk[w].head;
        n := 1;
        while !isundefined(waiter[s].next) do
          s := waiter[s].next;
          n := n + 1;
        end;
        undefine walk[w].tag;
        undefine walk[w].used;
        undefine walk[w].head;
        walk[w].joinable := false;
        walk[w].waiters := n;
        walk[w].state := W_RELEASE;
      else
        free_walk(w);
      end;
    else
      error "read data for an ID with no walk";
    end;
  end;
end;

-- Fills are dropped while a clear or BIST waits for idle, as live walks drain
-- without filling.
rule "fill written"
  fill.valid
==>
begin
  if !core_busy | core_command = C_LOAD then
    switch fill.level
    case 0:
      context_cache.valid := true;
      context_cache.version := fill.version;
    case 1:
      upper_cache.valid := true;
      upper_cache.version := fill.version;
    else
      lower_cache[fill.page].valid := true;
      lower_cache[fill.page].version := fill.version;
    end;
  end;
  fill.valid := false;
  undefine fill.level;
  undefine fill.page;
  undefine fill.version;
end;

-- COMMAND HANDSHAKE

rule "control raises request"
  !ctrl_request & ((!core_busy & !core_ack) | VARIANT = V_OLD_HANDSHAKE)
  & ((ctrl_programmed & !core_loaded) | software_pending)
==>
begin
  ctrl_request := true;
  request_started := false;
  if ctrl_programmed & !core_loaded then
    cover "load reissued after a core reset" first_load_done;
    ctrl_command := C_LOAD;
  else
    ctrl_command := software_command;
  end;
end;

rule "core starts command"
  ctrl_request & !core_busy & !core_ack
==>
begin
  core_busy := true;
  core_command := ctrl_command;
  request_started := true;
end;

-- A command runs only from idle. The acknowledge is given only if the request
-- is still high, which means it was high for the whole command.
rule "core runs command"
  core_busy & walker_idle()
==>
begin
  if core_command != C_LOAD then
    assert forall t: Tag do !hub[t].busy end "command started with a miss in flight";
  end;

  switch core_command
  case C_LOAD:
    core_loaded := true;
    first_load_done := true;
  case C_CLEAR:
    clear_caches();
    fence := memory;
  case C_BIST:
    clear_walk_state();
    clear_caches();
  end;

  core_busy := false;
  if ctrl_request | VARIANT = V_OLD_HANDSHAKE then
    core_ack := true;
  else
    undefine core_command;
  end;
end;

rule "control sees acknowledge"
  ctrl_request & core_ack
==>
begin
  assert request_started & core_command = ctrl_command
    "done reported for a command that did not run";
  if software_pending & ctrl_command = software_command then
    software_pending := false;
    undefine software_command;
  end;
  ctrl_request := false;
  undefine ctrl_command;
  undefine request_started;
end;

rule "core drops acknowledge"
  core_ack & !ctrl_request
==>
begin
  core_ack := false;
  undefine core_command;
end;

-- RESETS ALONE

rule "core reset alone"
  core_resets_left > 0
==>
begin
  cover "core reset with misses outstanding" exists t: Tag do hub[t].busy end;
  cover "core reset during a command" ctrl_request;
  core_resets_left := core_resets_left - 1;
  reset_core();

  -- the hub sees the reset and forgets every miss it had outstanding
  for t: Tag do
    clear_hub_tag(t);
  end;
  undefine order;
  order_count := 0;
end;

rule "control reset alone"
  ctrl_resets_left > 0
==>
begin
  cover "control reset while the core runs a command" core_busy;
  ctrl_resets_left := ctrl_resets_left - 1;
  reset_ctrl();
end;

-- PROPERTIES

function holders(t: Tag): 0..8;
var count: 0..8;
begin
  count := 0;
  if skid.valid & skid.tag = t then
    count := count + 1;
  end;
  if response[t].valid then
    count := count + 1;
  end;
  for w: Walk do
    if !isundefined(walk[w].tag) & walk[w].tag = t then
      count := count + 1;
    end;
  end;
  for s: Slot do
    if waiter[s].used & waiter[s].tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a chain longer than the slot count is a loop and counts as a second reference
function chain_refs(head: Slot; s: Slot): 0..SLOTS+1;
var count: 0..SLOTS+1;
    p: Slot;
    steps: 0..SLOTS+1;
    done: boolean;
begin
  count := 0;
  p := head;
  steps := 0;
  done := false;
  while !done do
    if p = s then
      count := count + 1;
    end;
    steps := steps + 1;
    if isundefined(waiter[p].next) | steps > SLOTS then
      done := true;
    else
      p := waiter[p].next;
    end;
  end;
  if steps > SLOTS then
    count := SLOTS + 1;
  end;
  return count;
end;

function list_refs(s: Slot): 0..8;
var count: 0..8;
begin
  count := 0;
  for w: Walk do
    if !isundefined(walk[w].head) then
      count := count + chain_refs(walk[w].head, s);
    end;
  end;
  for i: 0..SLOTS-1 do
    if i < replay_count then
      count := count + chain_refs(replay[i].head, s);
    end;
  end;
  return count;
end;

invariant "every outstanding miss is held exactly once"
  forall t: Tag do holders(t) = (hub[t].busy ? 1 : 0) end;

invariant "every used waiter slot is on exactly one list"
  forall s: Slot do list_refs(s) = (waiter[s].used ? 1 : 0) end;

invariant "a read belongs to a live walk"
  forall w: Walk do
    !read[w] | (walk[w].state != W_FREE & walk[w].state != W_RELEASE)
  end;

invariant "at most one joinable walk per page past its context"
  forall w: Walk do forall v: Walk do
    (w = v) | !walk[w].joinable | !walk[v].joinable
    | walk[w].state = W_CONTEXT | walk[v].state = W_CONTEXT
    | walk[w].page != walk[v].page
  end end;

-- The walk allocated last has no waiters until another entry frees, because
-- every lookup needs a walk credit. A full table can therefore always drain.
invariant "a full walk table holds a walk with no waiters"
  VARIANT = V_HOLD_WALK | free_walks() > 0
  | exists w: Walk do isundefined(walk[w].head) end;

cover "walk table full with a waiter"
  free_walks() = 0 & exists w: Walk do !isundefined(walk[w].head) end;

cover "waiter slots full and replay queued"
  free_slots() = 0 & replay_count > 0;

liveness "every accepted miss can be answered and intake reopened"
  (forall t: Tag do !hub[t].busy end) & (miss_ready() | !ctrl_programmed);
