-- Flow-engine pipeline, cycle by cycle

const
  FLOWS : 2;
  SLOTS : 4;
  CORES : 2;
  BURST : 2;
  EVENTS : 4;
  EVENTS_FLOW1 : 3;
  DROPS : 1;

  -- variants, all true for the design as specified
  ONE_AHEAD_BYPASS : true;
  TWO_AHEAD_BYPASS : true;
  WRITEBACK_ONLY_WHEN_MORE : true;
  EMPTYING_DISPATCH_KEEPS_TAIL : true;
  RETURN_SETS_TAIL : true;
  COMPLETE_APPENDS : true;
  LIST_CHECK : true;
  STATE_CHECKS : true;
  WRITEBACK_KEEPS_BINDING : true;

  -- stop at the first enqueue this many cycles after an emptying dispatch
  WITNESS : 0;

type
  flow_t : 0..FLOWS-1;
  slot_t : 0..SLOTS-1;
  pointer_t : 0..SLOTS;
  core_t : 0..CORES-1;
  core_or_none_t : 0..CORES;
  burst_t : 0..BURST;
  pending_t : 0..SLOTS;
  event_t : 0..EVENTS;
  drops_t : 0..DROPS;

  ready_index_t : 0..2*FLOWS-1;

  flow_state_t : enum { IDLE, READY, BOUND };
  op_t : enum { OP_NONE, OP_ENQUEUE, OP_DISPATCH, OP_WRITEBACK, OP_COMPLETE, OP_RETURN };
  phase_t : enum { FREE, POPPED, DISPATCHING, WALKING, READING, WB_OWED, HELD };

  entry_t : record
    state : flow_state_t;
    owner : core_t;
    head : pointer_t;
    tail : pointer_t;
    pending : pending_t;
  end;

  stage_t : record
    op : op_t;
    flow : flow_t;
    core : core_t;
    slot : pointer_t;
    last : slot_t;
    count : burst_t;
    entry : entry_t;
    link_valid : boolean;
    link_slot : slot_t;
    link_next : pointer_t;
    append : boolean;
    resp_head : pointer_t;
    resp_count : burst_t;
    resp_more : boolean;
  end;

  assembler_t : record
    phase : phase_t;
    flow : flow_t;
    first : slot_t;
    count : burst_t;
    more : boolean;
    base : event_t;
    walked : burst_t;
    current : pointer_t;
    last : slot_t;
    new_head : pointer_t;
    dropped : boolean;
  end;

  read_t : record
    valid : boolean;
    core : core_t;
    slot : slot_t;
    next : pointer_t;
  end;

  splice_t : record
    valid : boolean;
    first : slot_t;
    last : slot_t;
    count : burst_t;
  end;

var
  -- flow table, one bank
  table : array [flow_t] of entry_t;

  -- pipeline registers, s4 holds the result of the operation two ahead
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  s4 : stage_t;

  -- link memory and free list
  next : array [slot_t] of pointer_t;
  never_used : pending_t;
  free_head : pointer_t;
  free_tail : pointer_t;
  free_count : pending_t;
  splice : array [core_t] of splice_t;

  -- ready list, with room for a flow appended twice by a broken variant
  ready : array [ready_index_t] of flow_t;
  ready_count : 0..2*FLOWS;

  -- assemblers, one in-flight record a core
  asm : array [core_t] of assembler_t;
  read_return : read_t;
  drops_left : drops_t;
  finished : boolean;

  -- checker state
  slot_flow : array [slot_t] of flow_t;
  slot_event : array [slot_t] of event_t;
  enqueued : array [flow_t] of event_t;
  dispatched : array [flow_t] of event_t;
  consumed : array [flow_t] of event_t;

-- Shared functions

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.op := OP_NONE;
end;

function pipeline_empty() : boolean;
begin
  return s1.op = OP_NONE & s2.op = OP_NONE & s3.op = OP_NONE;
end;

function in_ready_list(f : flow_t) : boolean;
begin
  for i : ready_index_t do
    if i < ready_count & ready[i] = f then
      return true;
    endif;
  endfor;
  return false;
end;

function popped_by_any(f : flow_t) : boolean;
begin
  for c : core_t do
    if asm[c].phase = POPPED & asm[c].flow = f then
      return true;
    endif;
  endfor;
  return false;
end;

