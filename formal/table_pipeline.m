const
  WAYS: 2;
  SETS: 3;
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
  source_t: enum { MACRO, FORWARD, NEXT };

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

var
  macro: array[set_t] of ways_r;
  reference: array[set_t] of ways_r;
  head: op_r;
  fetch: stage_r;
  compare: stage_r;
  forward: forward_r;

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

function dirty_ways(): 0..WAYS;
var
  count: 0..WAYS;
begin
  count := 0;
  for w: way_t do
    if forward.dirty[w] then
      count := count + 1;
    end;
  end;
  return count;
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
  return MACRO;
end;

function writes_back(): boolean;
begin
  return compare.op.busy & compare.source != FORWARD & dirty_ways() > 0;
end;

function waits(op: op_r): boolean;
begin
  return source(op) = MACRO & writes_back();
end;

function issues(op: op_r): boolean;
begin
  return op.busy & !waits(op);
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
  next_fetch: stage_r;
  next_compare: stage_r;
  next_forward: forward_r;
begin
  if head.busy then
    candidate := head;
  else
    candidate := arrival;
  end;

  -- compare stage
  write_back := false;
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
      write_back := dirty_ways() > 0;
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
    if write_back then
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
      forward.busy & forward.set = candidate.set & dirty_ways() > 0;
  cover "read-data register loaded from the forwarding register"
    issue & use_source = NEXT & dirty_ways() > 0;
  cover "read waits for a write-back"
    candidate.busy & !issue;
  cover "giveback behind a lookup on one set"
    issue & fetch.op.busy & candidate.kind = GIVEBACK & fetch.op.kind = LOOKUP &
      candidate.set = fetch.op.set;

  -- write-back of the old set
  if write_back then
    for w: way_t do
      if forward.dirty[w] then
        macro[forward.set][w] := forward.ways[w];
      end;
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
end;

invariant "forwarding register equals the reference"
  forward.busy ->
    forall w: way_t do
      same_entry(forward.ways[w], reference[forward.set][w])
    end;

invariant "clean ways of the forwarding register are in the macros"
  forward.busy ->
    forall w: way_t do
      forward.dirty[w] | same_entry(forward.ways[w], macro[forward.set][w])
    end;

invariant "macros equal the reference outside the forwarding register"
  forall s: set_t do
    (forward.busy & forward.set = s) |
      forall w: way_t do
        same_entry(macro[s][w], reference[s][w])
      end
  end;

-- a waiting candidate stops issue, so the pipeline is empty two cycles later

invariant "a waiting candidate issues into an empty pipeline"
  (head.busy & !fetch.op.busy & !compare.op.busy) -> issues(head);

cover "write-back"
  writes_back();

cover "several dirty ways after a forwarded run"
  dirty_ways() > 1;

cover "write-back of several ways"
  writes_back() & dirty_ways() > 1;
