const
  TAGS: 3;
  WALKS: 3;
  SLOTS: 2;
  KEYS: 2;                              -- 2 MB spans, all in one set
  WAYS: 2;
  FILLQ: 1;
  RSPQ: 1;
  RELEASE_DELAY: 3;                     -- edges from leaf capture to release
  CLEARS: 1;

  -- known-bad variants, selected by run.sh
  V_NONE: 0;
  V_NO_HEAD_FORWARD: 1;
  V_NO_BYPASS: 2;
  V_FILL_IGNORES_KEY: 3;
  VARIANT: V_NONE;

type
  Tag: scalarset(TAGS);
  Walk: scalarset(WALKS);
  Slot: scalarset(SLOTS);
  Key: scalarset(KEYS);
  Way: 0..WAYS-1;
  Ahead: 1..3;                          -- stages ahead of a miss at its E1
  Stage: 0..3;                          -- registers after E0 to E3

  Kind: enum { K_NONE, K_MISS, K_REPLAY, K_FILL_READ, K_FILL_WRITE };
  Phase: enum { P_FREE, P_LOWER, P_LEAF, P_RELEASE };

  Token: record
    kind: Kind;
    tag: Tag;
    key: Key;
    slot: Slot;                         -- replay: its own waiter slot
    hit: boolean;                       -- lower level hit, from E1
    way: Way;                           -- fill: way chosen from the tag read
    match: array[Walk] of boolean;      -- joinable walks with this key at E1
    bypass: array[Ahead] of boolean;    -- misses ahead with this key at E1
  end;

  Append: record
    valid: boolean;
    walk: Walk;
    slot: Slot;
    next: Slot;
  end;

  WalkEntry: record
    phase: Phase;
    key: Key;
    tag: Tag;
    joinable: boolean;
    timer: 0..RELEASE_DELAY;
    head: Slot;
  end;

  Waiter: record
    used: boolean;
    tag: Tag;
    key: Key;
    next: Slot;
  end;

  Line: record
    valid: boolean;
    key: Key;
  end;

  Answer: record
    tag: Tag;
    key: Key;
  end;

var
  -- HUB
  hub: array[Tag] of record busy: boolean; key: Key; end;

  -- INTAKE AND PIPELINE
  skid: record valid: boolean; tag: Tag; key: Key; end;
  stage: array[Stage] of Token;
  append: Append;                       -- join decided at E4, written at E5
  history: array[Ahead] of Walk;        -- walk allocated at each of the last three E4 edges

  -- WALK TABLE, WAITER LIST, REPLAY QUEUE
  walk: array[Walk] of WalkEntry;
  waiter: array[Slot] of Waiter;
  replay: array[0..SLOTS-1] of Slot;
  replay_count: 0..SLOTS;

  -- WALK CACHE SET, FILLS, RESPONSES
  line: array[Way] of Line;
  victim: Way;
  fills: array[0..FILLQ-1] of Key;
  fill_count: 0..FILLQ;
  fill_busy: boolean;                   -- from fill tag read until its write
  answers: array[0..RSPQ-1] of Answer;
  answer_count: 0..RSPQ;

  -- QUIESCE
  stopping: boolean;
  clears_left: 0..CLEARS;

-- HELPERS

procedure empty_token(var token: Token);
begin
  undefine token;
  token.kind := K_NONE;
end;

function is_lookup(token: Token): boolean;
begin
  return token.kind = K_MISS | token.kind = K_REPLAY;
end;

function free_walks(): 0..WALKS;
var count: 0..WALKS;
begin
  count := 0;
  for w: Walk do
    if walk[w].phase = P_FREE then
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

