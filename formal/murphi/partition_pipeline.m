-- ============================================================================
-- partition_pipeline.m
-- Cycle model of one lock bank and its waiter pool
-- ============================================================================

const
  REQUESTERS   : 3;
  WINDOW_DEPTH : 2;
  MERGE_LIMIT  : 2;
  POOL_SIZE    : 4;
  RECORD_DEPTH : 2;
  WRITE_DEPTH  : 2;
  COUNTER_MOD  : 4;

  -- Plan as written, one fault each
  PLAN_LIST     : false;
  PLAN_HANDOVER : false;
  PLAN_ROOM     : false;

  -- Faults that show the checks can fail: 1 no forwarding,
  -- 2 youngest entry issues first, 3 combined sum counts requesters,
  -- 4 write bound leaves out the entries freed before the update
  FAULT         : 0;

  LOCK    : 0;
  COUNTER : 1;

type
  requester_t : 0..REQUESTERS-1;
  -- 0 is no request, 1 + 3r + c is requester r with choice c
  lane_t      : 0..3*REQUESTERS;
  choice_t    : 0..2;
  -- no arrival, one on lane 0, or one on each lane from two requesters
  arrival_t   : 0..3*REQUESTERS + 3*REQUESTERS*3*(REQUESTERS-1);
  word_t      : 0..1;
  entry_t     : 0..POOL_SIZE-1;
  link_t      : 0..POOL_SIZE;
  value_t     : 0..COUNTER_MOD-1;
  member_t    : 0..MERGE_LIMIT-1;
  members_t   : 0..MERGE_LIMIT;
  slot_t      : 0..WINDOW_DEPTH-1;
  record_t    : 0..RECORD_DEPTH-1;
  write_t     : 0..WRITE_DEPTH-1;
  need_t      : 0..MERGE_LIMIT+1;
  limit_t     : 0..POOL_SIZE+2;

  op_t     : enum { FETCH_ADD, READ_ACQUIRE, WRITE_ACQUIRE, READ_RELEASE, WRITE_RELEASE, WAKE };
  -- ERR is the ERROR status, whose name Murphi reserves
  status_t : enum { GRANT, RELEASED, RETRY, ERR };
  phase_t  : enum { IDLE, ADD_WAIT, READ_WAIT, READ_HOLD, WRITE_WAIT, WRITE_HOLD,
                    READ_RELEASING, WRITE_RELEASING };
  hold_t   : enum { FREE, READER, WRITER };
  walk_t   : enum { WALK_IDLE, WALK_READ, WALK_STEP, WALK_FLIGHT };

  lock_word_t : record
    value   : value_t;
    writer  : boolean;
    owner   : requester_t;
    waiters : boolean;
    waking  : boolean;
    head    : entry_t;
    tail    : entry_t;
  end;

  waiter_t : record
    requester : requester_t;
    writer    : boolean;
    next      : link_t;
  end;

  window_entry_t : record
    valid  : boolean;
    op     : op_t;
    word   : word_t;
    count  : members_t;
    member : array [member_t] of requester_t;
  end;

  stage_entry_t : record
    valid  : boolean;
    op     : op_t;
    word   : word_t;
    count  : members_t;
    member : array [member_t] of requester_t;
    data   : lock_word_t;
    entry  : entry_t;
    waiter : waiter_t;
  end;

  grant_t : record
    requester : requester_t;
    status    : status_t;
    value     : value_t;
  end;

  grant_record_t : record
    count : members_t;
    grant : array [member_t] of grant_t;
  end;

  pool_write_t : record
    entry     : entry_t;
    link_only : boolean;
    data      : waiter_t;
  end;

  fifo_t : record
    count : 0..REQUESTERS;
    who   : array [requester_t] of requester_t;
  end;

