-- Lock and fetch-op messages, one domain

-- Cores, one bank with its queue, release buffer and lock table, one lane
-- with its ordered LLC command queue, and one LLC port. Lines 0 and 1 are
-- lock lines and take only ACQ and REL. Lines 2 to 4 are data lines and take
-- only fetch-ops (CAS128 on line 2 only). Lines 0 to 2 share set 0, lines 3
-- and 4 share set 1.

const
  CORES: 3;
  LINES: 5;
  SETS: 2;
  WAYS: 2;
  EXPLICIT_MAX: 1;
  LOCK_LINES: 2;
  LANE_CREDITS: 3;
  COMMAND_DEPTH: 3;
  LLC_DEPTH: 1;

  -- Configuration: locks with fetch-ops on line 2, or fetch-ops on lines 2 to 4
  LOCKS: true;

  -- Switches for the deliberate counterexamples
  RESERVE: true;
  WATCHDOG: true;

type
  core_t: scalarset(CORES);
  line_t: 0..LINES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  value_t: 0..1;
  op_t: enum { ACQ, REL, ADD, CAS };
  answer_t: enum { LOCK_OK, REL_OK, REL_ERR, RETRY, OP_OK, TIMEOUT };
  command_kind_t: enum { READ, WRITE };
  flight_t: enum { DISPATCHED, READ_QUEUED, READ_SENT };

  core_state_t: record
    waiting: boolean;
    op: op_t;
    line: line_t;
    holds: boolean;
    lock: line_t;
  end;

  response_t: record
    valid: boolean;
    answer: answer_t;
  end;

  entry_t: record
    core: core_t;
    op: op_t;
    line: line_t;
  end;

  way_state_t: record
    valid: boolean;
    explicit: boolean;
    line: line_t;
    release_sent: boolean;
  end;

  flight_entry_t: record
    valid: boolean;
    state: flight_t;
    cas: boolean;
    line: line_t;
    way: way_t;
    expect: value_t;
  end;

  command_t: record
    kind: command_kind_t;
    core: core_t;
    last: boolean;
    data: value_t;
  end;

  flit_t: record
    read_valid: boolean;
    read_core: core_t;
    write_valid: boolean;
    write: command_t;
  end;

  memory_t: record
    value: value_t;
    partial: boolean;
  end;

var
  core: array[core_t] of core_state_t;
  response: array[core_t] of response_t;

  -- Bank
  queue: array[0..CORES-1] of entry_t;
  queue_count: 0..CORES;
  release_valid: boolean;
  release_core: core_t;
  release_line: line_t;
  table: array[set_t] of array[way_t] of way_state_t;
  credits: 0..LANE_CREDITS;

  -- Lane
  lane_input: array[0..LANE_CREDITS-1] of core_t;
  lane_input_count: 0..LANE_CREDITS;
  flight: array[core_t] of flight_entry_t;
  command: array[0..COMMAND_DEPTH-1] of command_t;
  command_count: 0..COMMAND_DEPTH;
  reserved: 0..COMMAND_DEPTH;

  -- LLC port
  llc: array[0..LLC_DEPTH-1] of flit_t;
  llc_count: 0..LLC_DEPTH;
  llc_address: array[core_t] of line_t;
  memory: array[line_t] of memory_t;

  -- Checker state, not hardware
  expect: array[line_t] of value_t;
  owner: array[line_t] of core_t;

function set_of(l: line_t): set_t;
begin
  if l > LOCK_LINES then
    return 1;
  end;
  return 0;
end;

function beats(cas: boolean): 1..2;
begin
  if cas then
    return 2;
  end;
  return 1;
end;

function entry_cost(op: op_t): 0..3;
begin
  if op = CAS then
    return 3;
  end;
  return 1;
end;