-- lookups admitted and not yet decided, each holding a walk reservation
function lookups_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  for i: Stage do
    if is_lookup(stage[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- misses in flight, each holding a waiter slot reservation
function misses_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  for i: Stage do
    if stage[i].kind = K_MISS then
      count := count + 1;
    end;
  end;
  return count;
end;

function walk_credit(): boolean;
begin
  return free_walks() > lookups_in_flight();
end;

function slot_credit(): boolean;
begin
  return free_slots() > misses_in_flight();
end;

function free_tag_exists(): boolean;
begin
  return exists t: Tag do !hub[t].busy end;
end;

function first_free_tag(): Tag;
begin
  for t: Tag do
    if !hub[t].busy then
      return t;
    end;
  end;
  error "no free tag";
end;

function miss_ready(): boolean;
begin
  return !skid.valid & !stopping;
end;

function pipeline_idle(): boolean;
begin
  return !skid.valid
       & (forall i: Stage do stage[i].kind = K_NONE end)
       & !append.valid
       & free_walks() = WALKS
       & free_slots() = SLOTS
       & replay_count = 0
       & fill_count = 0
       & !fill_busy
       & answer_count = 0;
end;

function completion_allowed(w: Walk): boolean;
begin
  switch walk[w].phase
  case P_LOWER:
    return fill_count < FILLQ;
  case P_LEAF:
    return answer_count < RSPQ;
  else
    return false;
  end;
end;

procedure free_walk(w: Walk);
begin
  undefine walk[w];
  walk[w].phase := P_FREE;
  walk[w].joinable := false;
end;

procedure free_slot(s: Slot);
begin
  undefine waiter[s];
  waiter[s].used := false;
end;

-- Move the walk's waiter list to the replay queue and free the entry. The
-- head flop already holds any append written at this edge.
procedure release_walk(w: Walk);
begin
  if !isundefined(walk[w].head) then
    cover "release moves a list to the replay queue" true;
    assert replay_count < SLOTS "replay queue overflow";
    replay[replay_count] := walk[w].head;
    replay_count := replay_count + 1;
  end;
  free_walk(w);
end;

procedure pop_replay();
var s: Slot;
begin
  s := replay[0];
  if isundefined(waiter[s].next) then
    for i: 0..SLOTS-2 do
      if i + 1 < replay_count then
        replay[i] := replay[i + 1];
      end;
    end;
    replay_count := replay_count - 1;
    undefine replay[replay_count];
  else
    replay[0] := waiter[s].next;
    undefine waiter[s].next;
  end;
end;

-- same key, else an invalid way, else the replacement way
function fill_way(key: Key): Way;
begin
  if VARIANT != V_FILL_IGNORES_KEY then
    for y: Way do
      if line[y].valid & line[y].key = key then
        return y;
      end;
    end;
  end;
  for y: Way do
    if !line[y].valid then
      return y;
    end;
  end;
  return victim;
end;

function set_hit(key: Key): boolean;
begin
  return exists y: Way do line[y].valid & line[y].key = key end;
end;

startstate
begin
  for t: Tag do
    undefine hub[t];
    hub[t].busy := false;
  end;
  undefine skid;
  skid.valid := false;
  for i: Stage do
    empty_token(stage[i]);
  end;
  undefine append;
  append.valid := false;
  undefine history;
  for w: Walk do
    free_walk(w);
  end;
  for s: Slot do
    free_slot(s);
  end;
  undefine replay;
  replay_count := 0;
  for y: Way do
    undefine line[y];
    line[y].valid := false;
  end;
  victim := 0;
  undefine fills;
  fill_count := 0;
  fill_busy := false;
  undefine answers;
  answer_count := 0;
  stopping := false;
  clears_left := CLEARS;
end;

-- CLOCK EDGE

-- Inputs for one edge: a miss and its key, the completion of one walk's
-- outstanding read, rsp_ready, and a flush request. The key and the walk are
-- passed by reference and read only when their input is present.
procedure clock_edge(send: boolean; var key: Key; complete: boolean; var done: Walk;
                     take: boolean; stop: boolean);
var old_stage: array[Stage] of Token;
    old_walk: array[Walk] of WalkEntry;
    old_append: Append;
    old_history: array[Ahead] of Walk;
    old_fill_busy: boolean;
    old_fill_count: 0..FILLQ;
    old_replay_count: 0..SLOTS;
    old_skid_valid: boolean;
    old_walk_credit: boolean;
    old_slot_credit: boolean;
    old_idle: boolean;
    admit: Token;
    sampled: Token;
    decide: Token;
    allocated: Walk;
    target: Walk;
    found: boolean;
    forwarded: boolean;
    s: Slot;
    t: Tag;
begin
  -- PRE-EDGE VALUES
  old_stage := stage;
  old_walk := walk;
  old_append := append;
  old_history := history;
  old_fill_busy := fill_busy;
  old_fill_count := fill_count;
  old_replay_count := replay_count;
  old_skid_valid := skid.valid;
  old_walk_credit := walk_credit();
  old_slot_credit := slot_credit();
  old_idle := pipeline_idle();

  -- RESPONSE PORT
  if take then
    t := answers[0].tag;
    assert hub[t].busy "response for a tag with no miss outstanding";
    assert hub[t].key = answers[0].key "response carries another span's translation";
    undefine hub[t];
    hub[t].busy := false;
    for i: 0..RSPQ-1 do
      if i + 1 < answer_count then
        answers[i] := answers[i + 1];
      end;
    end;
    answer_count := answer_count - 1;
    undefine answers[answer_count];
  end;

  -- HOST COMPLETION
  if complete then
    if old_walk[done].phase = P_LOWER then
      fills[fill_count] := old_walk[done].key;
      fill_count := fill_count + 1;
      walk[done].phase := P_LEAF;
    else
      answers[answer_count].tag := old_walk[done].tag;
      answers[answer_count].key := old_walk[done].key;
      answer_count := answer_count + 1;
      undefine walk[done].tag;
      walk[done].joinable := false;
      walk[done].phase := P_RELEASE;
      walk[done].timer := RELEASE_DELAY;
    end;
  end;

  -- E5: WAITER APPEND
  if old_append.valid then
    if isundefined(old_append.next) then
      undefine waiter[old_append.slot].next;
    else
      waiter[old_append.slot].next := old_append.next;
    end;
    walk[old_append.walk].head := old_append.slot;
    cover "append lands after its walk stopped being joinable" old_walk[old_append.walk].phase = P_RELEASE;
  end;
  undefine append;
  append.valid := false;

  -- RELEASE
  for w: Walk do
    if old_walk[w].phase = P_RELEASE then
      if old_walk[w].timer <= 1 then
        release_walk(w);
      else
        walk[w].timer := old_walk[w].timer - 1;
      end;
    elsif RELEASE_DELAY = 0 & walk[w].phase = P_RELEASE then
      release_walk(w);
    end;
  end;

  -- E4: DECISION
  decide := old_stage[3];
  undefine allocated;
  forwarded := false;
  if is_lookup(decide) then
    found := false;
    undefine target;
    if !decide.hit then
      for w: Walk do
        if !found & decide.match[w] & old_walk[w].joinable then
          found := true;
          target := w;
        end;
      end;
      if VARIANT != V_NO_BYPASS then
        for k: Ahead do
          if !found & decide.bypass[k] & !isundefined(old_history[k]) then
            if old_walk[old_history[k]].joinable then
              cover "join found by a bypass comparator" true;
              found := true;
              target := old_history[k];
            end;
          end;
        end;
      end;
    end;

    if found then
      assert old_walk[target].key = decide.key "joined a walk for another span";
      cover "replay joins a walk" decide.kind = K_REPLAY;
      cover "join in the cycle the walk stops being joinable" !walk[target].joinable;
      if decide.kind = K_REPLAY then
        s := decide.slot;
      else
        found := false;
        for y: Slot do
          if !found & !waiter[y].used then
            found := true;
            s := y;
          end;
        end;
        assert found "no waiter slot for a join";
        waiter[s].used := true;
        waiter[s].tag := decide.tag;
        waiter[s].key := decide.key;
      end;
      undefine waiter[s].next;
      append.valid := true;
      append.walk := target;
      append.slot := s;
      if old_append.valid & old_append.walk = target & VARIANT != V_NO_HEAD_FORWARD then
        forwarded := true;
        append.next := old_append.slot;
      elsif !isundefined(old_walk[target].head) then
        append.next := old_walk[target].head;
      end;
    else
      found := false;
      for w: Walk do
        if !found & old_walk[w].phase = P_FREE then
          found := true;
          allocated := w;
        end;
      end;
      assert found "no walk entry for an allocation";
      walk[allocated].key := decide.key;
      walk[allocated].tag := decide.tag;
      undefine walk[allocated].head;
      if decide.hit then
        walk[allocated].phase := P_LEAF;
        walk[allocated].joinable := false;
      else
        walk[allocated].phase := P_LOWER;
        walk[allocated].joinable := true;
      end;
      if decide.kind = K_REPLAY then
        free_slot(decide.slot);
      end;
    end;
  end;
  for k: Ahead do
    if k = 1 then
      if isundefined(allocated) then
        undefine history[1];
      else
        history[1] := allocated;
      end;
    elsif isundefined(old_history[k - 1]) then
      undefine history[k];
    else
      history[k] := old_history[k - 1];
    end;
  end;

  -- two joins in a row need two free walk entries, so three walks
  cover "head forwarded from an append in flight" WALKS < 3 | forwarded;

  -- E1: MACRO READ, MATCH AND BYPASS COMPARE
  sampled := old_stage[0];
  switch sampled.kind
  case K_MISS, K_REPLAY:
    sampled.hit := set_hit(sampled.key);
    for w: Walk do
      sampled.match[w] := old_walk[w].joinable & old_walk[w].key = sampled.key;
    end;
    for k: Ahead do
      sampled.bypass[k] := is_lookup(old_stage[k]) & old_stage[k].key = sampled.key;
    end;
  case K_FILL_READ:
    sampled.way := fill_way(sampled.key);
  case K_FILL_WRITE:
    cover "fill rewrites the way that holds its key" line[sampled.way].valid & line[sampled.way].key = sampled.key;
    -- a replacement needs more keys than ways
    cover "fill replaces a valid line"
      KEYS <= WAYS | (line[sampled.way].valid & line[sampled.way].key != sampled.key);
    line[sampled.way].valid := true;
    line[sampled.way].key := sampled.key;
    victim := (sampled.way = 0 ? 1 : 0);
    fill_busy := false;
    empty_token(sampled);
  else
  end;

  -- E0: INTAKE MUX
  empty_token(admit);
  if old_stage[2].kind = K_FILL_READ then
    admit.kind := K_FILL_WRITE;
    admit.key := old_stage[2].key;
    admit.way := old_stage[2].way;
  elsif old_fill_count > 0 & !old_fill_busy then
    admit.kind := K_FILL_READ;
    admit.key := fills[0];
    for i: 0..FILLQ-1 do
      if i + 1 < fill_count then
        fills[i] := fills[i + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fills[fill_count];
    fill_busy := true;
  elsif old_replay_count > 0 then
    if old_walk_credit then
      admit.kind := K_REPLAY;
      admit.slot := replay[0];
      admit.tag := waiter[replay[0]].tag;
      admit.key := waiter[replay[0]].key;
      pop_replay();
    end;
  elsif old_skid_valid then
    if old_walk_credit & old_slot_credit then
      admit.kind := K_MISS;
      admit.tag := skid.tag;
      admit.key := skid.key;
      undefine skid;
      skid.valid := false;
    end;
  end;

  -- MISS PORT
  if send then
    t := first_free_tag();
    hub[t].busy := true;
    hub[t].key := key;
    if admit.kind = K_NONE & old_replay_count = 0 & old_walk_credit & old_slot_credit then
      admit.kind := K_MISS;
      admit.tag := t;
      admit.key := key;
    else
      skid.valid := true;
      skid.tag := t;
      skid.key := key;
    end;
  end;

  -- SHIFT
  stage[3] := old_stage[2];
  stage[2] := old_stage[1];
  stage[1] := sampled;
  stage[0] := admit;
  if stage[3].kind = K_FILL_READ then
    -- the tag read is finished once its write has been admitted
    empty_token(stage[3]);
  end;

  -- QUIESCE
  if stop then
    stopping := true;
  elsif stopping & old_idle then
    assert forall t: Tag do !hub[t].busy end "flush started with a miss in flight";
    for y: Way do
      undefine line[y];
      line[y].valid := false;
    end;
    victim := 0;
    stopping := false;
    clears_left := clears_left - 1;
  end;
end;

function inputs_allowed(take: boolean; stop: boolean): boolean;
begin
  return (!take | answer_count > 0) & (!stop | (clears_left > 0 & !stopping));
end;

function miss_allowed(): boolean;
begin
  return miss_ready() & free_tag_exists();
end;

ruleset take: boolean; stop: boolean do
  rule "edge"
    inputs_allowed(take, stop)
  ==>
  var key: Key;
      done: Walk;
  begin
    clock_edge(false, key, false, done, take, stop);
  end;
end;

ruleset miss: Key; take: boolean; stop: boolean do
  rule "edge with miss"
    inputs_allowed(take, stop) & miss_allowed()
  ==>
  var key: Key;
      done: Walk;
  begin
    key := miss;
    clock_edge(true, key, false, done, take, stop);
  end;
end;

ruleset read: Walk; take: boolean; stop: boolean do
  rule "edge with completion"
    inputs_allowed(take, stop) & completion_allowed(read)
  ==>
  var key: Key;
      done: Walk;
  begin
    done := read;
    clock_edge(false, key, true, done, take, stop);
  end;
end;

ruleset miss: Key; read: Walk; take: boolean; stop: boolean do
  rule "edge with miss and completion"
    inputs_allowed(take, stop) & miss_allowed() & completion_allowed(read)
  ==>
  var key: Key;
      done: Walk;
  begin
    key := miss;
    done := read;
    clock_edge(true, key, true, done, take, stop);
  end;
end;

-- PROPERTIES

function holders(t: Tag): 0..16;
var count: 0..16;
begin
  count := 0;
  if skid.valid & skid.tag = t then
    count := count + 1;
  end;
  for i: Stage do
    if stage[i].kind = K_MISS & stage[i].tag = t then
      count := count + 1;
    end;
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
  for i: 0..RSPQ-1 do
    if i < answer_count & answers[i].tag = t then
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

-- list heads, the replay queue, replays in flight and the append register
function slot_refs(s: Slot): 0..16;
var count: 0..16;
begin
  count := 0;
  for w: Walk do
    if !isundefined(walk[w].head) then
      count := count + chain_refs(walk[w].head, s);
    end;
  end;
  for i: 0..SLOTS-1 do
    if i < replay_count then
      count := count + chain_refs(replay[i], s);
    end;
  end;
  for i: Stage do
    if stage[i].kind = K_REPLAY & stage[i].slot = s then
      count := count + 1;
    end;
  end;
  if append.valid & append.slot = s then
    count := count + 1;
  end;
  return count;
end;

invariant "every outstanding miss is held exactly once"
  forall t: Tag do holders(t) = (hub[t].busy ? 1 : 0) end;

invariant "every used waiter slot is on exactly one list"
  forall s: Slot do slot_refs(s) = (waiter[s].used ? 1 : 0) end;

invariant "reservations are covered"
  free_walks() >= lookups_in_flight() & free_slots() >= misses_in_flight();

invariant "no two ways hold one key"
  forall y: Way do forall z: Way do
    y = z | !line[y].valid | !line[z].valid | line[y].key != line[z].key
  end end;

invariant "at most one joinable walk per key"
  forall v: Walk do forall w: Walk do
    v = w | !walk[v].joinable | !walk[w].joinable | walk[v].key != walk[w].key
  end end;

invariant "a full walk table holds a walk with no waiters"
  free_walks() > 0
  | exists w: Walk do
      isundefined(walk[w].head) & !(append.valid & append.walk = w)
    end;

cover "walk table full" free_walks() = 0;

cover "waiter slots full" free_slots() = 0;

cover "two waiters on one list"
  exists w: Walk do
    !isundefined(walk[w].head) & !isundefined(waiter[walk[w].head].next)
  end;

liveness "every accepted miss can be answered"
  forall t: Tag do !hub[t].busy end;
