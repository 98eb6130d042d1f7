-- Bank lookup pipeline, cycle by cycle

-- One domain and one lock-table set of the bank. Each firing of rule "cycle"
-- is one clock cycle. Inputs per cycle: at most one request from the bank
-- input register (the ingress staging has already serialized the two ports),
-- any set of lane releases and one lane dispatch credit.

const
  WAYS: 2;
  EXPLICIT_MAX: 1;
  LINES: 2;
  HEAD_DEPTH: 2;
  QUEUE_DEPTH: 2;
  REL_BOUND: 6;

  -- Switches for the deliberate counterexamples
  BYPASS: true;
  KEEP_CURRENT: true;
  REL_REQUESTS: true;

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  tag_t: 0..LINES;
  slot_t: 0..HEAD_DEPTH-1;
  who_t: 0..HEAD_DEPTH;
  count_t: 0..HEAD_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t: 0..REL_BOUND;
  kind_t: enum { ACQ, FOP };
  lookup_state_t: enum { LK_WAIT, LK_BUSY, LK_DONE };
  hold_t: enum { FREE, HELD_LOCK, HELD_OP };

  entry_t: record
    kind: kind_t;
    line: line_t;
  end;

  head_t: record
    valid: boolean;
    entry: entry_t;
    lookup: lookup_state_t;
    hit: boolean;
    way: way_t;
  end;

  release_buffer_t: record
    valid: boolean;
    line: line_t;
    lookup: lookup_state_t;
    hit: boolean;
    way: way_t;
    age: age_t;
  end;

  lookup_t: record
    valid: boolean;
    who: who_t;
    line: line_t;
    read_tag: array[way_t] of tag_t;
  end;

  alloc_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
  end;

var
  -- Bank input register (cycle 3)
  in_valid: boolean;
  in_release: boolean;
  in_entry: entry_t;

  -- Pending queue and its SRAM read toward the head buffer
  queue: array[0..QUEUE_DEPTH-1] of entry_t;
  queue_count: queue_count_t;
  queue_read_valid: boolean;
  queue_read: entry_t;

  -- Head buffer, fixed slots, age order in head_order
  head: array[slot_t] of head_t;
  head_order: array[slot_t] of slot_t;
  head_count: count_t;

  -- Release buffer, one entry
  release_buffer: release_buffer_t;

  -- Lock-row read register, the compare runs one cycle after the read
  lookup: lookup_t;
  alloc_last: alloc_t;
  prefer_release: boolean;

  -- Lock table row: valid and kind in flops, tags in the SRAM
  way_valid: array[way_t] of boolean;
  way_explicit: array[way_t] of boolean;
  way_tag: array[way_t] of tag_t;

  -- Checker state, not hardware
  hold: array[line_t] of hold_t;
  released_last: array[line_t] of boolean;

