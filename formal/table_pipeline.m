const
  WAYS: 2;
  SETS: 2;
  TAGS: 2;
  PTRS: 1;
  CMAX: 2;

type
  way_t: 0..WAYS - 1;
  set_t: scalarset(SETS);
  tag_t: scalarset(TAGS);
  ptr_t: 0..PTRS - 1;
  count_t: 0..CMAX;
  kind_t: enum { LOOKUP, RELEASE, GIVEBACK };
  source_t: enum { MACRO, FORWARD, NEXT, VICTIM };

  entry_r: record
    stale: boolean;
    valid: boolean;
    tag: tag_t;
    ptr: ptr_t;
    count: count_t;
  end;

  ways_r: array[way_t] of entry_r;
  dirty_r: array[way_t] of boolean;

  op_r: record
    busy: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    ptr: ptr_t;
  end;

  stage_r: record
    op: op_r;
    source: source_t;
    read: ways_r;
  end;

  forward_r: record
    busy: boolean;
    set: set_t;
    ways: ways_r;
    dirty: dirty_r;
  end;

  victim_r: record
    busy: boolean;
    set: set_t;
    ways: ways_r;
    dirty: dirty_r;
  end;

var
  macro: array[set_t] of ways_r;
  reference: array[set_t] of ways_r;
  head: op_r;
  fetch: stage_r;
  compare: stage_r;
  forward: forward_r;
  victim: victim_r;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.stale := false;
  e.valid := false;
end;

procedure stale_entry(var e: entry_r);
begin
  undefine e;
  e.stale := true;
  e.valid := false;
end;

function same_entry(a: entry_r; b: entry_r): boolean;
begin
  if a.stale | b.stale then
    return false;
  end;
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.ptr = b.ptr & a.count = b.count;
end;

-- table operation on one set, shared by the pipeline and the reference

procedure apply(op: op_r; var ways: ways_r; var changed: boolean; var target: way_t);
var
  hit: boolean;
begin
  changed := false;
  hit := false;
  undefine target;
  for w: way_t do
    if !hit & ways[w].valid then
      if ways[w].tag = op.tag & (op.kind = LOOKUP | ways[w].ptr = op.ptr) then
        hit := true;
        changed := true;
        target := w;
        if op.kind = LOOKUP then
          if ways[w].count < CMAX then
            ways[w].count := ways[w].count + 1;
          end;
        elsif ways[w].count = 1 then
          clear_entry(ways[w]);
        elsif ways[w].count < CMAX then
          ways[w].count := ways[w].count - 1;
        end;
      end;
    end;
  end;
  if !hit & op.kind = LOOKUP then
    for w: way_t do
      if !changed & !ways[w].valid then
        changed := true;
        target := w;
      end;
    end;
    for w: way_t do
      if !changed & ways[w].count = 1 then
        changed := true;
        target := w;
      end;
    end;
    if changed then
      ways[target].stale := false;
      ways[target].valid := true;
      ways[target].tag := op.tag;
      ways[target].ptr := op.ptr;
      ways[target].count := 1;
    end;
  end;
end;

function dirty_ways(dirty: dirty_r): 0..WAYS;
var
  count: 0..WAYS;
begin
  count := 0;
  for w: way_t do
    if dirty[w] then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_valid(): boolean;
begin
  return dirty_ways(victim.dirty) > 0;
end;

function evicts(): boolean;
begin
  return compare.op.busy & compare.source != FORWARD & dirty_ways(forward.dirty) > 0;
end;

function keeps(): boolean;
begin
  return evicts() & (!victim_valid() | victim.set = forward.set);
end;

function writes_back(): boolean;
begin
  return evicts() & !keeps();
end;

-- issue rules

function source(op: op_r): source_t;
var
  in_fetch: boolean;
  in_compare: boolean;
  in_forward: boolean;
begin
  in_fetch := fetch.op.busy & fetch.op.set = op.set;
  in_compare := compare.op.busy & compare.op.set = op.set;
  in_forward := forward.busy & forward.set = op.set;
  if in_fetch | (!fetch.op.busy & (in_compare | (!compare.op.busy & in_forward))) then
    return FORWARD;
  end;
  if in_compare | (!compare.op.busy & in_forward) then
    return NEXT;
  end;
  if (in_forward & keeps()) | (victim_valid() & victim.set = op.set) then
    return VICTIM;
  end;
  return MACRO;
end;

function waits(op: op_r): boolean;
begin
  return source(op) = MACRO & writes_back();
end;

function issues(op: op_r): boolean;
begin
  return op.busy & !waits(op);
