-- lookup pipeline, one rule firing per clock edge; one set holds every tag
-- line and one macro word holds a tag line, so every lookup reads the word
-- that a tag store writes

-- valid, dirty and pseudo-LRU updates are seen by every later compare, which is
-- what their bypass gives; the delayed flop write itself is not modelled

-- tags start at color 0 and every tag store writes color 1, so a lost store or
-- a stale copy shows as a 0 where the check expects a 1

const
  IDS: 3;
  SLOTS: 1;
  WAYS: 2;
  LINES: 3;
  PARTS: 2;
  COLORS: 2;
  QUEUE: 1;
  FILL_STEPS: 2;
  READOUT_STEPS: 2;

type
  slot_t: scalarset(SLOTS);
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  part_t: 0..PARTS-1;
  color_t: 0..COLORS-1;
  index_t: 0..IDS-1;
  count_t: 0..IDS;
  step_t: 0..FILL_STEPS + READOUT_STEPS;
  queue_count_t: 0..QUEUE;
  word_t: array[part_t] of color_t;
  flags_t: array[way_t] of boolean;

  -- requests not yet performed, oldest first, so an index is the acceptance
  -- order; color is the stored color, or the color a write's check must see
  request_t: record
    store: boolean;
    line: line_t;
    part: part_t;
    color: color_t;
  end;

  op_t: enum { OP_NONE, OP_LOOKUP, OP_BUBBLE, OP_FILL, OP_READOUT };
  plan_t: enum { PLAN_NONE, PLAN_BUBBLE, PLAN_FILL, PLAN_READOUT, PLAN_REPLAY, PLAN_RETRY };

  ingress_rec: record
    op: op_t;
    id: index_t;
    slot: slot_t;
    step: step_t;
  end;

  read_rec: record
    valid: boolean;
    id: index_t;
    match: array[way_t] of boolean;
    word: array[way_t] of word_t;
  end;

  hit_rec: record
    valid: boolean;
    id: index_t;
    way: way_t;
    word: word_t;
  end;

  slot_state_t: enum { S_FREE, S_READOUT, S_FETCH, S_WAIT, S_FILL, S_REPLAY };

  slot_rec: record
    state: slot_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    step: step_t;
    word: word_t;
    waiters: array[index_t] of index_t;
    count: count_t;
  end;

var
  request: array[index_t] of request_t;
  busy: count_t;
  ghost: array[line_t] of word_t;
  memory: array[line_t] of word_t;

  address_tag: array[way_t] of line_t;
  data: array[way_t] of word_t;
  valid: array[way_t] of boolean;
  dirty: array[way_t] of boolean;
  lru: way_t;

  ingress: ingress_rec;
  stage1: read_rec;
  stage2: hit_rec;

  slot: array[slot_t] of slot_rec;
  retry: array[index_t] of index_t;
  retry_count: count_t;
  retry_pass: count_t;

  queue_used: queue_count_t;
  queue_reserved: queue_count_t;

  ready: boolean;
  plan: plan_t;
  plan_slot: slot_t;

-- requests

procedure renumber(var r: index_t; k: index_t);
begin
  if r > k then
    r := r - 1;
  end;
end;

-- a performed request leaves the table and every younger index moves down
procedure finish(k: index_t);
begin
  for m: index_t do
    if m >= k & m + 1 < busy then
      request[m] := request[m + 1];
    end;
  end;
  undefine request[busy - 1];
  busy := busy - 1;
  if ingress.op = OP_LOOKUP then
    renumber(ingress.id, k);
  end;
  if stage1.valid then
    renumber(stage1.id, k);
  end;
  if stage2.valid then
    renumber(stage2.id, k);
  end;
  for s: slot_t do
    for m: index_t do
      if slot[s].state != S_FREE then
        if m < slot[s].count then
          renumber(slot[s].waiters[m], k);
        end;
      end;
    end;
  end;
  for m: index_t do
    if m < retry_count then
      renumber(retry[m], k);
    end;
  end;
end;

procedure check_order(k: index_t);
begin
  for m: index_t do
    if m < k & request[m].line = request[k].line & request[m].part = request[k].part
       & (request[m].store | request[k].store) then
      error "request takes effect ahead of an older one to the same line";
    end;
  end;