var
  -- bank and its pipeline
  bank          : array [word_t] of lock_word_t;
  window        : array [slot_t] of window_entry_t;
  read_stage    : stage_entry_t;
  forward_valid : boolean;
  forward_word  : word_t;
  forward_data  : lock_word_t;

  -- splitter record queue
  records       : array [record_t] of grant_record_t;
  record_count  : 0..RECORD_DEPTH;

  -- waiter pool, free map and pool write queue
  pool          : array [entry_t] of waiter_t;
  allocated     : array [entry_t] of boolean;
  other_held    : boolean;
  writes        : array [write_t] of pool_write_t;
  write_count   : 0..WRITE_DEPTH;

  -- wake walk
  walk_state    : walk_t;
  walk_entry    : entry_t;
  walk_first    : boolean;
  walk_waiter   : waiter_t;

  -- requesters and checker state
  phase         : array [requester_t] of phase_t;
  hold          : array [requester_t] of hold_t;
  expected      : array [requester_t] of value_t;
  counter       : value_t;
  arrivals      : array [word_t] of fifo_t;
  queued        : fifo_t;

-- ============================================================================
-- Checker helpers
-- ============================================================================

function addend(r : requester_t) : value_t;
begin
  return r + 1;
end;

function readers() : 0..REQUESTERS;
var n : 0..REQUESTERS;
begin
  n := 0;
  for r : requester_t do
    if hold[r] = READER then n := n + 1; endif;
  endfor;
  return n;
end;

function writers() : 0..REQUESTERS;
var n : 0..REQUESTERS;
begin
  n := 0;
  for r : requester_t do
    if hold[r] = WRITER then n := n + 1; endif;
  endfor;
  return n;
end;

procedure fifo_push(var f : fifo_t; r : requester_t);
begin
  f.who[f.count] := r;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f : fifo_t; r : requester_t);
begin
  assert f.count > 0 "step for a request that is not pending";
  assert f.who[0] = r "steps out of arrival order";
  for i : requester_t do
    if i < f.count - 1 then f.who[i] := f.who[i + 1]; endif;
  endfor;
  undefine f.who[f.count - 1];
  f.count := f.count - 1;
end;

-- ============================================================================
-- Pool helpers
-- ============================================================================

function available() : 0..POOL_SIZE;
var n : 0..POOL_SIZE;
begin
  n := 0;
  for e : entry_t do
    if !allocated[e] then n := n + 1; endif;
  endfor;
  if other_held then return n - 1; endif;
  return n;
end;

function first_free() : entry_t;
begin
  for e : entry_t do
    if !allocated[e] then return e; endif;
  endfor;
  error "pool has no free entry";
end;

procedure release_entry(e : entry_t);
begin
  allocated[e] := false;
  undefine pool[e];
end;

procedure push_write(e : entry_t; link_only : boolean; data : waiter_t);
begin
  assert write_count < WRITE_DEPTH "pool write queue overflow drops a waiter";
  writes[write_count].entry     := e;
  writes[write_count].link_only := link_only;
  writes[write_count].data      := data;
  write_count := write_count + 1;
end;

function write_pending(e : entry_t) : boolean;
begin
  for i : write_t do
    if i < write_count then
      if writes[i].entry = e then return true; endif;
    endif;
  endfor;
  return false;
end;

-- Pool writes of a step that can take at most the given number of entries
function write_need(op : op_t; count : members_t; entries : limit_t) : need_t;
var n : members_t;
begin
  if op != READ_ACQUIRE & op != WRITE_ACQUIRE then return 0; endif;
  if PLAN_ROOM & op = WRITE_ACQUIRE then return 0; endif;
  if entries < count then n := entries; else n := count; endif;
  -- the classic list also rewrites the old tail's next pointer
  if PLAN_LIST & n > 0 then return n + 1; endif;
  return n;
end;

-- Most entries that a step issued now can take at its update next cycle.
-- The pool has no ready queues, so an entry freed by the wake step in its
-- update (the head, and the tail when the list empties) can be taken by the
-- next update at once, where the RTL refills one ready entry per cycle.
function entry_limit() : limit_t;
begin
  if read_stage.valid & FAULT != 4 then
    if read_stage.op = WAKE then return available() + 2; endif;
  endif;
  return available();
