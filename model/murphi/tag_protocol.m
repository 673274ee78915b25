-- tag-line protocol between lookup, fill slots, write-back buffer, replay and
-- the memory port; one lookup is one atomic step, one set holds every tag line

const
  IDS: 3;
  SLOTS: 2;
  WAYS: 2;
  LINES: 3;
  PARTS: 1;
  COLORS: 2;
  QUEUE: 4;

type
  id_t: scalarset(IDS);
  slot_t: scalarset(SLOTS);
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  part_t: 0..PARTS-1;
  color_t: 0..COLORS-1;
  age_t: 0..IDS-1;
  count_t: 0..IDS;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  tags_t: array[part_t] of color_t;

  -- color holds the stored color, or for a check the color it must see
  request_t: record
    busy: boolean;
    store: boolean;
    line: line_t;
    part: part_t;
    color: color_t;
    age: age_t;
  end;

  way_rec: record
    valid: boolean;
    dirty: boolean;
    line: line_t;
    tags: tags_t;
  end;

  slot_state_t: enum { S_FREE, S_READOUT, S_WB_REQUEST, S_FETCH, S_WAIT, S_REPLAY };

  slot_rec: record
    state: slot_state_t;
    line: line_t;
    way: way_t;
    victim: line_t;
    waiters: array[age_t] of id_t;
    count: count_t;
  end;

  kind_t: enum { M_FETCH, M_WRITE_BACK };

  entry_t: record
    kind: kind_t;
    line: line_t;
    slot: slot_t;
    tags: tags_t;
    has_data: boolean;
  end;

  buffer_rec: record
    full: boolean;
    tags: tags_t;
    request_sent: boolean;
    data_sent: boolean;
  end;

  return_rec: record
    valid: boolean;
    tags: tags_t;
  end;

var
  request: array[id_t] of request_t;
  ghost: array[line_t] of tags_t;
  way: array[way_t] of way_rec;
  slot: array[slot_t] of slot_rec;
  write_buffer: buffer_rec;
  queue: array[queue_index_t] of entry_t;
  queue_count: queue_count_t;
  returns: array[slot_t] of return_rec;
  memory: array[line_t] of tags_t;
  retry: array[age_t] of id_t;
  retry_count: count_t;
  retry_pass: count_t;

-- requests

function busy_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if request[i].busy then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure finish(i: id_t);
begin
  for j: id_t do
    if request[j].busy & request[j].age > request[i].age then
      request[j].age := request[j].age - 1;
    end;
  end;
  request[i].busy := false;
  undefine request[i].store;
  undefine request[i].line;
  undefine request[i].part;
  undefine request[i].color;
  undefine request[i].age;
end;

-- checks and stores of one data line take effect in acceptance order
procedure perform(i: id_t; w: way_t);
begin
  for j: id_t do
    if j != i & request[j].busy & request[j].line = request[i].line
       & request[j].part = request[i].part & request[j].age < request[i].age
       & (request[j].store | request[i].store) then
      error "request performed ahead of an older one to the same line";
    end;
  end;
  if request[i].store then
    way[w].tags[request[i].part] := request[i].color;
    way[w].dirty := true;
  else
    assert way[w].tags[request[i].part] = request[i].color "check sees a stale color";
  end;
  finish(i);
end;

-- lookup

function hit_way(l: line_t; var w: way_t): boolean;
begin
  for v: way_t do
    if way[v].valid & way[v].line = l then
      w := v;
      return true;
    end;
  end;
  return false;
end;

function fetching(l: line_t; var s: slot_t): boolean;
begin
  for t: slot_t do
    if slot[t].state != S_FREE & slot[t].line = l then
      s := t;
      return true;
    end;
  end;
  return false;
end;

function way_held(w: way_t): boolean;
begin
  return exists s: slot_t do slot[s].state != S_FREE & slot[s].way = w end;
end;

function can_allocate(): boolean;
begin
  return (exists s: slot_t do slot[s].state = S_FREE end)
       & (exists w: way_t do !way_held(w) end);
end;

function older_in_retry(i: id_t): boolean;
begin
  for k: age_t do
    if k < retry_count then
      if request[retry[k]].age < request[i].age then
        return true;
      end;
    end;
  end;
  return false;
end;

-- the lookup would allocate, so the rule's slot and way must be a legal choice
function allocates(i: id_t): boolean;
var w: way_t;
var s: slot_t;
begin
  return !hit_way(request[i].line, w) & !older_in_retry(i)
       & !fetching(request[i].line, s) & can_allocate();
end;

function choice_ok(i: id_t; s: slot_t; w: way_t): boolean;
begin
  return !allocates(i) | (slot[s].state = S_FREE & !way_held(w));
end;