end;

function free_entries(): queue_count_t;
begin
  return QUEUE - queue_used - queue_reserved;
end;

-- replacement

function other_way(w: way_t): way_t;
var result: way_t;
begin
  for v: way_t do
    if v != w then
      result := v;
    end;
  end;
  return result;
end;

function held(w: way_t): boolean;
begin
  return exists s: slot_t do slot[s].state != S_FREE & slot[s].way = w end;
end;

-- misses

function older_in_retry(k: index_t): boolean;
begin
  return exists m: index_t do m < retry_count & retry[m] < k end;
end;

procedure push_retry(k: index_t);
begin
  retry[retry_count] := k;
  retry_count := retry_count + 1;
end;

procedure join(s: slot_t; k: index_t);
begin
  slot[s].waiters[slot[s].count] := k;
  slot[s].count := slot[s].count + 1;
end;

-- dirty_before holds the dirty bits ahead of this edge, since a tag store that
-- sets one at this edge is too late for the victim choice
procedure allocate(s: slot_t; w: way_t; k: index_t; dirty_before: flags_t);
begin
  slot[s].line := request[k].line;
  slot[s].way := w;
  slot[s].count := 0;
  join(s, k);
  if valid[w] & dirty_before[w] then
    slot[s].victim := address_tag[w];
    slot[s].state := S_READOUT;
    slot[s].step := 0;
  else
    slot[s].state := S_FETCH;
  end;
  valid[w] := false;
  dirty[w] := false;
end;

-- excluded is the way of a tag store at its write in this edge
procedure miss(k: index_t; has_excluded: boolean; excluded: way_t; dirty_before: flags_t);
var victim: way_t;
var found: boolean;
begin
  if older_in_retry(k) then
    push_retry(k);
    return;
  end;
  for s: slot_t do
    if slot[s].state != S_FREE & slot[s].line = request[k].line then
      join(s, k);
      return;
    end;
  end;
  found := false;
  if !held(lru) & !(has_excluded & lru = excluded) then
    victim := lru;
    found := true;
  elsif !held(other_way(lru)) & !(has_excluded & other_way(lru) = excluded) then
    victim := other_way(lru);
    found := true;
  end;
  if found then
    for s: slot_t do
      if slot[s].state = S_FREE then
        allocate(s, victim, k, dirty_before);
        return;
      end;
    end;
  end;
  push_retry(k);
end;

-- arbiter

-- work left for a slot once the op registered for this edge has been captured
function steps_left(s: slot_t): count_t;
var taken: count_t;
begin
  taken := 0;
  if (plan = PLAN_FILL | plan = PLAN_READOUT | plan = PLAN_REPLAY) & plan_slot = s then
    taken := 1;
  end;
  switch slot[s].state
  case S_READOUT:
    return READOUT_STEPS - slot[s].step - taken;
  case S_FILL:
    return FILL_STEPS - slot[s].step - taken;
  case S_REPLAY:
    return slot[s].count - taken;
  else
    return 0;
  end;
end;

function started(s: slot_t): boolean;
begin
  return (slot[s].state = S_READOUT | slot[s].state = S_FILL)
       & (slot[s].step > 0 | ((plan = PLAN_FILL | plan = PLAN_READOUT) & plan_slot = s));
end;

-- the rule's pick must be a slot with work whenever one has work
function pick_ok(pick: slot_t): boolean;
begin
  return steps_left(pick) > 0 | !exists s: slot_t do steps_left(s) > 0 end;
end;

procedure plan_next(var next_plan: plan_t; var next_slot: slot_t; pick: slot_t);
begin
  next_plan := PLAN_NONE;
  undefine next_slot;
  if ingress.op = OP_LOOKUP then
    if request[ingress.id].store then
      next_plan := PLAN_BUBBLE;
      return;
    end;
  end;
  -- a read-out or fill in progress keeps its consecutive cycles
  for s: slot_t do
    if started(s) & steps_left(s) > 0 then
      next_slot := s;
      next_plan := (slot[s].state = S_READOUT) ? PLAN_READOUT : PLAN_FILL;
      return;
    end;
  end;
  if steps_left(pick) > 0 then
    next_slot := pick;
    switch slot[pick].state
    case S_READOUT:
      next_plan := PLAN_READOUT;
    case S_FILL:
      next_plan := PLAN_FILL;
    else
      next_plan := PLAN_REPLAY;
    end;
  elsif retry_pass > 0 & !(plan = PLAN_RETRY & retry_pass = 1)
        & !exists s: slot_t do slot[s].state = S_FILL | slot[s].state = S_REPLAY end then
    -- a retry replay that lands between a fill and the replays of its slot
    -- would hit the new line ahead of the older requests that wait there
    next_plan := PLAN_RETRY;
  end;