end;

-- ============================================================================
-- Update stage
-- ============================================================================

procedure add_grant(var out : grant_record_t; r : requester_t; status : status_t; v : value_t);
begin
  out.grant[out.count].requester := r;
  out.grant[out.count].status    := status;
  out.grant[out.count].value     := v;
  out.count := out.count + 1;
end;

procedure grant_reader(var w : lock_word_t; var out : grant_record_t; r : requester_t);
begin
  expected[r] := readers();
  add_grant(out, r, GRANT, w.value);
  w.value := w.value + 1;
  hold[r] := READER;
end;

procedure grant_writer(var w : lock_word_t; var out : grant_record_t; r : requester_t);
begin
  expected[r] := 0;
  add_grant(out, r, GRANT, 0);
  w.writer := true;
  w.owner  := r;
  hold[r]  := WRITER;
end;

procedure start_walk(var w : lock_word_t);
begin
  assert walk_state = WALK_IDLE "walk started twice";
  walk_state := WALK_READ;
  walk_entry := w.head;
  walk_first := true;
  if PLAN_HANDOVER then w.waking := true; endif;
end;

procedure end_walk(var w : lock_word_t);
begin
  w.waking := false;
  walk_state := WALK_IDLE;
  undefine walk_entry;
  undefine walk_first;
  undefine walk_waiter;
end;

procedure empty_list(var w : lock_word_t);
begin
  w.waiters := false;
  undefine w.head;
  undefine w.tail;
end;

-- Append one waiter. The caller has already failed the grant condition.
procedure append(var w : lock_word_t; var out : grant_record_t; r : requester_t;
                 is_writer : boolean; var step_entry : link_t);
var e : entry_t;
    t : entry_t;
    d : waiter_t;
begin
  d.requester := r;
  d.writer    := is_writer;

  if PLAN_LIST then
    -- classic list: written with no successor, then linked from the old tail
    if available() < 1 then
      add_grant(out, r, RETRY, 0);
      return;
    endif;
    e := first_free();
    allocated[e] := true;
    d.next := POOL_SIZE;
    if !w.waiters then
      w.head := e;
      w.waiters := true;
      push_write(e, false, d);
    elsif step_entry = w.tail then
      -- the old tail was written in this step, so its queued write takes the link
      for i : write_t do
        if i < write_count then
          if writes[i].entry = w.tail & !writes[i].link_only then
            writes[i].data.next := e;
          endif;
        endif;
      endfor;
      push_write(e, false, d);
    else
      push_write(e, false, d);
      d.next := e;
      push_write(w.tail, true, d);
    endif;
    w.tail := e;
    step_entry := e;

  else
    -- pre-allocated tail: the waiter goes into the tail with its final next
    if !w.waiters then
      if available() < 2 then
        add_grant(out, r, RETRY, 0);
        return;
      endif;
      e := first_free();
      allocated[e] := true;
      t := first_free();
      allocated[t] := true;
      w.head := e;
      w.waiters := true;
    else
      if available() < 1 then
        add_grant(out, r, RETRY, 0);
        return;
      endif;
      e := w.tail;
      t := first_free();
      allocated[t] := true;
    endif;
    d.next := t;
    push_write(e, false, d);
    w.tail := t;
  endif;

  fifo_push(queued, r);
end;

procedure wake_step(var w : lock_word_t; var out : grant_record_t);
var d : waiter_t;
    advance : boolean;
    finish : boolean;