function holder_count(f : flow_t) : 0..CORES;
var n : 0..CORES;
begin
  n := 0;
  for c : core_t do
    if asm[c].phase != FREE & asm[c].phase != POPPED & asm[c].phase != DISPATCHING
       & asm[c].flow = f then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function head_is_stale(f : flow_t) : boolean;
begin
  for c : core_t do
    if (asm[c].phase = DISPATCHING | asm[c].phase = WB_OWED
        | ((asm[c].phase = WALKING | asm[c].phase = READING) & asm[c].more))
       & asm[c].flow = f then
      return true;
    endif;
  endfor;
  return false;
end;

function event_limit(f : flow_t) : event_t;
begin
  if f = 0 then return EVENTS; else return EVENTS_FLOW1; endif;
end;

-- Operation entering S0

function can_enter(op : op_t; arg : core_t) : boolean;
begin
  switch op
  case OP_NONE:
    return arg = 0;
  case OP_ENQUEUE:
    return arg < FLOWS & enqueued[arg] < event_limit(arg)
           & (never_used < SLOTS | free_count > 0);
  case OP_DISPATCH:
    return asm[arg].phase = POPPED;
  case OP_WRITEBACK:
    return asm[arg].phase = WB_OWED;
  case OP_COMPLETE:
    return asm[arg].phase = HELD & !splice[arg].valid;
  case OP_RETURN:
    return asm[arg].phase = HELD & asm[arg].dropped;
  endswitch;
  return false;
end;

-- S2 computation, with the same-flow bypass

procedure compute_s2(var s : stage_t; ahead1 : stage_t; ahead2 : stage_t);
var e : entry_t;
    k : burst_t;
begin
  e := s.entry;
  if TWO_AHEAD_BYPASS & ahead2.op != OP_NONE & ahead2.flow = s.flow then
    e := ahead2.entry;
  endif;
  if ONE_AHEAD_BYPASS & ahead1.op != OP_NONE & ahead1.flow = s.flow then
    e := ahead1.entry;
  endif;

  s.link_valid := false;
  s.append := false;

  switch s.op
  case OP_ENQUEUE:
    assert e.pending < SLOTS "flow list overflow";
    if e.pending = 0 then
      e.head := s.slot;
    else
      assert e.tail != SLOTS "enqueue found a list without a tail";
      s.link_valid := true;
      s.link_slot := e.tail;
      s.link_next := s.slot;
    endif;
    e.tail := s.slot;
    e.pending := e.pending + 1;
    if e.state = IDLE then
      e.state := READY;
      s.append := true;
    endif;

  case OP_DISPATCH:
    assert !STATE_CHECKS | e.state = READY "dispatch of a flow that is not ready";
    assert e.pending > 0 "dispatch of an empty flow";
    assert e.head != SLOTS "dispatch found no head";
    if e.pending < BURST then k := e.pending; else k := BURST; endif;
    s.resp_head := e.head;
    s.resp_count := k;
    s.resp_more := k < e.pending;
    e.state := BOUND;
    e.owner := s.core;
    if k = e.pending then
      e.pending := 0;
      if !EMPTYING_DISPATCH_KEEPS_TAIL then
        e.tail := SLOTS;
      endif;
    else
      e.pending := e.pending - k;
    endif;

  case OP_WRITEBACK:
    assert e.state = BOUND "write-back to a flow that is not bound";
    e.head := s.slot;
    if !WRITEBACK_KEEPS_BINDING then
      e.state := READY;
      s.append := true;
    endif;

  case OP_COMPLETE:
    assert !STATE_CHECKS | (e.state = BOUND & e.owner = s.core) "completion from a core that does not hold the flow";
    undefine e.owner;
    if e.pending > 0 then
      e.state := READY;
      s.append := COMPLETE_APPENDS;
    else
      e.state := IDLE;
    endif;

  case OP_RETURN:
    assert !STATE_CHECKS | (e.state = BOUND & e.owner = s.core) "return from a core that does not hold the flow";
    undefine e.owner;
    if e.pending != 0 then
      assert e.head != SLOTS "return found no head";
      s.link_valid := true;
      s.link_slot := s.last;
      s.link_next := e.head;
    elsif RETURN_SETS_TAIL then
      e.tail := s.last;
    endif;
    e.head := s.slot;
    e.pending := e.pending + s.count;
    e.state := READY;
    s.append := true;
  endswitch;

  s.entry := e;