end;

function burst(): boolean;
begin
  return retry_count > 0
       | exists s: slot_t do slot[s].state = S_FILL | slot[s].state = S_REPLAY end;
end;

procedure pop_waiter(s: slot_t; var k: index_t);
begin
  k := slot[s].waiters[0];
  for m: index_t do
    if m + 1 < slot[s].count then
      slot[s].waiters[m] := slot[s].waiters[m + 1];
    end;
  end;
  undefine slot[s].waiters[slot[s].count - 1];
  slot[s].count := slot[s].count - 1;
end;

procedure pop_retry(var k: index_t);
begin
  k := retry[0];
  for m: index_t do
    if m + 1 < retry_count then
      retry[m] := retry[m + 1];
    end;
  end;
  undefine retry[retry_count - 1];
  retry_count := retry_count - 1;
  retry_pass := retry_pass - 1;
end;

procedure set_lookup(k: index_t);
begin
  ingress.op := OP_LOOKUP;
  ingress.id := k;
  if !request[k].store then
    queue_reserved := queue_reserved + 1;
  end;
end;

procedure free_slot_if_done(s: slot_t);
begin
  if slot[s].state = S_REPLAY & slot[s].count = 0 then
    slot[s].state := S_FREE;
    undefine slot[s].line;
    undefine slot[s].way;
    undefine slot[s].count;
    undefine slot[s].waiters;
    if retry_count > 0 then
      retry_pass := retry_count;
    end;
  end;
end;

-- one clock edge

procedure clock(offered: boolean; store: boolean; l: line_t; p: part_t;
                pick: slot_t; lose_port: boolean; deliver: boolean; returned: slot_t; pop: boolean);