function explicit_count(s: set_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if table[s][w].valid & table[s][w].explicit then
      n := n + 1;
    end;
  end;
  return n;
end;

function hit(l: line_t): boolean;
begin
  return exists w: way_t do table[set_of(l)][w].valid & table[set_of(l)][w].line = l end;
end;

function hit_explicit(l: line_t): boolean;
begin
  return exists w: way_t do
    table[set_of(l)][w].valid & table[set_of(l)][w].line = l & table[set_of(l)][w].explicit
  end;
end;

function set_full(s: set_t): boolean;
begin
  return forall w: way_t do table[s][w].valid end;
end;

-- Decide whether the oldest request must wait
function blocked(e: entry_t): boolean;
begin
  if hit(e.line) | set_full(set_of(e.line)) then
    return true;
  end;
  return e.op = ACQ & explicit_count(set_of(e.line)) >= EXPLICIT_MAX;
end;

-- Decide whether it waits on an explicit lock, so a TIMEOUT is its expected outcome
function waits_on_lock(e: entry_t): boolean;
begin
  if hit_explicit(e.line) then
    return true;
  end;
  return e.op = ACQ & !hit(e.line) & explicit_count(set_of(e.line)) >= EXPLICIT_MAX;
end;

function free_places(): 0..COMMAND_DEPTH;
begin
  return COMMAND_DEPTH - command_count - reserved;
end;

-- Nothing but the watchdog can move the oldest request
function quiet(): boolean;
begin
  return !release_valid & lane_input_count = 0 & command_count = 0 & llc_count = 0
    & (forall c: core_t do !response[c].valid & (core[c].holds -> core[c].waiting) end)
    & (forall s: set_t do forall w: way_t do
         table[s][w].valid -> table[s][w].explicit
       end end);
end;

procedure answer(c: core_t; a: answer_t);
begin
  assert !response[c].valid "second answer to one request";
  response[c].valid := true;
  response[c].answer := a;
end;

procedure pop_queue();
begin
  for i: 0..CORES-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_command(k: command_kind_t; c: core_t; last: boolean; data: value_t);
begin
  assert command_count < COMMAND_DEPTH "LLC command queue overflow";
  command[command_count].kind := k;
  command[command_count].core := c;
  command[command_count].last := last;
  if k = WRITE then
    command[command_count].data := data;
  else
    undefine command[command_count].data;
  end;
  command_count := command_count + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMAND_DEPTH-1 do
    if i + 1 < command_count then
      command[i] := command[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command[command_count];
end;

-- Cores

ruleset c: core_t; o: op_t; l: line_t do
rule "core sends a request"
  !core[c].waiting & !response[c].valid
  & (o != ACQ | (l < LOCK_LINES & !core[c].holds))
  & (o != REL | (core[c].holds & l = core[c].lock))
  & ((o = ACQ | o = REL) -> LOCKS)
  & ((o = ADD | o = CAS) -> (l >= LOCK_LINES & (LOCKS -> l = LOCK_LINES)))
  -- Cut down: CAS128 only on line 2, to keep the run under five minutes
  & (o = CAS -> l = LOCK_LINES)
==>
begin
  core[c].waiting := true;
  core[c].op := o;
  core[c].line := l;
  if o = REL then
    if release_valid then
      answer(c, RETRY);
    else
      assert owner[l] = c "REL by a core that does not own the lock";
      release_valid := true;
      release_core := c;
      release_line := l;
    end;
  else
    assert queue_count < CORES "pending queue overflow";
    queue[queue_count].core := c;
    queue[queue_count].op := o;
    queue[queue_count].line := l;
    queue_count := queue_count + 1;
  end;
end;
end;

ruleset c: core_t do
rule "core takes its answer"
  response[c].valid
==>
begin
  assert core[c].waiting "answer without a request";
  switch core[c].op
  case ACQ:
    switch response[c].answer
    case LOCK_OK:
      assert owner[core[c].line] = c "LOCK_OK to a core that is not the owner";
      core[c].holds := true;
      core[c].lock := core[c].line;
    case TIMEOUT:
    else
      error "unexpected answer to ACQ";
    end;
  case REL:
    switch response[c].answer
    case REL_OK:
      core[c].holds := false;
      undefine core[c].lock;
    case RETRY:
    else
      error "unexpected answer to REL of a held lock";
    end;
  case ADD, CAS:
    if response[c].answer != OP_OK & response[c].answer != TIMEOUT then
      error "unexpected answer to a fetch-op";
    end;
  end;
  core[c].waiting := false;
  undefine core[c].op;
  undefine core[c].line;
  response[c].valid := false;
  undefine response[c].answer;
end;
end;

-- Bank

rule "bank grants the oldest request"
  queue_count > 0
  & !blocked(queue[0])
  & (queue[0].op = ACQ | credits >= entry_cost(queue[0].op))
==>
var e: entry_t; s: set_t; w: way_t; found: boolean;
begin
  e := queue[0];
  s := set_of(e.line);

  -- Allocate the lowest free way
  found := false;
  for v: way_t do
    if !found & !table[s][v].valid then
      found := true;
      w := v;
    end;
  end;
  table[s][w].valid := true;
  table[s][w].explicit := e.op = ACQ;
  table[s][w].line := e.line;
  table[s][w].release_sent := false;

  if e.op = ACQ then
    assert isundefined(owner[e.line]) "explicit lock granted to a second holder";
    owner[e.line] := e.core;
    answer(e.core, LOCK_OK);
  else
    assert !flight[e.core].valid "second operation of one core in flight";
    flight[e.core].valid := true;
    flight[e.core].state := DISPATCHED;
    flight[e.core].cas := e.op = CAS;
    flight[e.core].line := e.line;
    flight[e.core].way := w;
    flight[e.core].expect := expect[e.line];
    expect[e.line] := (expect[e.line] + 1) % 2;
    credits := credits - entry_cost(e.op);
    lane_input[lane_input_count] := e.core;
    lane_input_count := lane_input_count + 1;
  end;
  pop_queue();
end;

rule "bank serves the release buffer"
  release_valid
==>
var s: set_t; done: boolean;
begin
  s := set_of(release_line);
  done := false;
  for w: way_t do
    if table[s][w].valid & table[s][w].line = release_line & table[s][w].explicit then
      table[s][w].valid := false;
      undefine table[s][w];
      table[s][w].valid := false;
      done := true;
    end;
  end;
  if done then
    undefine owner[release_line];
    answer(release_core, REL_OK);
  else
    answer(release_core, REL_ERR);
  end;
  release_valid := false;
  undefine release_core;
  undefine release_line;
end;

ruleset s: set_t; w: way_t do
rule "bank takes a lane release"
  table[s][w].valid & !table[s][w].explicit & table[s][w].release_sent
==>
begin
  undefine table[s][w];
  table[s][w].valid := false;
end;
end;

rule "watchdog times out the oldest request"
  WATCHDOG & queue_count > 0 & blocked(queue[0]) & quiet()
==>
begin
  assert waits_on_lock(queue[0]) "request to a free line timed out";
  answer(queue[0].core, TIMEOUT);
  pop_queue();
end;

-- Lane

rule "lane queues a read"
  lane_input_count > 0
  & (RESERVE -> free_places() >= 1 + beats(flight[lane_input[0]].cas))
  & (!RESERVE -> command_count < COMMAND_DEPTH)
==>
var c: core_t;
begin
  c := lane_input[0];
  assert flight[c].valid & flight[c].state = DISPATCHED "unexpected dispatch";
  push_command(READ, c, false, 0);
  if RESERVE then
    reserved := reserved + beats(flight[c].cas);
  end;
  flight[c].state := READ_QUEUED;
  credits := credits + entry_cost(flight[c].cas ? CAS : ADD);
  for i: 0..LANE_CREDITS-1 do
    if i + 1 < lane_input_count then
      lane_input[i] := lane_input[i + 1];
    end;
  end;
  lane_input_count := lane_input_count - 1;
  undefine lane_input[lane_input_count];
end;

-- Send the oldest command, and the next one if it is of the other kind
rule "lane sends a flit"
  command_count > 0 & llc_count < LLC_DEPTH
==>
var f: flit_t; take: 1..2;
begin
  f.read_valid := false;
  f.write_valid := false;
  take := 1;
  if command_count > 1 & command[1].kind != command[0].kind then
    take := 2;
  end;
  for i: 0..1 do
    if i < take then
      if command[0].kind = READ then
        f.read_valid := true;
        f.read_core := command[0].core;
        assert flight[f.read_core].state = READ_QUEUED "read sent twice";
        flight[f.read_core].state := READ_SENT;
      else
        f.write_valid := true;
        f.write := command[0];
      end;
      pop_command();
    end;
  end;
  if !f.read_valid then
    undefine f.read_core;
  end;
  if !f.write_valid then
    undefine f.write;
  end;
  llc[llc_count] := f;
  llc_count := llc_count + 1;
end;

-- LLC port, in order, a flit's write before its read

procedure pop_flit();
begin
  for i: 0..LLC_DEPTH-1 do
    if i + 1 < llc_count then
      llc[i] := llc[i + 1];
    end;
  end;
  llc_count := llc_count - 1;
  undefine llc[llc_count];
end;

rule "LLC applies a write-back beat"
  llc_count > 0 & llc[0].write_valid
==>
var c: core_t; l: line_t;
begin
  c := llc[0].write.core;
  if isundefined(llc_address[c]) then
    error "write-back beat with no read address for its tag";
  end;
  l := llc_address[c];
  if llc[0].write.last then
    memory[l].value := llc[0].write.data;
    memory[l].partial := false;
    undefine llc_address[c];
  else
    assert !memory[l].partial "two first beats on one line";
    memory[l].partial := true;
  end;
  llc[0].write_valid := false;
  undefine llc[0].write;
  if !llc[0].read_valid then
    pop_flit();
  end;
end;

rule "LLC returns a read"
  llc_count > 0 & llc[0].read_valid & !llc[0].write_valid
  -- Without reservation the lane holds a return until its beats fit
  & (RESERVE | COMMAND_DEPTH - command_count >= beats(flight[llc[0].read_core].cas))
==>
var c: core_t; l: line_t; n: 1..2;
begin
  c := llc[0].read_core;
  assert flight[c].valid & flight[c].state = READ_SENT "unexpected LLC return";
  l := flight[c].line;
  assert isundefined(llc_address[c]) "tag reused before its last beat";
  llc_address[c] := l;

  -- Check the value against the previous operation on the line
  assert !memory[l].partial "read between the two beats of a CAS128";
  assert memory[l].value = flight[c].expect "read misses the previous write-back";

  -- Queue the write-back beats, then release the way
  n := beats(flight[c].cas);
  if RESERVE then
    reserved := reserved - n;
  end;
  if n = 2 then
    push_command(WRITE, c, false, (memory[l].value + 1) % 2);
  end;
  push_command(WRITE, c, true, (memory[l].value + 1) % 2);
  table[set_of(l)][flight[c].way].release_sent := true;
  answer(c, OP_OK);
  undefine flight[c];
  flight[c].valid := false;
  pop_flit();
end;

startstate "reset"
begin
  for c: core_t do
    core[c].waiting := false;
    core[c].holds := false;
    undefine core[c].op;
    undefine core[c].line;
    undefine core[c].lock;
    response[c].valid := false;
    undefine response[c].answer;
    undefine flight[c];
    flight[c].valid := false;
    undefine llc_address[c];
  end;
  undefine queue;
  queue_count := 0;
  release_valid := false;
  undefine release_core;
  undefine release_line;
  for s: set_t do
    for w: way_t do
      undefine table[s][w];
      table[s][w].valid := false;
    end;
  end;
  credits := LANE_CREDITS;
  undefine lane_input;
  lane_input_count := 0;
  undefine command;
  command_count := 0;
  reserved := 0;
  undefine llc;
  llc_count := 0;
  for l: line_t do
    memory[l].value := 0;
    memory[l].partial := false;
    expect[l] := 0;
    undefine owner[l];
  end;
end;

-- Ownership
invariant "one valid way per line"
  forall s: set_t do forall v: way_t do forall w: way_t do
    (v < w & table[s][v].valid & table[s][w].valid) -> table[s][v].line != table[s][w].line
  end end end;

invariant "explicit locks within the limit"
  forall s: set_t do explicit_count(s) <= EXPLICIT_MAX end;

-- A core that has sent its REL may lose the lock before the answer arrives
invariant "one holder per explicit lock"
  forall c: core_t do
    (core[c].holds & !(core[c].waiting & core[c].op = REL)) -> owner[core[c].lock] = c
  end;

-- Deadlock: every core can always get back to idle
liveness "cores can finish"
  forall c: core_t do !core[c].waiting & !core[c].holds end;