end;

-- Quiescent list check

function lists_consistent() : boolean;
var p : pointer_t;
    total : 0..SLOTS * 3;
begin
  total := (SLOTS - never_used) + free_count;

  -- walk the free list
  p := free_head;
  for i : 1..SLOTS do
    if i <= free_count then
      if p = SLOTS then return false; endif;
      if !isundefined(slot_flow[p]) then return false; endif;
      if i = free_count & p != free_tail then return false; endif;
      p := next[p];
    endif;
  endfor;

  for f : flow_t do
    total := total + table[f].pending;
    if table[f].state = IDLE & (table[f].pending != 0 | in_ready_list(f)) then
      return false;
    endif;
    if table[f].state = READY & !(in_ready_list(f) | popped_by_any(f)) then
      return false;
    endif;
    if table[f].state = BOUND & holder_count(f) != 1 then
      return false;
    endif;
    if table[f].state != BOUND & holder_count(f) != 0 then
      return false;
    endif;

    -- walk the flow list unless its head waits for a write-back
    if !head_is_stale(f) then
      if table[f].pending != enqueued[f] - dispatched[f] then return false; endif;
      p := table[f].head;
      for i : 1..SLOTS do
        if i <= table[f].pending then
          if p = SLOTS then return false; endif;
          if isundefined(slot_flow[p]) then return false; endif;
          if slot_flow[p] != f | slot_event[p] != dispatched[f] + i - 1 then
            return false;
          endif;
          if i = table[f].pending & p != table[f].tail then return false; endif;
          p := next[p];
        endif;
      endfor;
    endif;
  endfor;

  for c : core_t do
    if asm[c].phase != FREE & asm[c].phase != POPPED & asm[c].phase != DISPATCHING then
      total := total + asm[c].count;
    endif;
    if splice[c].valid then
      total := total + splice[c].count;
    endif;
  endfor;
  return total = SLOTS;
end;

function all_done() : boolean;
begin
  for f : flow_t do
    if consumed[f] != event_limit(f) then return false; endif;
  endfor;
  for c : core_t do
    if asm[c].phase != FREE | splice[c].valid then return false; endif;
  endfor;
  return pipeline_empty() & s4.op = OP_NONE;
end;

startstate
begin
  for f : flow_t do
    table[f].state := IDLE;
    undefine table[f].owner;
    table[f].head := SLOTS;
    table[f].tail := SLOTS;
    table[f].pending := 0;
    enqueued[f] := 0;
    dispatched[f] := 0;
    consumed[f] := 0;
  endfor;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  for s : slot_t do
    next[s] := SLOTS;
    undefine slot_flow[s];
    undefine slot_event[s];
  endfor;
  never_used := 0;
  free_head := SLOTS;
  free_tail := SLOTS;
  free_count := 0;
  undefine ready;
  ready_count := 0;
  for c : core_t do
    undefine asm[c];
    asm[c].phase := FREE;
    asm[c].dropped := false;
    undefine splice[c];
    splice[c].valid := false;
  endfor;
  undefine read_return;
  read_return.valid := false;
  drops_left := DROPS;
  finished := false;
end;

-- One clock cycle: an operation enters S0, a walk read may issue, an
-- assembler may pop the ready list

ruleset op : op_t; arg : core_t; walker : core_or_none_t; popper : core_or_none_t do
rule "cycle"
  can_enter(op, arg)
  & (walker = CORES | asm[walker].phase = WALKING)
  & (popper = CORES | (asm[popper].phase = FREE & !asm[popper].dropped & ready_count > 0))
==>
var
  new_s1 : stage_t;
  new_s3 : stage_t;
  new_table_flow : flow_t;
  write_table : boolean;
  link_busy : boolean;
  alloc_slot : slot_t;
  new_read : read_t;
  popped : flow_t;
  splicer : core_or_none_t;