var next_plan: plan_t;
var next_slot: slot_t;
var next_ready: boolean;
var k: index_t;
var s: slot_t;
var w: way_t;
var storing: boolean;
var store_way: way_t;
var merged: word_t;
var hit: boolean;
var dirty_before: flags_t;
begin
  dirty_before := dirty;
  plan_next(next_plan, next_slot, pick);
  next_ready := next_plan = PLAN_NONE & !burst();

  -- edge 3: verdict, tag-store write, write-queue push
  storing := false;
  if stage2.valid then
    k := stage2.id;
    w := stage2.way;
    merged := stage2.word;
    stage2.valid := false;
    undefine stage2.id;
    undefine stage2.way;
    undefine stage2.word;
    if request[k].store then
      assert valid[w] "way of a tag store evicted before its write";
      check_order(k);
      merged[request[k].part] := request[k].color;
      data[w] := merged;
      dirty[w] := true;
      storing := true;
      store_way := w;
      finish(k);
    else
      check_order(k);
      assert merged[request[k].part] = request[k].color "check sees a stale color";
      queue_reserved := queue_reserved - 1;
      queue_used := queue_used + 1;
      finish(k);
    end;
  end;

  -- edge 2: compare with the valid bits, forwarding, miss handling
  if stage1.valid then
    k := stage1.id;
    if storing then
      if stage1.match[store_way] then
        stage1.word[store_way] := merged;
      end;
    end;
    hit := false;
    for v: way_t do
      if stage1.match[v] & valid[v] then
        hit := true;
        w := v;
      end;
    end;
    if hit then
      lru := other_way(w);
      stage2.valid := true;
      stage2.id := k;
      stage2.way := w;
      stage2.word := stage1.word[w];
    end;
    stage1.valid := false;
    undefine stage1.id;
    undefine stage1.match;
    undefine stage1.word;
    if !hit then
      if !request[k].store then
        queue_reserved := queue_reserved - 1;
      end;
      if storing then
        miss(k, true, store_way, dirty_before);
      else
        miss(k, false, lru, dirty_before);
      end;
    end;
  end;

  -- edge 1: macro access of the op in the ingress register
  switch ingress.op
  case OP_LOOKUP:
    stage1.valid := true;
    stage1.id := ingress.id;
    for v: way_t do
      if isundefined(address_tag[v]) then
        stage1.match[v] := false;
      else
        stage1.match[v] := address_tag[v] = request[ingress.id].line;
      end;
      -- only a matching way can hit, so the other words are dropped
      if stage1.match[v] then
        stage1.word[v] := data[v];
      else
        undefine stage1.word[v];
      end;
    end;
  case OP_READOUT:
    s := ingress.slot;
    if ingress.step = 1 then
      slot[s].word := data[slot[s].way];
    end;
    if ingress.step = READOUT_STEPS then
      memory[slot[s].victim] := slot[s].word;
      undefine slot[s].victim;
      undefine slot[s].word;
      undefine slot[s].step;
      slot[s].state := S_FETCH;
    end;
  case OP_FILL:
    s := ingress.slot;
    if ingress.step = 1 then
      data[slot[s].way] := slot[s].word;
    end;
    if ingress.step = FILL_STEPS then
      address_tag[slot[s].way] := slot[s].line;
      valid[slot[s].way] := true;
      dirty[slot[s].way] := false;
      lru := other_way(slot[s].way);
      undefine slot[s].word;
      undefine slot[s].step;
      slot[s].state := S_REPLAY;
    end;
  else
  end;

  -- edge 0: capture into the ingress register
  ingress.op := OP_NONE;
  undefine ingress.id;
  undefine ingress.slot;
  undefine ingress.step;
  switch plan
  case PLAN_NONE:
    if ready & offered then
      k := busy;
      busy := busy + 1;
      request[k].store := store;
      request[k].line := l;
      request[k].part := p;
      if store then
        request[k].color := 1;
        ghost[l][p] := 1;
      else
        request[k].color := ghost[l][p];
      end;
      set_lookup(k);
    end;
  case PLAN_BUBBLE:
    ingress.op := OP_BUBBLE;
  case PLAN_FILL, PLAN_READOUT:
    ingress.op := (plan = PLAN_FILL) ? OP_FILL : OP_READOUT;
    ingress.slot := plan_slot;
    slot[plan_slot].step := slot[plan_slot].step + 1;
    ingress.step := slot[plan_slot].step;
  case PLAN_REPLAY:
    if slot[plan_slot].state = S_REPLAY & slot[plan_slot].count > 0 & !lose_port then
      k := slot[plan_slot].waiters[0];
      if request[k].store | free_entries() > 0 then
        pop_waiter(plan_slot, k);
        set_lookup(k);
      end;
    end;
  case PLAN_RETRY:
    if retry_pass > 0 & !lose_port then
      k := retry[0];
      if request[k].store | free_entries() > 0 then
        pop_retry(k);
        set_lookup(k);
      end;
    end;
  end;

  for t: slot_t do
    free_slot_if_done(t);
  end;

  -- memory side; a fetch waits while another slot owes the write-back of its line
  for t: slot_t do
    if slot[t].state = S_FETCH
       & !exists u: slot_t do slot[u].state = S_READOUT & slot[u].victim = slot[t].line end then
      slot[t].word := memory[slot[t].line];
      slot[t].state := S_WAIT;
    elsif slot[t].state = S_WAIT & deliver & t = returned then
      slot[t].state := S_FILL;
      slot[t].step := 0;
    end;
  end;

  if pop then
    queue_used := queue_used - 1;
  end;

  ready := next_ready & free_entries() > 0;
  plan := next_plan;
  if isundefined(next_slot) then
    undefine plan_slot;
  else
    plan_slot := next_slot;
  end;
end;

