const
  WAYS: 2;
  SETS: 2;
  TAGS: 3;
  PTRS: 1;
  CMAX: 3;
  LITERAL_WAIT: false;

type
  way_t: 0..WAYS - 1;
  set_t: scalarset(SETS);
  tag_t: scalarset(TAGS);
  ptr_t: 0..PTRS - 1;
  count_t: 0..CMAX;
  kind_t: enum { LOOKUP, RELEASE, GIVEBACK };

  entry_r: record
    valid: boolean;
    tag: tag_t;
    ptr: ptr_t;
    count: count_t;
  end;

  ways_r: array[way_t] of entry_r;

  op_r: record
    busy: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    ptr: ptr_t;
  end;

  compare_r: record
    op: op_r;
    forward: boolean;
    read: ways_r;
  end;

  write_r: record
    busy: boolean;
    set: set_t;
    way: way_t;
    entry: entry_r;
  end;

  forward_r: record
    busy: boolean;
    set: set_t;
    ways: ways_r;
  end;

var
  macro: array[set_t] of ways_r;
  reference: array[set_t] of ways_r;
  head: op_r;
  compare: compare_r;
  write: write_r;
  forward: forward_r;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.valid := false;
end;

function same_entry(a: entry_r; b: entry_r): boolean;
begin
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
      ways[target].valid := true;
      ways[target].tag := op.tag;
      ways[target].ptr := op.ptr;
      ways[target].count := 1;
    end;
  end;
end;

function forwards(): boolean;
begin
  if compare.op.busy & compare.op.set = head.set then
    return true;
  end;
  return write.busy & write.set = head.set & (LITERAL_WAIT | !compare.op.busy);
end;

function issues(): boolean;
begin
  return head.busy & (forwards() | !write.busy);
end;

-- one clock edge

procedure clock(next: op_r);
var
  result: ways_r;
  expected: ways_r;
  changed: boolean;
  target: way_t;
  expected_changed: boolean;
  expected_target: way_t;
  issue: boolean;
  use_forward: boolean;
  read: ways_r;
  next_compare: compare_r;
  next_write: write_r;
  next_forward: forward_r;
begin
  -- compare stage
  undefine next_write;
  next_write.busy := false;
  next_forward := forward;
  if compare.op.busy then
    if compare.forward then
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
    for w: way_t do
      if !same_entry(result[w], expected[w]) then
        error "pipeline result differs from the reference";
      end;
    end;
    reference[compare.op.set] := expected;
    next_forward.busy := true;
    next_forward.set := compare.op.set;
    next_forward.ways := result;
    if changed then
      next_write.busy := true;
      next_write.set := compare.op.set;
      next_write.way := target;
      next_write.entry := result[target];
    end;
  end;

  -- read stage
  issue := issues();
  use_forward := issue & forwards();
  undefine read;
  if issue & !use_forward then
    read := macro[head.set];
  end;
  undefine next_compare;
  next_compare.op.busy := false;
  if issue then
    next_compare.op := head;
    next_compare.forward := use_forward;
    if !use_forward then
      next_compare.read := read;
    end;
  end;

  -- write stage
  if write.busy then
    macro[write.set][write.way] := write.entry;
  end;

  -- registers
  compare := next_compare;
  write := next_write;
  forward := next_forward;
  if issue | !head.busy then
    head := next;
  end;
end;

ruleset k: kind_t; s: set_t; t: tag_t; p: ptr_t do
  rule "operation"
    !head.busy | issues()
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
  undefine compare;
  compare.op.busy := false;
  undefine write;
  write.busy := false;
  undefine forward;
  forward.busy := false;
end;

invariant "macros equal the reference when idle"
  (!compare.op.busy & !write.busy) ->
    forall s: set_t do
      forall w: way_t do
        same_entry(macro[s][w], reference[s][w])
      end
    end;

cover "three operations in flight on one set"
  head.busy & compare.op.busy & write.busy & head.set = compare.op.set & compare.op.set = write.set;

cover "own set written behind another set"
  head.busy & compare.op.busy & write.busy & head.set = write.set & compare.op.set != write.set;

cover "giveback behind a lookup on one set"
  head.busy & compare.op.busy & head.kind = GIVEBACK & compare.op.kind = LOOKUP & head.set = compare.op.set;