function new_choice_ok(l: line_t; s: slot_t; w: way_t): boolean;
var hit: way_t;
var owner: slot_t;
begin
  return hit_way(l, hit) | fetching(l, owner) | !can_allocate()
       | (slot[s].state = S_FREE & !way_held(w));
end;

procedure push_retry(i: id_t);
begin
  retry[retry_count] := i;
  retry_count := retry_count + 1;
end;

procedure join(s: slot_t; i: id_t);
begin
  slot[s].waiters[slot[s].count] := i;
  slot[s].count := slot[s].count + 1;
end;

procedure allocate(s: slot_t; w: way_t; i: id_t);
begin
  slot[s].line := request[i].line;
  slot[s].way := w;
  slot[s].count := 0;
  join(s, i);
  if way[w].valid & way[w].dirty then
    slot[s].victim := way[w].line;
    slot[s].state := S_READOUT;
  else
    slot[s].state := S_FETCH;
    undefine way[w].line;
    undefine way[w].tags;
  end;
  way[w].valid := false;
  way[w].dirty := false;
end;

procedure lookup(i: id_t; s: slot_t; w: way_t);
var hit: way_t;
var owner: slot_t;
begin
  if hit_way(request[i].line, hit) then
    perform(i, hit);
  elsif older_in_retry(i) then
    push_retry(i);
  elsif fetching(request[i].line, owner) then
    join(owner, i);
  elsif slot[s].state = S_FREE & !way_held(w) then
    allocate(s, w, i);
  else
    push_retry(i);
  end;
end;

function replaying(): boolean;
begin
  return exists s: slot_t do slot[s].state = S_REPLAY end;
end;

-- queues

procedure push_entry(kind: kind_t; l: line_t; s: slot_t; tags: tags_t; has_data: boolean);
begin
  queue[queue_count].kind := kind;
  queue[queue_count].line := l;
  if kind = M_FETCH then
    queue[queue_count].slot := s;
  else
    queue[queue_count].tags := tags;
    queue[queue_count].has_data := has_data;
  end;
  queue_count := queue_count + 1;
end;