begin
  d := read_stage.waiter;
  assert walk_state = WALK_FLIGHT "wake step without a walk";
  assert w.waiters & w.head = read_stage.entry "wake step off the list head";
  assert queued.count > 0 "woken waiter was never queued";
  assert queued.who[0] = d.requester "waiters woken out of order";

  advance := false;
  finish  := false;
  if !d.writer then
    grant_reader(w, out, d.requester);
    if !PLAN_HANDOVER then w.waking := true; endif;
    advance := true;
  elsif w.value = 0 & (!PLAN_HANDOVER | walk_first) then
    grant_writer(w, out, d.requester);
    advance := true;
    finish  := true;
  else
    finish  := true;
  endif;

  if advance then
    fifo_pop(queued, d.requester);
    release_entry(read_stage.entry);
    if PLAN_LIST then
      if d.next = POOL_SIZE then
        empty_list(w);
        finish := true;
      else
        w.head := d.next;
      endif;
    else
      if d.next = w.tail then
        release_entry(w.tail);
        empty_list(w);
        finish := true;
      else
        w.head := d.next;
      endif;
    endif;
  endif;

  if finish then
    end_walk(w);
  else
    walk_state := WALK_READ;
    walk_entry := w.head;
    walk_first := false;
    undefine walk_waiter;
  endif;
end;

procedure update();
var w : lock_word_t;
    out : grant_record_t;
    m : requester_t;
    step_entry : link_t;
begin
  if forward_valid & forward_word = read_stage.word & FAULT != 1 then
    w := forward_data;
  else
    w := read_stage.data;
  endif;
  undefine out;
  out.count := 0;
  step_entry := POOL_SIZE;

  if read_stage.op != WAKE then
    for i : member_t do
      if i < read_stage.count then fifo_pop(arrivals[read_stage.word], read_stage.member[i]); endif;
    endfor;
  endif;

  switch read_stage.op

  case FETCH_ADD:
    for i : member_t do
      if i < read_stage.count then
        m := read_stage.member[i];
        add_grant(out, m, GRANT, w.value);
        if FAULT = 3 then
          w.value := (w.value + 1) % COUNTER_MOD;
        else
          w.value := (w.value + addend(m)) % COUNTER_MOD;
        endif;
      endif;
    endfor;

  case READ_ACQUIRE:
    for i : member_t do
      if i < read_stage.count then
        m := read_stage.member[i];
        if !w.writer & (!w.waiters | w.waking) then
          grant_reader(w, out, m);
        else
          append(w, out, m, false, step_entry);
        endif;
      endif;
    endfor;

  case WRITE_ACQUIRE:
    m := read_stage.member[0];
    if w.value = 0 & !w.writer & !w.waiters then
      grant_writer(w, out, m);
    else
      append(w, out, m, true, step_entry);
    endif;

  case READ_RELEASE:
    m := read_stage.member[0];
    if w.value = 0 | w.writer then
      add_grant(out, m, ERR, 0);
    else
      expected[m] := readers();
      add_grant(out, m, RELEASED, w.value);
      w.value := w.value - 1;
      hold[m] := FREE;
      if w.value = 0 & w.waiters & !w.waking then start_walk(w); endif;
    endif;

  case WRITE_RELEASE:
    m := read_stage.member[0];
    if !w.writer then
      add_grant(out, m, ERR, 0);
    elsif w.owner != m then
      add_grant(out, m, ERR, 0);
    else
      add_grant(out, m, RELEASED, w.value);
      w.writer := false;
      undefine w.owner;
      hold[m] := FREE;
      if w.waiters then start_walk(w); endif;
    endif;

  case WAKE:
    wake_step(w, out);

  endswitch;

  bank[read_stage.word] := w;
  forward_valid := true;
  forward_word  := read_stage.word;
  forward_data  := w;

  if out.count > 0 then
    assert record_count < RECORD_DEPTH "record queue overflow drops a grant";
    records[record_count] := out;
    record_count := record_count + 1;
  endif;
end;

-- ============================================================================
-- Splitter and requesters
-- ============================================================================