-- Count explicit locks in the row
function explicit_count(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if way_valid[w] & way_explicit[w] then
      n := n + 1;
    end;
  end;
  return n;
end;

function row_full(): boolean;
begin
  return forall w: way_t do way_valid[w] end;
end;

-- Decide whether a head entry with a finished lookup must wait
-- A hit on a way released since the lookup is a miss, and an ACQ then
-- still needs room under the explicit-lock limit.
function blocked(h: head_t): boolean;
begin
  if h.hit then
    if way_valid[h.way] then
      return true;
    end;
  elsif row_full() then
    return true;
  end;
  return h.entry.kind = ACQ & explicit_count() >= EXPLICIT_MAX;
end;

-- Pick the lowest free way
function free_way(): way_t;
begin
  for w: way_t do
    if !way_valid[w] then
      return w;
    end;
  end;
  error "no free way";
end;

function entries_in_bank(): 0..QUEUE_DEPTH + HEAD_DEPTH + 2;
var n: 0..QUEUE_DEPTH + HEAD_DEPTH + 2;
begin
  n := queue_count + head_count;
  if queue_read_valid then
    n := n + 1;
  end;
  if in_valid & !in_release then
    n := n + 1;
  end;
  return n;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if !head[s].valid then
      return s;
    end;
  end;
  error "no free head slot";
end;

procedure clear_head(s: slot_t);
begin
  head[s].valid := false;
  undefine head[s].entry;
  undefine head[s].lookup;
  undefine head[s].hit;
  undefine head[s].way;
end;

procedure fill_head(e: entry_t);
var s: slot_t;
begin
  s := free_slot();
  head[s].valid := true;
  head[s].entry := e;
  head[s].lookup := LK_WAIT;
  undefine head[s].hit;
  undefine head[s].way;
  head_order[head_count] := s;
  head_count := head_count + 1;
end;

-- Remove the oldest head entry
procedure pop_oldest();
var s: slot_t;
begin
  s := head_order[0];
  clear_head(s);
  for i: slot_t do
    if i + 1 < head_count then
      head_order[i] := head_order[i + 1];
    end;
  end;
  head_count := head_count - 1;
  undefine head_order[head_count];
end;

ruleset request: 0..3 * LINES; release_mask: 0..(1 << WAYS) - 1; credit: boolean do
rule "cycle"
  -- Lane releases only for ways that hold an operation in flight
  (forall w: way_t do
     ((release_mask >> w) & 1) = 1 -> (way_valid[w] & !way_explicit[w])
   end)
  -- The ingress answers RETRY rather than overfill the queue or release buffer
  & (request = 0
     | (request > 2 * LINES & REL_REQUESTS & !release_buffer.valid & !(in_valid & in_release))
     | (request <= 2 * LINES & entries_in_bank() < QUEUE_DEPTH + HEAD_DEPTH))
==>
var
  release_fire: boolean;
  release_ok: boolean;
  grant: boolean;
  grant_slot: slot_t;
  alloc_now: alloc_t;
  oldest: head_t;
  tag_seen: array[way_t] of tag_t;
  valid_seen: array[way_t] of boolean;
  hits: 0..WAYS;
  hit_way: way_t;
  new_entry: entry_t;
  chose_release: boolean;
  head_waiting: boolean;
  read_slot: slot_t;
  released_now: array[line_t] of boolean;
  start_free: 0..HEAD_DEPTH;
  queue_was_empty: boolean;
begin
  -- Note the head slots free at the start of the cycle
  start_free := HEAD_DEPTH - head_count;
  if queue_read_valid then
    start_free := start_free - 1;
  end;
  queue_was_empty := queue_count = 0 & !queue_read_valid;

  -- Give the dispatch register to a REL answer first
  release_fire := release_buffer.valid & release_buffer.lookup = LK_DONE;

  -- Grant the oldest head if its line is free
  grant := false;
  alloc_now.valid := false;
  undefine alloc_now.way;
  undefine alloc_now.line;
  if head_count > 0 then
    grant_slot := head_order[0];
    oldest := head[grant_slot];
    if oldest.lookup = LK_DONE & credit & !release_fire & !blocked(oldest) then
      grant := true;
    end;

    -- Check the release-and-grant loop
    if oldest.lookup = LK_DONE & released_last[oldest.entry.line] then
      assert (oldest.hit & !way_valid[oldest.way]) | (!oldest.hit & !row_full())
        "released line not seen free by its waiting head";
      if credit & !release_fire
         & !(oldest.entry.kind = ACQ & explicit_count() >= EXPLICIT_MAX) then
        assert grant "released line not granted in the next cycle";
      end;
    end;
  end;

  if grant then
    -- Check ownership and per-line order at the grant
    assert hold[oldest.entry.line] = FREE "line granted twice";
    alloc_now.valid := true;
    alloc_now.way := free_way();
    alloc_now.line := oldest.entry.line;
  end;

  -- Compare the lock row read in the previous cycle
  if lookup.valid then
    for w: way_t do
      tag_seen[w] := lookup.read_tag[w];
      valid_seen[w] := way_valid[w];
    end;
    if BYPASS then
      if alloc_last.valid then
        tag_seen[alloc_last.way] := alloc_last.line;
      end;
      if alloc_now.valid then
        tag_seen[alloc_now.way] := alloc_now.line;
        valid_seen[alloc_now.way] := true;
      end;
    end;
    hits := 0;
    for w: way_t do
      if valid_seen[w] & tag_seen[w] = lookup.line then
        hits := hits + 1;
        hit_way := w;
      end;
    end;
    assert hits <= 1 "two ways hit one line";
    if lookup.who = HEAD_DEPTH then
      release_buffer.lookup := LK_DONE;
      release_buffer.hit := hits = 1;
      if hits = 1 then
        release_buffer.way := hit_way;
      end;
    else
      head[lookup.who].lookup := LK_DONE;
      head[lookup.who].hit := hits = 1;
      if hits = 1 then
        head[lookup.who].way := hit_way;
      end;
    end;
    lookup.valid := false;
    undefine lookup.who;
    undefine lookup.line;
    undefine lookup.read_tag;
  end;

  -- Keep finished lookups current against this cycle's allocation
  if KEEP_CURRENT & alloc_now.valid then
    for s: slot_t do
      if head[s].valid & head[s].lookup = LK_DONE & !(grant & s = grant_slot) then
        if head[s].entry.line = alloc_now.line then
          head[s].hit := true;
          head[s].way := alloc_now.way;
        elsif head[s].hit & head[s].way = alloc_now.way then
          head[s].hit := false;
          undefine head[s].way;
        end;
      end;
    end;
  end;

  -- Issue one lock-row read, alternating heads and the release buffer
  head_waiting := false;
  for i: slot_t do
    if !head_waiting & i < head_count then
      if head[head_order[i]].lookup = LK_WAIT then
        head_waiting := true;
        read_slot := head_order[i];
      end;
    end;
  end;
  chose_release := false;
  if release_buffer.valid & release_buffer.lookup = LK_WAIT then
    chose_release := !head_waiting | prefer_release;
  end;
  if chose_release | head_waiting then
    lookup.valid := true;
    for w: way_t do
      lookup.read_tag[w] := way_tag[w];
    end;
    if chose_release then
      lookup.who := HEAD_DEPTH;
      lookup.line := release_buffer.line;
      release_buffer.lookup := LK_BUSY;
    else
      lookup.who := read_slot;
      lookup.line := head[read_slot].entry.line;
      head[read_slot].lookup := LK_BUSY;
    end;
    if release_buffer.valid & release_buffer.lookup != LK_DONE & head_waiting then
      prefer_release := !chose_release;
    end;
  end;

  -- Apply lane releases and the REL answer as flop clears
  for l: line_t do
    released_now[l] := false;
  end;
  for w: way_t do
    if ((release_mask >> w) & 1) = 1 then
      assert way_tag[w] != LINES "release of a way never written";
      assert hold[way_tag[w]] = HELD_OP "lane release of a line not in flight";
      hold[way_tag[w]] := FREE;
      released_now[way_tag[w]] := true;
      way_valid[w] := false;
      undefine way_explicit[w];
    end;
  end;
  if release_fire then
    release_ok := release_buffer.hit;
    if release_ok then
      release_ok := way_valid[release_buffer.way] & way_explicit[release_buffer.way];
    end;
    assert release_ok = (hold[release_buffer.line] = HELD_LOCK) "wrong REL answer";
    if release_ok then
      way_valid[release_buffer.way] := false;
      undefine way_explicit[release_buffer.way];
      hold[release_buffer.line] := FREE;
      released_now[release_buffer.line] := true;
    end;
    release_buffer.valid := false;
    undefine release_buffer.line;
    undefine release_buffer.lookup;
    undefine release_buffer.hit;
    undefine release_buffer.way;
    undefine release_buffer.age;
  elsif release_buffer.valid then
    assert release_buffer.age < REL_BOUND "REL waits too long";
    release_buffer.age := release_buffer.age + 1;
  end;

  -- Allocate at grant, the tag write is seen by reads from the next cycle
  if grant then
    way_valid[alloc_now.way] := true;
    way_explicit[alloc_now.way] := oldest.entry.kind = ACQ;
    way_tag[alloc_now.way] := alloc_now.line;
    if oldest.entry.kind = ACQ then
      hold[alloc_now.line] := HELD_LOCK;
    else
      hold[alloc_now.line] := HELD_OP;
    end;
    pop_oldest();
  end;
  alloc_last := alloc_now;
  for l: line_t do
    released_last[l] := released_now[l];
  end;

  -- Move the queue read into the head buffer
  if queue_read_valid then
    fill_head(queue_read);
    queue_read_valid := false;
    undefine queue_read;
  end;

  -- Start a queue read when a slot was free at the start of the cycle
  if queue_count > 0 & start_free > 0 then
    queue_read_valid := true;
    queue_read := queue[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;

  -- Steer the input register to the release buffer, a head slot or the queue
  if in_valid then
    if in_release then
      release_buffer.valid := true;
      release_buffer.line := in_entry.line;
      release_buffer.lookup := LK_WAIT;
      release_buffer.age := 0;
    elsif queue_was_empty & start_free > 0 then
      fill_head(in_entry);
    else
      assert queue_count < QUEUE_DEPTH "pending queue overflow";
      queue[queue_count] := in_entry;
      queue_count := queue_count + 1;
    end;
  end;

  -- Take the next request into the input register
  in_valid := request != 0;
  if request = 0 then
    undefine in_release;
    undefine in_entry;
  else
    in_release := request > 2 * LINES;
    if request <= LINES then
      new_entry.kind := ACQ;
      new_entry.line := request - 1;
    elsif request <= 2 * LINES then
      new_entry.kind := FOP;
      new_entry.line := request - LINES - 1;
    else
      new_entry.kind := ACQ;
      new_entry.line := request - 2 * LINES - 1;
    end;
    in_entry := new_entry;
    if in_release then
      undefine in_entry.kind;
    end;
  end;
end;
end;

-- Start empty, with any tags left in the SRAM
ruleset tag0: tag_t; tag1: tag_t do
startstate "reset"
begin
  in_valid := false;
  undefine in_release;
  undefine in_entry;
  undefine queue;
  queue_count := 0;
  queue_read_valid := false;
  undefine queue_read;
  for s: slot_t do
    clear_head(s);
  end;
  undefine head_order;
  head_count := 0;
  release_buffer.valid := false;
  undefine release_buffer.line;
  undefine release_buffer.lookup;
  undefine release_buffer.hit;
  undefine release_buffer.way;
  undefine release_buffer.age;
  lookup.valid := false;
  undefine lookup.who;
  undefine lookup.line;
  undefine lookup.read_tag;
  alloc_last.valid := false;
  undefine alloc_last.way;
  undefine alloc_last.line;
  prefer_release := false;
  for w: way_t do
    way_valid[w] := false;
    undefine way_explicit[w];
  end;
  way_tag[0] := tag0;
  way_tag[1] := tag1;
  for l: line_t do
    hold[l] := FREE;
    released_last[l] := false;
  end;
end;
end;

-- Design review O3: one line never has two valid ways
invariant "no duplicate tag in a row"
  forall v: way_t do forall w: way_t do
    (v < w & way_valid[v] & way_valid[w]) -> way_tag[v] != way_tag[w]
  end end;

-- Lock table agrees with the granted holders
invariant "lock table matches holders"
  forall l: line_t do
    (hold[l] != FREE) = (exists w: way_t do way_valid[w] & way_tag[w] = l end)
  end;

invariant "explicit locks within the limit"
  explicit_count() <= EXPLICIT_MAX;