procedure remove_entry(k: queue_index_t);
begin
  for m: queue_index_t do
    if m >= k & m + 1 < queue_count then
      queue[m] := queue[m + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure release_buffer();
begin
  if write_buffer.request_sent & write_buffer.data_sent then
    write_buffer.full := false;
    undefine write_buffer.tags;
    undefine write_buffer.request_sent;
    undefine write_buffer.data_sent;
  end;
end;

-- rules

ruleset i: id_t; l: line_t; p: part_t; store: boolean; c: color_t; s: slot_t; w: way_t do
  rule "accept"
    !request[i].busy & !replaying() & retry_count = 0
    & (store | c = 0) & new_choice_ok(l, s, w)
  ==>
  begin
    request[i].busy := true;
    request[i].store := store;
    request[i].line := l;
    request[i].part := p;
    request[i].age := busy_count() - 1;
    if store then
      request[i].color := c;
      ghost[l][p] := c;
    else
      request[i].color := ghost[l][p];
    end;
    lookup(i, s, w);
  end;
end;

ruleset s: slot_t do
  rule "victim read-out"
    slot[s].state = S_READOUT & !write_buffer.full
  ==>
  begin
    write_buffer.full := true;
    write_buffer.tags := way[slot[s].way].tags;
    write_buffer.request_sent := false;
    write_buffer.data_sent := false;
    undefine way[slot[s].way].line;
    undefine way[slot[s].way].tags;
    slot[s].state := S_WB_REQUEST;
  end;

  rule "write-back request"
    slot[s].state = S_WB_REQUEST & queue_count < QUEUE
  ==>
  begin
    push_entry(M_WRITE_BACK, slot[s].victim, s, write_buffer.tags, write_buffer.data_sent);
    write_buffer.request_sent := true;
    release_buffer();
    undefine slot[s].victim;
    slot[s].state := S_FETCH;
  end;

  -- a fetch waits while another slot still owes the write-back request of its line
  rule "fetch"
    slot[s].state = S_FETCH & queue_count < QUEUE
    & !exists t: slot_t do
        (slot[t].state = S_READOUT | slot[t].state = S_WB_REQUEST) & slot[t].victim = slot[s].line
      end
  ==>
  var w: way_t;
  begin
    assert !hit_way(slot[s].line, w) "fetch of a line that a way holds";
    for t: slot_t do
      if (slot[t].state = S_READOUT | slot[t].state = S_WB_REQUEST) & slot[t].victim = slot[s].line then
        error "fetch issued before the write-back of its line";
      end;
    end;
    push_entry(M_FETCH, slot[s].line, s, memory[slot[s].line], false);
    slot[s].state := S_WAIT;
  end;

  -- both beats of the tag line arrive as one message and fill the way
  rule "return and fill"
    returns[s].valid
  ==>
  begin
    if slot[s].state != S_WAIT then
      error "tag line returned to a slot that does not wait";
    end;
    way[slot[s].way].valid := true;
    way[slot[s].way].dirty := false;
    way[slot[s].way].line := slot[s].line;
    way[slot[s].way].tags := returns[s].tags;
    returns[s].valid := false;
    undefine returns[s].tags;
    slot[s].state := S_REPLAY;
  end;

  ruleset s2: slot_t; w: way_t do
    rule "replay"
      slot[s].state = S_REPLAY & slot[s].count > 0
      & choice_ok(slot[s].waiters[0], s2, w)
    ==>
    var i: id_t;
    begin
      i := slot[s].waiters[0];
      for k: age_t do
        if k + 1 < slot[s].count then
          slot[s].waiters[k] := slot[s].waiters[k + 1];
        end;
      end;
      undefine slot[s].waiters[slot[s].count - 1];
      slot[s].count := slot[s].count - 1;
      if slot[s].count = 0 then
        slot[s].state := S_FREE;
        undefine slot[s].line;
        undefine slot[s].way;
        undefine slot[s].count;
        if retry_count > 0 then
          retry_pass := retry_count;
        end;
      end;
      lookup(i, s2, w);
    end;
  end;
end;

ruleset s: slot_t; w: way_t do
  rule "retry replay"
    retry_pass > 0 & choice_ok(retry[0], s, w)
  ==>
  var i: id_t;
  begin
    i := retry[0];
    for k: age_t do
      if k + 1 < retry_count then
        retry[k] := retry[k + 1];
      end;
    end;
    undefine retry[retry_count - 1];
    retry_count := retry_count - 1;
    retry_pass := retry_pass - 1;
    lookup(i, s, w);
  end;
end;

rule "write-back data"
  write_buffer.full & !write_buffer.data_sent
==>
begin
  write_buffer.data_sent := true;
  if write_buffer.request_sent then
    for k: queue_index_t do
      if k < queue_count then
        if queue[k].kind = M_WRITE_BACK & !queue[k].has_data then
          queue[k].has_data := true;
        end;
      end;
    end;
  end;
  release_buffer();
end;

-- the controller keeps requests to one line in issue order
ruleset k: queue_index_t do
  rule "memory"
    k < queue_count
    & (queue[k].kind = M_FETCH | queue[k].has_data)
    & !exists m: queue_index_t do m < k & queue[m].line = queue[k].line end
  ==>
  begin
    if queue[k].kind = M_FETCH then
      if returns[queue[k].slot].valid then
        error "second return for one slot";
      end;
      returns[queue[k].slot].valid := true;
      returns[queue[k].slot].tags := memory[queue[k].line];
    else
      memory[queue[k].line] := queue[k].tags;
    end;
    remove_entry(k);
  end;
end;

startstate
begin
  for i: id_t do
    request[i].busy := false;
    undefine request[i].store;
    undefine request[i].line;
    undefine request[i].part;
    undefine request[i].color;
    undefine request[i].age;
  end;
  for l: line_t do
    for p: part_t do
      ghost[l][p] := 0;
      memory[l][p] := 0;
    end;
  end;
  for w: way_t do
    way[w].valid := false;
    way[w].dirty := false;
    undefine way[w].line;
    undefine way[w].tags;
  end;
  for s: slot_t do
    slot[s].state := S_FREE;
    undefine slot[s].line;
    undefine slot[s].way;
    undefine slot[s].victim;
    undefine slot[s].waiters;
    undefine slot[s].count;
    returns[s].valid := false;
    undefine returns[s].tags;
  end;
  write_buffer.full := false;
  undefine write_buffer.tags;
  undefine write_buffer.request_sent;
  undefine write_buffer.data_sent;
  undefine queue;
  queue_count := 0;
  undefine retry;
  retry_count := 0;
  retry_pass := 0;
end;

invariant "one way per line"
  forall v: way_t do forall u: way_t do
    (u != v & way[u].valid & way[v].valid) -> way[u].line != way[v].line
  end end;

invariant "one slot per line"
  forall s: slot_t do forall t: slot_t do
    (s != t & slot[s].state != S_FREE & slot[t].state != S_FREE) -> slot[s].line != slot[t].line
  end end;

invariant "no way holds a line that a slot fetches"
  forall s: slot_t do forall w: way_t do
    (slot[s].state != S_FREE & slot[s].state != S_REPLAY & way[w].valid) -> way[w].line != slot[s].line
  end end;

invariant "retry list in acceptance order"
  forall k: age_t do
    (k + 1 < retry_count) -> request[retry[k]].age < request[retry[k + 1]].age
  end;

liveness "every request completes"
  forall i: id_t do !request[i].busy end;