procedure deliver(g : grant_t);
var r : requester_t;
begin
  r := g.requester;
  switch phase[r]
  case ADD_WAIT:
    assert g.status = GRANT "unexpected response to FETCH_ADD";
    assert g.value = expected[r] "FETCH_ADD value differs from the sequential result";
    phase[r] := IDLE;
  case READ_WAIT:
    if g.status = GRANT then
      assert g.value = expected[r] "reader granted with a wrong count";
      phase[r] := READ_HOLD;
    elsif g.status = RETRY then
      phase[r] := IDLE;
    else
      error "unexpected response to READ_ACQUIRE";
    endif;
  case WRITE_WAIT:
    if g.status = GRANT then
      assert g.value = 0 "writer granted with a nonzero value";
      phase[r] := WRITE_HOLD;
    elsif g.status = RETRY then
      phase[r] := IDLE;
    else
      error "unexpected response to WRITE_ACQUIRE";
    endif;
  case READ_RELEASING:
    assert g.status = RELEASED "unexpected response to READ_RELEASE";
    assert g.value = expected[r] "read release with a wrong count";
    phase[r] := IDLE;
  case WRITE_RELEASING:
    assert g.status = RELEASED "unexpected response to WRITE_RELEASE";
    phase[r] := IDLE;
  else
    error "response without a request";
  endswitch;
  undefine expected[r];
end;

procedure split();
begin
  for i : member_t do
    if i < records[0].count then deliver(records[0].grant[i]); endif;
  endfor;
  for i : record_t do
    if i < record_count - 1 then records[i] := records[i + 1]; endif;
  endfor;
  undefine records[record_count - 1];
  record_count := record_count - 1;
end;

function sender(l : lane_t) : requester_t;
begin
  return (l - 1) / 3;
end;

function first_lane(a : arrival_t) : lane_t;
begin
  if a <= 3*REQUESTERS then return a; endif;
  return 1 + (a - 3*REQUESTERS - 1) / (3*(REQUESTERS-1));
end;

function second_lane(a : arrival_t) : lane_t;
var k : 0..3*(REQUESTERS-1)-1;
begin
  if a <= 3*REQUESTERS then return 0; endif;
  k := (a - 3*REQUESTERS - 1) % (3*(REQUESTERS-1));
  return 1 + 3*((sender(first_lane(a)) + 1 + k / 3) % REQUESTERS) + k % 3;
end;

function can_send(l : lane_t) : boolean;
begin
  if l = 0 then return true; endif;
  switch phase[sender(l)]
  case IDLE:
    return true;
  case READ_HOLD, WRITE_HOLD:
    return (l - 1) % 3 = 0;
  else
    return false;
  endswitch;
end;

-- ============================================================================
-- Combining window
-- ============================================================================

