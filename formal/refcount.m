const
  LPAS: 3;
  LINES: 4;
  WAYS: 2;
  DEPTH: 1;
  FPQ: 1;
  OPQ: 2;
  DQ: 7;
  CMAX: 7;
  ZERO_WRITES: false;

type
  lpa_t: scalarset(LPAS);
  line_t: scalarset(LINES);
  way_t: 1..WAYS;
  entry_t: 1..DEPTH;
  count_t: 0..CMAX;
  content_t: enum { ZERO, A, A2, B, C };
  tag_t: enum { TA, TB, TC };
  use_t: enum { FREE, LENT, LIVE };
  kind_t: enum { UNIQUE, DUPLICATE, FREEONLY };
  op_t: enum { WORD, OUTCOME };

  way_r: record
    valid: boolean;
    tag: tag_t;
    ptr: line_t;
    count: count_t;
  end;

  op_r: record
    op: op_t;
    lpa: lpa_t;
    content: content_t;
    release: boolean;
    old_ptr: line_t;
    old_tag: tag_t;
    entry: entry_t;
  end;

  track_r: record
    busy: boolean;
    failed: boolean;
    ahead: 0..DQ;
    ptr: line_t;
    tag: tag_t;
    lpa: lpa_t;
    content: content_t;
  end;

  dec_r: record
    kind: kind_t;
    lpa: lpa_t;
    ptr: line_t;
    has_free: boolean;
    free: line_t;
  end;

var
  -- translation engine and transaction layer
  use: array[line_t] of use_t;
  memory: array[line_t] of content_t;
  mapped: array[lpa_t] of boolean;
  map_ptr: array[lpa_t] of line_t;
  map_content: array[lpa_t] of content_t;
  inflight: array[lpa_t] of boolean;
  writing: array[lpa_t] of content_t;
  zero_dec: array[lpa_t] of boolean;

  -- filter slice
  ways: array[way_t] of way_r;
  tracker: array[entry_t] of track_r;
  ptrq: array[1..FPQ] of line_t;
  ptrn: 0..FPQ;
  opq: array[1..OPQ + DEPTH] of op_r;
  opn: 0..OPQ + DEPTH;
  words: 0..OPQ;
  released: boolean;
  freed: array[1..LINES] of line_t;
  freedn: 0..LINES;
  dq: array[1..DQ] of dec_r;
  dqn: 0..DQ;

function tag_of(c: content_t): tag_t;
begin
  if c = A | c = A2 then
    return TA;
  elsif c = B then
    return TB;
  else
    return TC;
  end;
end;

-- queues

procedure free_line(p: line_t);
begin
  if freedn = LINES then
    error "freed queue overflow";
  end;
  freedn := freedn + 1;
  freed[freedn] := p;
end;

procedure pop_pointer(var p: line_t);
begin
  p := ptrq[ptrn];
  undefine ptrq[ptrn];
  ptrn := ptrn - 1;
end;

procedure attach_free(n: 1..DQ);
begin
  if freedn > 0 then
    dq[n].has_free := true;
    dq[n].free := freed[1];
    for i: 1..LINES - 1 do
      if i < freedn then
        freed[i] := freed[i + 1];
      end;
    end;
    undefine freed[freedn];
    freedn := freedn - 1;
  else
    dq[n].has_free := false;
  end;
end;

procedure decide(k: kind_t; l: lpa_t; p: line_t);
begin
  if dqn = DQ then
    error "decision queue overflow";
  end;
  dqn := dqn + 1;
  dq[dqn].kind := k;
  dq[dqn].lpa := l;
  dq[dqn].ptr := p;
  attach_free(dqn);
end;

procedure pop_operation();
begin
  if opq[1].op = WORD then
    words := words - 1;
  end;
  for i: 1..OPQ + DEPTH - 1 do
    if i < opn then
      opq[i] := opq[i + 1];
    end;
  end;
  undefine opq[opn];
  opn := opn - 1;
  released := false;
end;

-- table operations

procedure release(t: tag_t; p: line_t);
var
  hit: boolean;
begin
  hit := false;
  for w: way_t do
    if !hit & ways[w].valid then
      if ways[w].tag = t & ways[w].ptr = p then
        hit := true;
        if ways[w].count = 1 then
          undefine ways[w];
          ways[w].valid := false;
          free_line(p);
        else
          ways[w].count := ways[w].count - 1;
        end;
      end;
    end;
  end;
  if !hit then
    free_line(p);
  end;
end;

function match_way(t: tag_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].valid then
      if ways[w].tag = t then
        return w;
      end;
    end;
  end;
  return 0;
end;

function idle_entry(): 0..DEPTH;
begin
  for e: entry_t do
    if !tracker[e].busy then
      return e;
    end;
  end;
  return 0;
end;