end;

function macro_idle(op: op_r): boolean;
begin
  return !(op.busy & source(op) = MACRO);
end;

-- one clock edge

procedure clock(arrival: op_r);
var
  candidate: op_r;
  result: ways_r;
  expected: ways_r;
  changed: boolean;
  target: way_t;
  expected_changed: boolean;
  expected_target: way_t;
  issue: boolean;
  use_source: source_t;
  write_back: boolean;
  keep: boolean;
  victim_write: boolean;
  next_fetch: stage_r;
  next_compare: stage_r;
  next_forward: forward_r;
begin
  if head.busy then
    candidate := head;
  else
    candidate := arrival;
  end;

  write_back := writes_back();
  keep := keeps();
  victim_write := victim_valid() & !evicts() & macro_idle(candidate);

  -- compare stage
  changed := false;
  next_forward := forward;
  if compare.op.busy then
    if compare.source = FORWARD then
      if !forward.busy | forward.set != compare.op.set then
        error "forwarding register holds another set";
      end;
      result := forward.ways;
    else
      result := compare.read;
    end;
    apply(compare.op, result, changed, target);
    expected := reference[compare.op.set];
    apply(compare.op, expected, expected_changed, expected_target);
    if changed != expected_changed | (changed & target != expected_target) then
      error "pipeline outcome differs from the reference";
    end;
    for w: way_t do
      if !same_entry(result[w], expected[w]) then
        error "pipeline result differs from the reference";
      end;
    end;
    reference[compare.op.set] := expected;

    next_forward.busy := true;
    next_forward.set := compare.op.set;
    next_forward.ways := result;
    if compare.source = FORWARD then
      if changed then
        next_forward.dirty[target] := true;
      end;
    else
      for w: way_t do
        next_forward.dirty[w] := changed & w = target;
      end;
    end;
  end;

  -- read-data register of the operation issued in the last cycle
  next_compare := fetch;
  if fetch.op.busy & fetch.source = NEXT then
    if !forward.busy | forward.set != fetch.op.set then
      error "forwarding register does not hold the set for the read-data register";
    end;
    next_compare.read := forward.ways;
  end;
  if fetch.op.busy & fetch.source = VICTIM then
    if !victim.busy | victim.set != fetch.op.set then
      error "victim register does not hold the set for the read-data register";
    end;
    for w: way_t do
      if !same_entry(victim.ways[w], reference[fetch.op.set][w]) then
        error "victim register differs from the reference";
      end;
    end;
    next_compare.read := victim.ways;
  end;

  -- issue stage
  issue := issues(candidate);
  undefine next_fetch;
  next_fetch.op.busy := false;
  if issue then
    use_source := source(candidate);
    next_fetch.op := candidate;
    next_fetch.source := use_source;
  end;
  if issue & use_source = MACRO then
    if write_back | victim_write then
      error "macros read and written in one cycle";
    end;
    if (fetch.op.busy & fetch.op.set = candidate.set) |
       (compare.op.busy & compare.op.set = candidate.set) then
      error "read of a set with an operation in flight";
    end;
    for w: way_t do
      if macro[candidate.set][w].stale then
        error "read of a set held only in the forwarding register";
      end;
    end;
    next_fetch.read := macro[candidate.set];
  end;

  cover "three operations in flight on one set"
    issue & fetch.op.busy & compare.op.busy &
      candidate.set = fetch.op.set & candidate.set = compare.op.set;
  cover "own set dirty behind another set"
    candidate.busy & source(candidate) != FORWARD &
      forward.busy & forward.set = candidate.set & dirty_ways(forward.dirty) > 0;
  cover "read-data register loaded from the forwarding register"
    issue & use_source = NEXT & dirty_ways(forward.dirty) > 0;
  cover "read waits for a write-back"
    candidate.busy & !issue;
  cover "giveback behind a lookup on one set"
    issue & fetch.op.busy & candidate.kind = GIVEBACK & fetch.op.kind = LOOKUP &
      candidate.set = fetch.op.set;
  cover "read from the victim register as its set moves there"
    issue & use_source = VICTIM & keep;
  cover "read of a set held in the victim register"
    issue & use_source = VICTIM & !keep;
  cover "victim register written with an operation issuing"
    victim_write & issue;
  cover "victim register written in an idle cycle"
    victim_write & !candidate.busy;
  cover "victim register write held back by a read of the macros"
    victim_valid() & !evicts() & !macro_idle(candidate);
  cover "read from the victim register while the forwarding register holds its set"
    issue & use_source = VICTIM & !keep & forward.busy & forward.set = candidate.set;

  -- forced write-back of the old set
  if write_back then
    for w: way_t do
      if forward.dirty[w] then
        macro[forward.set][w] := forward.ways[w];
      end;
    end;
  end;

  -- evicted set kept in the victim register
  if keep then
    victim.busy := true;
    victim.set := forward.set;
    victim.ways := forward.ways;
    for w: way_t do
      victim.dirty[w] := victim.dirty[w] | forward.dirty[w];
    end;
  end;

  -- a word written from the victim register stays stale while the forwarding register holds a
  -- newer change of it
  if victim_write then
    for w: way_t do
      if victim.dirty[w] then
        if forward.busy & forward.set = victim.set & forward.dirty[w] then
          stale_entry(macro[victim.set][w]);
        else
          macro[victim.set][w] := victim.ways[w];
        end;
      end;
      victim.dirty[w] := false;
    end;
  end;

  -- the macro word behind a changed way is marked stale until its write-back.
  -- a read of it is then caught, and its old value does not split states.
  if changed then
    stale_entry(macro[compare.op.set][target]);
  end;

  -- registers
  compare := next_compare;
  fetch := next_fetch;
  forward := next_forward;

  -- a clean victim register is read only by a load already under way, so its contents are
  -- dropped after that load to keep them from splitting states
  if !victim_valid() & !(fetch.op.busy & fetch.source = VICTIM) then
    undefine victim;
    victim.busy := false;
    for w: way_t do
      victim.dirty[w] := false;
    end;
  end;
  if issue then
    undefine head;
    head.busy := false;
  else
    head := candidate;
  end;