begin
  -- compute S2 from start-of-cycle registers
  new_s3 := s2;
  write_table := false;
  if s2.op != OP_NONE then
    compute_s2(new_s3, s3, s4);
    write_table := true;
    new_table_flow := s2.flow;
  endif;

  -- issue S3 responses
  link_busy := false;
  if s3.op != OP_NONE & s3.link_valid then
    link_busy := true;
  endif;
  if s3.op = OP_DISPATCH then
    alias assembler : asm[s3.core] do
      assert assembler.phase = DISPATCHING & assembler.flow = s3.flow "dispatch response for no dispatch";
      assert !STATE_CHECKS | holder_count(s3.flow) = 0 "flow bound to two cores";
      assembler.first := s3.resp_head;
      assembler.count := s3.resp_count;
      assembler.more := s3.resp_more;
      assembler.base := dispatched[s3.flow];
      dispatched[s3.flow] := dispatched[s3.flow] + s3.resp_count;
      assembler.walked := 0;
      assembler.current := s3.resp_head;
      assembler.phase := WALKING;
    endalias;
  endif;

  -- return the walk read issued last cycle
  if read_return.valid then
    alias assembler : asm[read_return.core] do
      assert assembler.phase = READING "walk data for no walk";
      assert !isundefined(slot_flow[read_return.slot]) "walk read a free slot";
      assert slot_flow[read_return.slot] = assembler.flow
             & slot_event[read_return.slot] = assembler.base + assembler.walked
             "walk read an event out of order";
      assembler.walked := assembler.walked + 1;
      if assembler.walked < assembler.count then
        assert read_return.next != SLOTS "walk followed an unwritten pointer";
        assembler.current := read_return.next;
        assembler.phase := WALKING;
      else
        assembler.last := read_return.slot;
        undefine assembler.current;
        if assembler.more | !WRITEBACK_ONLY_WHEN_MORE then
          assembler.new_head := read_return.next;
          assembler.phase := WB_OWED;
        else
          assembler.phase := HELD;
        endif;
      endif;
    endalias;
  endif;

  -- issue a walk read against start-of-cycle memory
  undefine new_read;
  new_read.valid := false;
  if walker != CORES then
    alias assembler : asm[walker] do
      new_read.valid := true;
      new_read.core := walker;
      new_read.slot := assembler.current;
      new_read.next := next[assembler.current];
      assembler.phase := READING;
    endalias;
  endif;

  -- take the operation into S0 and read the table
  clear_stage(new_s1);
  new_s1.op := op;
  switch op
  case OP_NONE:
    clear_stage(new_s1);
  case OP_ENQUEUE:
    new_s1.flow := arg;
    if never_used < SLOTS then
      alloc_slot := never_used;
      never_used := never_used + 1;
    else
      alloc_slot := free_head;
      free_count := free_count - 1;
      if free_count = 0 then
        free_head := SLOTS;
        free_tail := SLOTS;
      else
        free_head := next[alloc_slot];
      endif;
    endif;
    assert isundefined(slot_flow[alloc_slot]) "slot allocated twice";
    slot_flow[alloc_slot] := arg;
    slot_event[alloc_slot] := enqueued[arg];
    enqueued[arg] := enqueued[arg] + 1;
    next[alloc_slot] := SLOTS;
    new_s1.slot := alloc_slot;
  case OP_DISPATCH:
    new_s1.flow := asm[arg].flow;
    new_s1.core := arg;
    asm[arg].phase := DISPATCHING;
  case OP_WRITEBACK:
    new_s1.flow := asm[arg].flow;
    new_s1.core := arg;
    new_s1.slot := asm[arg].new_head;
    undefine asm[arg].new_head;
    asm[arg].phase := HELD;
  case OP_COMPLETE:
    alias assembler : asm[arg] do
      assert consumed[assembler.flow] = assembler.base "burst completed out of order";
      consumed[assembler.flow] := consumed[assembler.flow] + assembler.count;
      new_s1.flow := assembler.flow;
      new_s1.core := arg;
      splice[arg].valid := true;
      splice[arg].first := assembler.first;
      splice[arg].last := assembler.last;
      splice[arg].count := assembler.count;
      undefine assembler;
      assembler.phase := FREE;
      assembler.dropped := false;
    endalias;
  case OP_RETURN:
    alias assembler : asm[arg] do
      assert dispatched[assembler.flow] = assembler.base + assembler.count "return of a burst that is not the last dispatched";
      dispatched[assembler.flow] := assembler.base;
      new_s1.flow := assembler.flow;
      new_s1.core := arg;
      new_s1.slot := assembler.first;
      new_s1.last := assembler.last;
      new_s1.count := assembler.count;
      undefine assembler;
      assembler.phase := FREE;
      assembler.dropped := false;
    endalias;
  endswitch;
  if op != OP_NONE then
    new_s1.entry := table[new_s1.flow];
  endif;

  -- pop the head of the ready list
  if popper != CORES then
    popped := ready[0];
    for i : ready_index_t do
      if i + 1 < ready_count then
        ready[i] := ready[i + 1];
      endif;
    endfor;
    undefine ready[ready_count - 1];
    ready_count := ready_count - 1;
    asm[popper].phase := POPPED;
    asm[popper].flow := popped;
  endif;

  -- splice one completed chain onto the free list
  splicer := CORES;
  for c : core_t do
    if splicer = CORES & splice[c].valid then splicer := c; endif;
  endfor;
  if splicer != CORES & !link_busy then
    alias chain : splice[splicer] do
      if free_count = 0 then
        free_head := chain.first;
      else
        next[free_tail] := chain.first;
      endif;
      free_tail := chain.last;
      free_count := free_count + chain.count;

      -- A chain of up to two slots is first and last, so BURST must stay 2.
      undefine slot_flow[chain.first];
      undefine slot_event[chain.first];
      undefine slot_flow[chain.last];
      undefine slot_event[chain.last];
      undefine chain;
      chain.valid := false;
    endalias;
  endif;

  -- write the link memory from S3
  if link_busy then
    next[s3.link_slot] := s3.link_next;
  endif;

  -- append from S3
  if s3.op != OP_NONE & s3.append then
    assert !STATE_CHECKS | (!in_ready_list(s3.flow) & !popped_by_any(s3.flow)) "flow appended twice";
    ready[ready_count] := s3.flow;
    ready_count := ready_count + 1;
  endif;

  -- write the table at the end of S2
  if write_table then
    table[new_table_flow] := new_s3.entry;
  endif;

  -- advance the pipeline
  clear_stage(s4);
  if s3.op != OP_NONE then
    s4.op := s3.op;
    s4.flow := s3.flow;
    s4.entry := s3.entry;
  endif;
  s3 := new_s3;
  s2 := s1;
  s1 := new_s1;
  read_return := new_read;