function victim_way(): 0..WAYS;
begin
  for w: way_t do
    if !ways[w].valid then
      return w;
    end;
  end;
  for w: way_t do
    if ways[w].count = 1 then
      return w;
    end;
  end;
  return 0;
end;

function lookup_ready(): boolean;
begin
  if ptrn > 0 then
    return true;
  end;
  return match_way(tag_of(opq[1].content)) != 0 & idle_entry() != 0;
end;

-- checks

function holders(p: line_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for l: lpa_t do
    if mapped[l] then
      if map_ptr[l] = p then
        n := n + 1;
      end;
    end;
  end;
  for i: 1..OPQ + DEPTH do
    if i <= opn & !(i = 1 & released) then
      if opq[i].op = WORD then
        if opq[i].release then
          if opq[i].old_ptr = p then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  for e: entry_t do
    if tracker[e].busy then
      if tracker[e].ptr = p then
        n := n + 1;
      end;
    end;
  end;
  for i: 1..DQ do
    if i <= dqn then
      if dq[i].kind != FREEONLY then
        if dq[i].ptr = p then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function being_freed(p: line_t): boolean;
begin
  for i: 1..LINES do
    if i <= freedn then
      if freed[i] = p then
        return true;
      end;
    end;
  end;
  for i: 1..DQ do
    if i <= dqn then
      if dq[i].has_free then
        if dq[i].free = p then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function in_table(p: line_t): boolean;
begin
  for w: way_t do
    if ways[w].valid then
      if ways[w].ptr = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- transaction layer

ruleset l: lpa_t; c: content_t do
  rule "write"
    (c != ZERO | ZERO_WRITES) & !inflight[l] & ((c = ZERO & !mapped[l]) | words < OPQ)
  ==>
  begin
    inflight[l] := true;
    writing[l] := c;
    if c = ZERO then
      zero_dec[l] := true;
    end;
    if mapped[l] | c != ZERO then
      opn := opn + 1;
      words := words + 1;
      opq[opn].op := WORD;
      opq[opn].lpa := l;
      opq[opn].content := c;
      opq[opn].release := mapped[l];
      if mapped[l] then
        opq[opn].old_ptr := map_ptr[l];
        opq[opn].old_tag := tag_of(map_content[l]);
      end;
    end;
    mapped[l] := false;
    undefine map_ptr[l];
    undefine map_content[l];
  end;
end;

-- filter slice

rule "release"
  opn > 0 & opq[1].op = WORD & opq[1].release & !released
==>
begin
  release(opq[1].old_tag, opq[1].old_ptr);
  released := true;
  if opq[1].content = ZERO then
    pop_operation();
  end;
end;

rule "lookup"
  opn > 0 & opq[1].op = WORD & opq[1].content != ZERO & (released | !opq[1].release) & lookup_ready()
==>
var
  t: tag_t;
  w: 0..WAYS;
  e: 0..DEPTH;
  p: line_t;
begin
  t := tag_of(opq[1].content);
  w := match_way(t);
  e := idle_entry();
  if w != 0 & e != 0 then
    if ways[w].count = CMAX then
      error "count range too small";
    end;
    ways[w].count := ways[w].count + 1;
    tracker[e].busy := true;
    tracker[e].failed := false;
    tracker[e].ahead := dqn;
    tracker[e].ptr := ways[w].ptr;
    tracker[e].tag := t;
    tracker[e].lpa := opq[1].lpa;
    tracker[e].content := opq[1].content;
  elsif w != 0 then
    pop_pointer(p);
    decide(UNIQUE, opq[1].lpa, p);
  else
    pop_pointer(p);
    w := victim_way();
    if w != 0 then
      ways[w].valid := true;
      ways[w].tag := t;
      ways[w].ptr := p;
      ways[w].count := 1;
    end;
    decide(UNIQUE, opq[1].lpa, p);
  end;
  pop_operation();
end;

rule "giveback"
  opn > 0 & opq[1].op = OUTCOME & ptrn > 0
==>
var
  e: entry_t;
  p: line_t;
begin
  e := opq[1].entry;
  release(tracker[e].tag, tracker[e].ptr);
  pop_pointer(p);
  decide(UNIQUE, tracker[e].lpa, p);
  undefine tracker[e];
  tracker[e].busy := false;
  pop_operation();
end;

rule "free only"
  freedn > 0 & dqn < DQ & (opn = 0 | (opq[1].op = OUTCOME & ptrn = 0) | (opq[1].op = WORD & opq[1].content != ZERO & (released | !opq[1].release) & !lookup_ready()))
==>
begin
  dqn := dqn + 1;
  dq[dqn].kind := FREEONLY;
  attach_free(dqn);
end;

-- dram read path

ruleset e: entry_t; poison: boolean do
  rule "verify"
    tracker[e].busy & !tracker[e].failed & tracker[e].ahead = 0
  ==>
  begin
    if use[tracker[e].ptr] != LIVE then
      error "verify reads a line before its unique decision is accepted";
    end;
    if memory[tracker[e].ptr] = tracker[e].content & !poison then
      decide(DUPLICATE, tracker[e].lpa, tracker[e].ptr);
      undefine tracker[e];
      tracker[e].busy := false;
    else
      tracker[e].failed := true;
      opn := opn + 1;
      opq[opn].op := OUTCOME;
      opq[opn].entry := e;
    end;
  end;
end;

-- translation engine

ruleset p: line_t do
  rule "supply"
    use[p] = FREE & ptrn < FPQ
  ==>
  begin
    use[p] := LENT;
    ptrn := ptrn + 1;
    ptrq[ptrn] := p;
  end;
end;

rule "accept"
  dqn > 0
==>
var
  d: dec_r;
begin
  d := dq[1];
  for i: 1..DQ - 1 do
    if i < dqn then
      dq[i] := dq[i + 1];
    end;
  end;
  undefine dq[dqn];
  dqn := dqn - 1;
  for e: entry_t do
    if tracker[e].busy then
      if tracker[e].ahead > 0 then
        tracker[e].ahead := tracker[e].ahead - 1;
      end;
    end;
  end;

  if d.has_free then
    if use[d.free] != LIVE then
      error "freed line was not in use";
    end;
    for l: lpa_t do
      if mapped[l] then
        if map_ptr[l] = d.free then
          error "line freed while a logical line maps to it";
        end;
      end;
    end;
    for e: entry_t do
      if tracker[e].busy then
        if tracker[e].ptr = d.free then
          error "line freed while a verify against it is pending";
        end;
      end;
    end;
    use[d.free] := FREE;
    undefine memory[d.free];
  end;

  if d.kind != FREEONLY then
    if !inflight[d.lpa] | writing[d.lpa] = ZERO then
      error "decision for a logical line without a write";
    end;
    if d.kind = UNIQUE then
      if use[d.ptr] != LENT then
        error "unique decision names a line that the filter does not hold";
      end;
      use[d.ptr] := LIVE;
      memory[d.ptr] := writing[d.lpa];
    else
      if use[d.ptr] != LIVE then
        error "duplicate names a line that is not in use";
      end;
      if memory[d.ptr] != writing[d.lpa] then
        error "duplicate names a line with other data";
      end;
    end;
    mapped[d.lpa] := true;
    map_ptr[d.lpa] := d.ptr;
    map_content[d.lpa] := writing[d.lpa];
    inflight[d.lpa] := false;
    undefine writing[d.lpa];
  end;
end;

ruleset l: lpa_t do
  rule "accept zero"
    zero_dec[l]
  ==>
  begin
    zero_dec[l] := false;
    inflight[l] := false;
    undefine writing[l];
  end;
end;

startstate
begin
  undefine memory;
  undefine map_ptr;
  undefine map_content;
  undefine writing;
  undefine ways;
  undefine tracker;
  undefine ptrq;
  undefine opq;
  undefine freed;
  undefine dq;
  for p: line_t do
    use[p] := FREE;
  end;
  for l: lpa_t do
    mapped[l] := false;
    inflight[l] := false;
    zero_dec[l] := false;
  end;
  for w: way_t do
    ways[w].valid := false;
  end;
  for e: entry_t do
    tracker[e].busy := false;
  end;
  ptrn := 0;
  opn := 0;
  words := 0;
  released := false;
  freedn := 0;
  dqn := 0;
end;

-- properties

invariant "count equals holders"
  forall w: way_t do
    ways[w].valid -> ways[w].count = holders(ways[w].ptr)
  end;

invariant "a line out of the table has at most one holder"
  forall p: line_t do
    !in_table(p) -> holders(p) <= 1
  end;

invariant "no line is freed while held"
  forall p: line_t do
    being_freed(p) -> holders(p) = 0
  end;

invariant "no line leaks"
  forall p: line_t do
    (use[p] = LIVE & !being_freed(p)) -> holders(p) > 0
  end;

cover "eviction while a verify is pending"
  exists e: entry_t do tracker[e].busy & !in_table(tracker[e].ptr) end;

cover "giveback waits for a pointer"
  opn > 0 & opq[1].op = OUTCOME & ptrn = 0;

cover "lookup waits for a pointer after its release"
  opn > 0 & opq[1].op = WORD & opq[1].content != ZERO & released & !lookup_ready();

cover "verify failed"
  opn > 0 & opq[1].op = OUTCOME;
cover "match with the tracker full"
  opn > 0 & opq[1].op = WORD & opq[1].content != ZERO & (released | !opq[1].release) & match_way(tag_of(opq[1].content)) != 0 & idle_entry() = 0;