end;

ruleset k: kind_t; s: set_t; t: tag_t; p: ptr_t do
  rule "operation"
    !head.busy
  ==>
  var
    op: op_r;
  begin
    op.busy := true;
    op.kind := k;
    op.set := s;
    op.tag := t;
    op.ptr := p;
    clock(op);
  end;
end;

rule "cycle"
  true
==>
var
  op: op_r;
begin
  undefine op;
  op.busy := false;
  clock(op);
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      clear_entry(macro[s][w]);
      clear_entry(reference[s][w]);
    end;
  end;
  undefine head;
  head.busy := false;
  undefine fetch;
  fetch.op.busy := false;
  undefine compare;
  compare.op.busy := false;
  undefine forward;
  forward.busy := false;
  for w: way_t do
    forward.dirty[w] := false;
  end;
  undefine victim;
  victim.busy := false;
  for w: way_t do
    victim.dirty[w] := false;
  end;
end;

invariant "forwarding register equals the reference"
  forward.busy ->
    forall w: way_t do
      same_entry(forward.ways[w], reference[forward.set][w])
    end;

invariant "clean ways of the forwarding register are in the victim register or the macros"
  forward.busy ->
    forall w: way_t do
      forward.dirty[w] |
        (victim_valid() & victim.set = forward.set
           ? same_entry(forward.ways[w], victim.ways[w])
           : same_entry(forward.ways[w], macro[forward.set][w]))
    end;

invariant "victim register equals the reference unless the forwarding register holds its set"
  victim_valid() & !(forward.busy & forward.set = victim.set) ->
    forall w: way_t do
      same_entry(victim.ways[w], reference[victim.set][w])
    end;

-- a clean way of the victim register can be behind a newer change in the forwarding register,
-- whose macro word is then stale

invariant "clean ways of the victim register are in the macros"
  victim_valid() ->
    forall w: way_t do
      victim.dirty[w] | same_entry(victim.ways[w], macro[victim.set][w]) |
        (forward.busy & forward.set = victim.set & forward.dirty[w])
    end;

invariant "macros equal the reference outside the forwarding and victim registers"
  forall s: set_t do
    (forward.busy & forward.set = s) | (victim_valid() & victim.set = s) |
      forall w: way_t do
        same_entry(macro[s][w], reference[s][w])
      end
  end;

-- a waiting candidate stops issue, so the pipeline is empty two cycles later

invariant "a waiting candidate issues into an empty pipeline"
  (head.busy & !fetch.op.busy & !compare.op.busy) -> issues(head);

cover "eviction into an empty victim register"
  keeps() & !victim_valid();

cover "eviction with the victim register holding the same set"
  keeps() & victim_valid();

cover "write-back with the victim register holding another set"
  writes_back();

cover "several dirty ways after a forwarded run"
  dirty_ways(forward.dirty) > 1;

cover "victim register with several dirty ways"
  dirty_ways(victim.dirty) > 1;