end;
end;

-- Link of a core goes down

ruleset c : core_t do
rule "drop"
  drops_left > 0 & !asm[c].dropped & asm[c].phase != FREE
==>
begin
  asm[c].dropped := true;
  drops_left := drops_left - 1;
end;
end;

-- Toggle at the end so that only a stuck state has no successor

rule "finish"
  all_done()
==>
begin
  finished := !finished;
end;

invariant "one holder per flow"
  forall f : flow_t do holder_count(f) <= 1 endforall;

invariant "lists consistent when the pipeline is empty"
  !LIST_CHECK | !(pipeline_empty() & !read_return.valid) | lists_consistent();

-- Enqueue in S2 behind a dispatch that took every pending event

function enqueue_after_emptying(n : 1..3) : boolean;
begin
  if s2.op != OP_ENQUEUE then
    return false;
  endif;
  switch n
  case 1:
    return s3.op = OP_DISPATCH & s3.flow = s2.flow & !s3.resp_more;
  case 2:
    return s4.op = OP_DISPATCH & s4.flow = s2.flow & s4.entry.pending = 0
           & !(s3.op != OP_NONE & s3.flow = s2.flow);
  else
    return s2.entry.state = BOUND & s2.entry.pending = 0
           & !(s3.op != OP_NONE & s3.flow = s2.flow)
           & !(s4.op != OP_NONE & s4.flow = s2.flow);
  endswitch;
end;

invariant "witness"
  WITNESS = 0 | !enqueue_after_emptying(WITNESS);

cover "enqueue one cycle after an emptying dispatch"
  enqueue_after_emptying(1);

cover "enqueue two cycles after an emptying dispatch"
  enqueue_after_emptying(2);

cover "enqueue three or more cycles after an emptying dispatch"
  enqueue_after_emptying(3);

cover "write-back one cycle after an enqueue"
  s2.op = OP_WRITEBACK & s3.op = OP_ENQUEUE & s3.flow = s2.flow;

cover "return onto a non-empty flow"
  s2.op = OP_RETURN & s3.op = OP_ENQUEUE & s3.flow = s2.flow;