-- one edge, with a request offered, a pending-table port lost by a replay, a
-- tag line returned and a write admitted to the tweak pipeline; the requester
-- offers only while n_req_ready is high, since a request held longer is not
-- seen by the block
ruleset pick: slot_t; lose_port: boolean; deliver: boolean; returned: slot_t; pop: boolean do
  rule "clock"
    (!lose_port | plan = PLAN_REPLAY | plan = PLAN_RETRY)
    & (deliver | returned = pick)
    & (!deliver | slot[returned].state = S_WAIT)
    & (!pop | queue_used > 0)
    & pick_ok(pick)
  ==>
  var l: line_t;
  begin
    -- the request fields are unused without an offer
    for m: line_t do
      l := m;
    end;
    clock(false, false, l, 0, pick, lose_port, deliver, returned, pop);
  end;

  ruleset store: boolean; l: line_t; p: part_t do
    rule "clock with request"
      ready & plan = PLAN_NONE & !lose_port
      & busy + queue_used < IDS
      & (deliver | returned = pick)
      & (!deliver | slot[returned].state = S_WAIT)
      & (!pop | queue_used > 0)
      & pick_ok(pick)
    ==>
    begin
      clock(true, store, l, p, pick, lose_port, deliver, returned, pop);
    end;
  end;
end;

startstate
begin
  undefine request;
  busy := 0;
  for l: line_t do
    for p: part_t do
      ghost[l][p] := 0;
      memory[l][p] := 0;
    end;
  end;
  for w: way_t do
    undefine address_tag[w];
    undefine data[w];
    valid[w] := false;
    dirty[w] := false;
  end;
  for w: way_t do
    lru := w;
  end;
  ingress.op := OP_NONE;
  undefine ingress.id;
  undefine ingress.slot;
  undefine ingress.step;
  stage1.valid := false;
  undefine stage1.id;
  undefine stage1.match;
  undefine stage1.word;
  stage2.valid := false;
  undefine stage2.id;
  undefine stage2.way;
  undefine stage2.word;
  for s: slot_t do
    slot[s].state := S_FREE;
    undefine slot[s].line;
    undefine slot[s].way;
    undefine slot[s].victim;
    undefine slot[s].step;
    undefine slot[s].word;
    undefine slot[s].waiters;
    undefine slot[s].count;
  end;
  undefine retry;
  retry_count := 0;
  retry_pass := 0;
  queue_used := 0;
  queue_reserved := 0;
  ready := true;
  plan := PLAN_NONE;
  undefine plan_slot;
end;

invariant "one way per line"
  forall v: way_t do forall u: way_t do
    (u != v & valid[u] & valid[v]) -> address_tag[u] != address_tag[v]
  end end;

invariant "one slot per line"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].state != S_FREE & slot[t].state != S_FREE) -> slot[s].line != slot[t].line
  end end;

invariant "write queue never overflows"
  queue_used + queue_reserved <= QUEUE;

invariant "retry list in acceptance order"
  forall m: index_t do
    (m + 1 < retry_count) -> retry[m] < retry[m + 1]
  end;

-- a request that no stage, slot or retry entry holds would never complete
function places(k: index_t): count_t;
var n: count_t;
begin
  n := 0;
  if ingress.op = OP_LOOKUP then
    if ingress.id = k then
      n := n + 1;
    end;
  end;
  if stage1.valid then
    if stage1.id = k then
      n := n + 1;
    end;
  end;
  if stage2.valid then
    if stage2.id = k then
      n := n + 1;
    end;
  end;
  for s: slot_t do
    for m: index_t do
      if slot[s].state != S_FREE then
        if m < slot[s].count then
          if slot[s].waiters[m] = k then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for m: index_t do
    if m < retry_count then
      if retry[m] = k then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every request is held in exactly one place"
  forall k: index_t do k < busy -> places(k) = 1 end;

cover "lookup one cycle behind a tag store takes its word"
  stage2.valid & stage1.valid & request[stage2.id].store & stage1.match[stage2.way];

cover "tag store in the pipeline during a dirty read-out"
  stage1.valid & request[stage1.id].store
  & exists s: slot_t do slot[s].state = S_READOUT end;

cover "write verdict beside a dirty eviction"
  stage2.valid & !request[stage2.id].store
  & exists s: slot_t do slot[s].state = S_READOUT end;

cover "retry list while every slot is busy"
  retry_count > 0 & forall s: slot_t do slot[s].state != S_FREE end;

cover "replayed write waits for the write queue"
  plan = PLAN_REPLAY & free_entries() = 0
  & exists s: slot_t do slot[s].state = S_REPLAY & slot[s].count > 0 end;

liveness "every request completes"
  busy = 0;