function window_count() : 0..WINDOW_DEPTH;
var n : 0..WINDOW_DEPTH;
begin
  n := 0;
  for i : slot_t do
    if window[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure remove_entry(k : slot_t);
begin
  for i : slot_t do
    if i >= k & i < WINDOW_DEPTH - 1 then window[i] := window[i + 1]; endif;
  endfor;
  undefine window[WINDOW_DEPTH - 1];
  window[WINDOW_DEPTH - 1].valid := false;
end;

-- Merge into the youngest same-word entry or allocate one
procedure arrive(r : requester_t; choice : choice_t);
var op : op_t;
    word : word_t;
    youngest : 0..WINDOW_DEPTH;
    n : 0..WINDOW_DEPTH;
begin
  switch phase[r]
  case READ_HOLD:
    op := READ_RELEASE;
  case WRITE_HOLD:
    op := WRITE_RELEASE;
  else
    if choice = 0 then
      op := READ_ACQUIRE;
    elsif choice = 1 then
      op := WRITE_ACQUIRE;
    else
      op := FETCH_ADD;
    endif;
  endswitch;
  if op = FETCH_ADD then word := COUNTER; else word := LOCK; endif;

  youngest := WINDOW_DEPTH;
  for i : slot_t do
    if window[i].valid & window[i].word = word then youngest := i; endif;
  endfor;
  n := window_count();

  if youngest < WINDOW_DEPTH & (op = FETCH_ADD | op = READ_ACQUIRE) &
     window[youngest].op = op & window[youngest].count < MERGE_LIMIT then
    window[youngest].member[window[youngest].count] := r;
    window[youngest].count := window[youngest].count + 1;
  elsif n < WINDOW_DEPTH then
    undefine window[n];
    window[n].valid  := true;
    window[n].op     := op;
    window[n].word   := word;
    window[n].count  := 1;
    window[n].member[0] := r;
  else
    -- window full: the request stays in its lane buffer
    return;
  endif;

  fifo_push(arrivals[word], r);
  switch op
  case FETCH_ADD:
    phase[r] := ADD_WAIT;
    expected[r] := counter;
    counter := (counter + addend(r)) % COUNTER_MOD;
  case READ_ACQUIRE:
    phase[r] := READ_WAIT;
  case WRITE_ACQUIRE:
    phase[r] := WRITE_WAIT;
  case READ_RELEASE:
    phase[r] := READ_RELEASING;
  case WRITE_RELEASE:
    phase[r] := WRITE_RELEASING;
  endswitch;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(arrival : arrival_t; stall : boolean; busy : boolean);
var issue : stage_entry_t;
    in_flight_records : 0..1;
    in_flight_writes : need_t;
    record_room : boolean;
    limit : limit_t;
    need : need_t;
    older : boolean;
    issued : 0..WINDOW_DEPTH;
    ready : boolean;
    k : slot_t;
begin
  -- issue select, on the state at the start of the cycle
  undefine issue;
  issue.valid := false;
  issued := WINDOW_DEPTH;
  in_flight_records := 0;
  in_flight_writes := 0;
  if read_stage.valid then
    in_flight_records := 1;
    -- the step in its update takes no more than the free entries
    in_flight_writes := write_need(read_stage.op, read_stage.count, available());
  endif;
  record_room := record_count + in_flight_records + 1 <= RECORD_DEPTH;
  limit := entry_limit();

  if walk_state = WALK_STEP then
    -- wake steps go ahead of the window
    if record_room then
      issue.valid  := true;
      issue.op     := WAKE;
      issue.word   := LOCK;
      issue.count  := 0;
      issue.data   := bank[LOCK];
      issue.entry  := walk_entry;
      issue.waiter := walk_waiter;
      walk_state  := WALK_FLIGHT;
    endif;
  else
    for n : slot_t do
      if FAULT = 2 then k := WINDOW_DEPTH - 1 - n; else k := n; endif;
      if !issue.valid & window[k].valid then
        older := false;
        for j : slot_t do
          if j < k & window[j].word = window[k].word & FAULT != 2 then older := true; endif;
        endfor;
        -- fits when its acquires or the entries it can take fit
        need := write_need(window[k].op, window[k].count, limit);
        if !older & record_room & write_count + in_flight_writes + need <= WRITE_DEPTH then
          issue.valid  := true;
          issue.op     := window[k].op;
          issue.word   := window[k].word;
          issue.count  := window[k].count;
          issue.member := window[k].member;
          issue.data   := bank[window[k].word];
          issued := k;
        endif;
      endif;
    endfor;
  endif;

  -- pool port: the walk read goes ahead of the write queue
  if !busy then
    if walk_state = WALK_READ then
      if PLAN_LIST then
        ready := write_count = 0;
      else
        ready := !write_pending(walk_entry);
      endif;
    else
      ready := false;
    endif;
    if ready then
      assert !isundefined(pool[walk_entry].requester) "walk read an unwritten entry";
      walk_waiter := pool[walk_entry];
      walk_state  := WALK_STEP;
    elsif write_count > 0 then
      if writes[0].link_only then
        pool[writes[0].entry].next := writes[0].data.next;
      else
        pool[writes[0].entry] := writes[0].data;
      endif;
      for i : write_t do
        if i < write_count - 1 then writes[i] := writes[i + 1]; endif;
      endfor;
      undefine writes[write_count - 1];
      write_count := write_count - 1;
    endif;
  endif;

  -- splitter, two grant lanes
  if record_count > 0 & !stall then
    split();
  endif;

  -- update stage
  if read_stage.valid then
    update();
  else
    forward_valid := false;
    undefine forward_word;
    undefine forward_data;
  endif;

  -- window, then arrivals in lane order
  if issued < WINDOW_DEPTH then remove_entry(issued); endif;
  if first_lane(arrival) != 0 then
    arrive(sender(first_lane(arrival)), (first_lane(arrival) - 1) % 3);
  endif;
  if second_lane(arrival) != 0 then
    arrive(sender(second_lane(arrival)), (second_lane(arrival) - 1) % 3);
  endif;

  read_stage := issue;
end;

-- ============================================================================
-- Startstate and rules
-- ============================================================================

ruleset held : boolean do
  startstate "reset"
  begin
    for w : word_t do
      undefine bank[w];
      bank[w].value := 0;
    endfor;
    bank[LOCK].writer  := false;
    bank[LOCK].waiters := false;
    bank[LOCK].waking  := false;

    for i : slot_t do
      undefine window[i];
      window[i].valid := false;
    endfor;
    undefine read_stage;
    read_stage.valid := false;
    forward_valid := false;
    undefine forward_word;
    undefine forward_data;

    undefine records;
    record_count := 0;
    undefine pool;
    for e : entry_t do allocated[e] := false; endfor;
    -- another bank's list may hold one pool entry throughout
    other_held := held;
    undefine writes;
    write_count := 0;

    walk_state := WALK_IDLE;
    undefine walk_entry;
    undefine walk_first;
    undefine walk_waiter;

    for r : requester_t do
      phase[r] := IDLE;
      hold[r]  := FREE;
    endfor;
    undefine expected;
    counter := 0;
    for w : word_t do
      undefine arrivals[w];
      arrivals[w].count := 0;
    endfor;
    undefine queued;
    queued.count := 0;
  end;
end;

ruleset arrival : arrival_t; stall : boolean; busy : boolean do
  rule "cycle"
    (!stall | record_count > 0) &
    -- another bank may hold the single-port pool in any cycle
    (!busy | write_count > 0 | walk_state = WALK_READ) &
    can_send(first_lane(arrival)) & can_send(second_lane(arrival))
  ==>
  begin
    cycle(arrival, stall, busy);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one writer at most"
  writers() <= 1;

invariant "writer and reader together"
  !(writers() = 1 & readers() > 0);

invariant "count equals read holders"
  bank[LOCK].value = readers();

invariant "writer flag names the holder"
  bank[LOCK].writer = (writers() = 1) &
  (bank[LOCK].writer -> hold[bank[LOCK].owner] = WRITER);

invariant "waiter lost"
  bank[LOCK].waiters = (queued.count > 0);

invariant "waiters stranded on a free lock"
  !(bank[LOCK].waiters & bank[LOCK].value = 0 & !bank[LOCK].writer & walk_state = WALK_IDLE);

-- One property for all requesters, which implies the property for each
liveness "every request answered"
  forall r : requester_t do
    phase[r] = IDLE | phase[r] = READ_HOLD | phase[r] = WRITE_HOLD
  endforall;

cover "two requesters merged"
  exists i : slot_t do window[i].valid & window[i].count = 2 endexists;

cover "update forwarded from the previous cycle"
  read_stage.valid & forward_valid & forward_word = read_stage.word;

cover "two waiters queued"
  queued.count = 2;

cover "acquire answered RETRY"
  exists i : record_t do
    i < record_count & records[i].grant[0].status = RETRY
  endexists;

cover "pool write queue full"
  write_count = WRITE_DEPTH;

cover "walk waits for a pending write"
  walk_state = WALK_READ & write_count > 0;

cover "walk grants a writer"
  read_stage.valid & read_stage.op = WAKE & read_stage.waiter.writer;
