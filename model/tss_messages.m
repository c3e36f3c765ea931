const
  CORE_COUNT: 3;
  DESC_COUNT: 3;
  ENTRY_COUNT: 2;
  WAY_COUNT: 2;
  ANSWER_DEPTH: 4;

  -- ordered B quadruples the states and takes the run past five minutes
  ORDERED_TAG_B: false;

  -- proposed changes to the specification, false where it stands as written
  FREED_SKIPS_RETRY: true;
  QUEUE_ORDERED_JOINS: true;
  GRANT_ORDER_FREE: true;

type
  Core: scalarset(CORE_COUNT);
  Desc: scalarset(DESC_COUNT);
  Way: 0..WAY_COUNT-1;
  Slot: 0..ENTRY_COUNT-1;
  Count: 0..CORE_COUNT;

  Flow: enum {ORDERED_A, ATOMIC_A, ORDERED_B, ATOMIC_B, UNTAGGED};
  Opcode: enum {OPCODE_SWITCH, OPCODE_GET_WORK, OPCODE_RELEASE};
  Phase: enum {IDLE, PORT, ACTIVE, PARKED};
  Park: enum {PARK_NOT_HOLDER, PARK_WAIT, PARK_FULL, PARK_SELECTED};
  Operation: enum {JOIN, LEAVE, PROMOTE};
  Answer: enum {HOLDER, MEMBER, WAIT, FULL, FREED, PROMOTED, NOT_HOLDER, NO_MATCH, DONE};
  LeaveStep: enum {LEAVE_NONE, LEAVE_PENDING, LEAVE_ISSUED, PROMOTE_PENDING, PROMOTE_ISSUED, LEAVE_DONE, LEAVE_REFUSED};
  JoinStep: enum {JOIN_NONE, JOIN_PENDING, JOIN_ISSUED, JOIN_DONE};

  CoreState: record
    phase: Phase;
    opcode: Opcode;
    target: Flow;
    park: Park;
    held: boolean;
    desc: Desc;
    flow: Flow;
    waiting: boolean;
    resume: boolean;
  end;

  Entry: record
    core: Core;
    old: Flow;
    new: Flow;
    retry: boolean;
    leave: LeaveStep;
    head: Desc;
    last: boolean;
    next: Desc;
    promotee: Core;
    join: JoinStep;
    answer: Answer;
    link: boolean;
    tail: Desc;
  end;

  BankAnswer: record
    core: Core;
    operation: Operation;
    status: Answer;
    desc: Desc;
    flag: boolean;
  end;

  FlowEntry: record
    valid: boolean;
    flow: Flow;
    holder_valid: boolean;
    holder: Core;
    listed: boolean;
    head: Desc;
    tail: Desc;
  end;

  Descriptor: record
    free: boolean;
    flow: Flow;
    link: Desc;
  end;

  CoreList: record
    count: Count;
    core: array[0..CORE_COUNT-1] of Core;
    flow: array[0..CORE_COUNT-1] of Flow;
  end;

var
  core: array[Core] of CoreState;
  entry: array[Slot] of Entry;
  entries: 0..ENTRY_COUNT;
  answer: array[0..ANSWER_DEPTH-1] of BankAnswer;
  answers: 0..ANSWER_DEPTH;
  way: array[Way] of FlowEntry;
  descriptor: array[Desc] of Descriptor;
  ready_count: 0..DESC_COUNT;
  ready_head: Desc;
  ready_tail: Desc;
  queue: CoreList;

  -- checks only: join order of each ordered flow, cores carrying order
  -- out of an ordered flow, and leavers awaiting their grant
  members: array[Flow] of CoreList;
  carry: CoreList;
  leavers: CoreList;
  behind: array[Core] of array[Core] of boolean;

-- flows

function tagged(f: Flow): boolean;
begin
  return f != UNTAGGED;
end;

function atomic(f: Flow): boolean;
begin
  return f = ATOMIC_A | f = ATOMIC_B;
end;

function ordered(f: Flow): boolean;
begin
  return f = ORDERED_A | f = ORDERED_B;
end;

function same_signature(f: Flow; g: Flow): boolean;
begin
  return tagged(f) & tagged(g) & ((f = ORDERED_A | f = ATOMIC_A) = (g = ORDERED_A | g = ATOMIC_A));
end;

-- lists of cores

procedure list_append(var list: CoreList; c: Core; f: Flow);
begin
  assert list.count < CORE_COUNT "core list overflow";
  list.core[list.count] := c;
  list.flow[list.count] := f;
  list.count := list.count + 1;
end;

function list_position(var list: CoreList; c: Core): Count;
begin
  for i := 0 to CORE_COUNT - 1 do
    if i < list.count then
      if list.core[i] = c then
        return i;
      end;
    end;
  end;
  return CORE_COUNT;
end;

procedure list_remove(var list: CoreList; c: Core);
var position: Count;
begin
  position := list_position(list, c);
  if position < list.count then
    for i := 0 to CORE_COUNT - 2 do
      if i >= position & i + 1 < list.count then
        list.core[i] := list.core[i + 1];
        list.flow[i] := list.flow[i + 1];
      end;
    end;
    list.count := list.count - 1;
    undefine list.core[list.count];
    undefine list.flow[list.count];
  end;
end;

function list_holds(var list: CoreList; c: Core): boolean;
begin
  return list_position(list, c) < list.count;
end;

-- scoreboard

function resume_count(): 0..CORE_COUNT;
var n: 0..CORE_COUNT;
begin
  n := 0;
  for c: Core do
    if core[c].resume then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_of(c: Core): 0..ENTRY_COUNT;
begin
  for i := 0 to ENTRY_COUNT - 1 do
    if i < entries then
      if entry[i].core = c then
        return i;
      end;
    end;
  end;
  return ENTRY_COUNT;
end;

procedure admit(c: Core; old: Flow; new: Flow; retry: boolean);
begin
  assert entries < ENTRY_COUNT "admission without a free entry";
  entry[entries].core := c;
  entry[entries].old := old;
  entry[entries].new := new;
  entry[entries].retry := retry;
  entry[entries].leave := (tagged(old) ? LEAVE_PENDING : LEAVE_NONE);
  entry[entries].join := (tagged(new) ? JOIN_PENDING : JOIN_NONE);
  entry[entries].link := false;
  entries := entries + 1;
  core[c].phase := ACTIVE;
end;

procedure retire(i: Slot);
begin
  for j := 0 to ENTRY_COUNT - 2 do
    if j >= i & j + 1 < entries then
      entry[j] := entry[j + 1];
    end;
  end;
  entries := entries - 1;
  undefine entry[entries];
end;

function leave_settled(var e: Entry): boolean;
begin
  return e.leave = LEAVE_NONE | e.leave = LEAVE_DONE | e.leave = LEAVE_REFUSED;
end;

function join_ready(i: Slot): boolean;
begin
  if entry[i].join != JOIN_PENDING then
    return false;
  end;

  -- order within the request
  if entry[i].leave = LEAVE_PENDING | entry[i].leave = LEAVE_REFUSED then
    return false;
  end;
  if (ordered(entry[i].old) | same_signature(entry[i].old, entry[i].new)) & entry[i].leave != LEAVE_DONE then
    return false;
  end;

  -- older entries on the same signature
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(entry[j].old, entry[i].new) & !leave_settled(entry[j]) then
        return false;
      end;
      if same_signature(entry[j].new, entry[i].new) & entry[j].join = JOIN_PENDING then
        return false;
      end;
    end;
  end;
  return true;
end;

function leave_ready(i: Slot): boolean;
begin
  if entry[i].leave != LEAVE_PENDING then
    return false;
  end;
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(entry[j].old, entry[i].old) & !leave_settled(entry[j]) then
        return false;
      end;
      if same_signature(entry[j].new, entry[i].old) & (entry[j].join = JOIN_PENDING | entry[j].join = JOIN_ISSUED | entry[j].link) then
        return false;
      end;
    end;
  end;
  return true;
end;

function allocation_allowed(i: Slot): boolean;
begin
  if entry[i].retry then
    return true;
  end;
  if queue.count > 0 then
    return false;
  end;
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(entry[j].new, entry[i].new) & entry[j].join = JOIN_ISSUED then
        return false;
      end;
    end;
  end;
  return true;
end;

-- bank

procedure answer_push(c: Core; operation: Operation; status: Answer; d: Desc; flag: boolean);
begin
  assert answers < ANSWER_DEPTH "answer queue overflow";
  answer[answers].core := c;
  answer[answers].operation := operation;
  answer[answers].status := status;
  if !isundefined(d) then
    answer[answers].desc := d;
  end;
  answer[answers].flag := flag;
  answers := answers + 1;
end;

function hit(f: Flow): 0..WAY_COUNT;
begin
  for w: Way do
    if way[w].valid then
      if way[w].flow = f then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(): 0..WAY_COUNT;
begin
  for w: Way do
    if !way[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

procedure carry_check(c: Core; f: Flow);
var position: Count;
begin
  position := list_position(carry, c);
  if position < carry.count then
    for i := 0 to CORE_COUNT - 1 do
      if i < position then
        assert !(carry.flow[i] = carry.flow[position] & core[carry.core[i]].target = f)
          "a core that left an ordered flow later joins the next flow first";
      end;
    end;
    list_remove(carry, c);
  end;
end;

procedure bank_join(c: Core; f: Flow; d: Desc; allocate: boolean);
var w: 0..WAY_COUNT;
var status: Answer;
var tail: Desc;
var listed: boolean;
begin
  w := hit(f);
  if w < WAY_COUNT then
    assert way[w].holder_valid "join of a flow that is locked for promotion";
    listed := way[w].listed;
    if listed then
      tail := way[w].tail;
    else
      way[w].head := d;
    end;
    way[w].listed := true;
    way[w].tail := d;
    status := (atomic(f) ? WAIT : MEMBER);
    answer_push(c, JOIN, status, tail, listed);
  else
    w := free_way();
    if allocate & w < WAY_COUNT then
      way[w].valid := true;
      way[w].flow := f;
      way[w].holder_valid := true;
      way[w].holder := c;
      way[w].listed := false;
      status := HOLDER;
      answer_push(c, JOIN, HOLDER, tail, false);
    else
      status := FULL;
      answer_push(c, JOIN, FULL, tail, false);
    end;
  end;

  -- checks
  if status != FULL then
    if ordered(f) then
      list_append(members[f], c, f);
    end;
    carry_check(c, f);
  end;
end;

procedure bank_leave(c: Core; f: Flow; switching: boolean);
var w: 0..WAY_COUNT;
var d: Desc;
begin
  w := hit(f);
  assert w < WAY_COUNT "leave of a flow that has no entry";
  assert way[w].holder_valid "leave of a flow that is locked for promotion";
  if way[w].holder != c then
    assert ordered(f) "leave of an atomic flow by a core that does not hold it";
    answer_push(c, LEAVE, NOT_HOLDER, d, false);
    return;
  end;

  -- checks
  if ordered(f) then
    assert members[f].count > 0 & members[f].core[0] = c "leave out of an ordered flow out of join order";
    list_remove(members[f], c);
    if switching then
      list_append(carry, c, f);
    end;
    if !GRANT_ORDER_FREE then
      list_append(leavers, c, f);
      for i := 0 to CORE_COUNT - 1 do
        if i < members[f].count then
          behind[members[f].core[i]][c] := true;
        end;
      end;
    end;
  end;

  if way[w].listed then
    way[w].holder_valid := false;
    undefine way[w].holder;
    answer_push(c, LEAVE, PROMOTED, way[w].head, way[w].head = way[w].tail);
  else
    undefine way[w];
    way[w].valid := false;
    answer_push(c, LEAVE, FREED, d, false);
  end;
end;

procedure bank_promote(owner: Core; c: Core; f: Flow; d: Desc; continues: boolean);
var w: 0..WAY_COUNT;
begin
  w := hit(f);
  assert w < WAY_COUNT "promote of a flow that has no entry";
  assert !way[w].holder_valid "promote of a flow that has a holder";
  way[w].holder_valid := true;
  way[w].holder := c;
  if continues then
    way[w].head := d;
  else
    way[w].listed := false;
    undefine way[w].head;
    undefine way[w].tail;
  end;
  answer_push(owner, PROMOTE, DONE, d, false);
end;

-- work

procedure ready_take(c: Core);
var d: Desc;
begin
  d := ready_head;
  ready_count := ready_count - 1;
  if ready_count > 0 then
    ready_head := descriptor[d].link;
  else
    undefine ready_head;
    undefine ready_tail;
  end;
  undefine descriptor[d].link;
  core[c].held := true;
  core[c].desc := d;
  core[c].flow := UNTAGGED;
  core[c].target := descriptor[d].flow;
  undefine descriptor[d].flow;
end;

procedure release(c: Core);
begin
  descriptor[core[c].desc].free := true;
  undefine descriptor[core[c].desc].link;
  core[c].held := false;
  undefine core[c].desc;
  undefine core[c].flow;
end;

procedure grant(c: Core);
begin
  assert !core[c].resume & !core[c].waiting "grant to a core with a wake-up outstanding";
  if !GRANT_ORDER_FREE & list_holds(leavers, c) then
    for d: Core do
      assert !(behind[c][d] & list_holds(leavers, d)) "switches out of an ordered flow granted out of join order";
      behind[c][d] := false;
      behind[d][c] := false;
    end;
    list_remove(leavers, c);
  end;
  core[c].phase := IDLE;
  undefine core[c].opcode;
  undefine core[c].target;
  undefine core[c].park;
end;

procedure park(c: Core; reason: Park);
begin
  core[c].phase := PARKED;
  core[c].park := reason;
end;

procedure select_work(c: Core);
begin
  if ready_count = 0 then
    grant(c);
  else
    ready_take(c);
    if tagged(core[c].target) then
      park(c, PARK_SELECTED);
      core[c].resume := true;
    else
      grant(c);
    end;
  end;
end;

procedure wake(c: Core);
begin
  assert core[c].phase = ACTIVE | core[c].phase = PARKED "wake-up of a core that has no request in flight";
  core[c].resume := true;
end;

function retry_in_flight(): boolean;
var i: 0..ENTRY_COUNT;
begin
  i := slot_of(queue.core[0]);
  if i < ENTRY_COUNT then
    return entry[i].join != JOIN_DONE;
  end;
  return false;
end;

procedure way_queue_retry();
begin
  if queue.count > 0 then
    wake(queue.core[0]);
  end;
end;

startstate
begin
  for c: Core do
    core[c].phase := IDLE;
    core[c].held := false;
    core[c].waiting := false;
    core[c].resume := false;
  end;
  entries := 0;
  answers := 0;
  for w: Way do
    way[w].valid := false;
  end;
  for d: Desc do
    descriptor[d].free := true;
  end;
  ready_count := 0;
  queue.count := 0;
  for f: Flow do
    members[f].count := 0;
  end;
  carry.count := 0;
  leavers.count := 0;
  for c: Core do
    for d: Core do
      behind[c][d] := false;
    end;
  end;
end;

-- cores

function used(f: Flow): boolean;
begin
  return f != ORDERED_B | ORDERED_TAG_B;
end;

ruleset c: Core; f: Flow do
  rule "switch"
    core[c].phase = IDLE & core[c].held & used(f)
  ==>
  begin
    core[c].phase := PORT;
    core[c].opcode := OPCODE_SWITCH;
    core[c].target := f;
  end;
end;

ruleset c: Core do
  rule "release"
    core[c].phase = IDLE & core[c].held
  ==>
  begin
    core[c].phase := PORT;
    core[c].opcode := OPCODE_RELEASE;
  end;

  rule "get work"
    core[c].phase = IDLE
  ==>
  begin
    core[c].opcode := OPCODE_GET_WORK;
    if core[c].held then
      core[c].phase := PORT;
    else
      select_work(c);
    end;
  end;

end;

-- work-add

ruleset d: Desc; f: Flow do
  rule "add work"
    descriptor[d].free & used(f)
  ==>
  begin
    descriptor[d].free := false;
    descriptor[d].flow := f;
    if ready_count > 0 then
      assert isundefined(descriptor[ready_tail].link) "ready list tail already linked";
      descriptor[ready_tail].link := d;
    else
      ready_head := d;
    end;
    ready_tail := d;
    ready_count := ready_count + 1;
  end;
end;

-- admission

ruleset c: Core do
  rule "admit resumed"
    core[c].phase = PARKED & core[c].resume & core[c].park != PARK_WAIT & entries < ENTRY_COUNT
  ==>
  var new: Flow;
  begin
    new := (core[c].opcode = OPCODE_SWITCH | core[c].park != PARK_NOT_HOLDER ? core[c].target : UNTAGGED);
    if core[c].park = PARK_NOT_HOLDER then
      admit(c, core[c].flow, new, false);
    else
      admit(c, UNTAGGED, new, core[c].park = PARK_FULL);
    end;
    core[c].resume := false;
    undefine core[c].park;
  end;

  rule "admit request"
    core[c].phase = PORT & ENTRY_COUNT - entries > resume_count()
  ==>
  begin
    admit(c, core[c].flow, (core[c].opcode = OPCODE_SWITCH ? core[c].target : UNTAGGED), false);
  end;

  rule "grant on promotion"
    core[c].phase = PARKED & core[c].resume & core[c].park = PARK_WAIT
  ==>
  begin
    core[c].resume := false;
    grant(c);
  end;
end;

-- issue

ruleset i: Slot do
  rule "issue leave"
    i < entries & leave_ready(i)
  ==>
  begin
    entry[i].leave := LEAVE_ISSUED;
    bank_leave(entry[i].core, entry[i].old, core[entry[i].core].opcode = OPCODE_SWITCH & tagged(entry[i].new));
  end;

  rule "issue join"
    i < entries & join_ready(i)
  ==>
  var c: Core;
  begin
    c := entry[i].core;
    if QUEUE_ORDERED_JOINS & ordered(entry[i].old) & queue.count > 0 then
      entry[i].join := JOIN_DONE;
      entry[i].answer := FULL;
      list_append(queue, c, UNTAGGED);
    else
      entry[i].join := JOIN_ISSUED;
      bank_join(c, entry[i].new, core[c].desc, allocation_allowed(i));
    end;
  end;

  rule "issue promote"
    i < entries & entry[i].leave = PROMOTE_PENDING
  ==>
  var found: 0..CORE_COUNT;
  begin
    found := 0;
    for c: Core do
      if core[c].held then
        if core[c].desc = entry[i].head then
          entry[i].promotee := c;
          found := found + 1;
        end;
      end;
    end;
    assert found = 1 "list head held by no core or by several";
    entry[i].leave := PROMOTE_ISSUED;
    bank_promote(entry[i].core, entry[i].promotee, entry[i].old, entry[i].next, !entry[i].last);
  end;

  rule "write link"
    i < entries & entry[i].link
  ==>
  begin
    assert isundefined(descriptor[entry[i].tail].link) "link write to a descriptor that is already linked";
    descriptor[entry[i].tail].link := core[entry[i].core].desc;
    entry[i].link := false;
    undefine entry[i].tail;
  end;

  -- completion
  rule "complete"
    i < entries & leave_settled(entry[i]) & !entry[i].link
    & (entry[i].join = JOIN_NONE | entry[i].join = JOIN_DONE | entry[i].leave = LEAVE_REFUSED)
  ==>
  var c: Core;
  var e: Entry;
  begin
    e := entry[i];
    c := e.core;
    retire(i);
    if e.leave = LEAVE_REFUSED then
      park(c, PARK_NOT_HOLDER);
    elsif e.join = JOIN_DONE & e.answer = FULL then
      park(c, PARK_FULL);
    elsif e.join = JOIN_DONE & e.answer = WAIT then
      park(c, PARK_WAIT);
    elsif core[c].opcode = OPCODE_SWITCH | e.join = JOIN_DONE then
      grant(c);
    else
      release(c);
      if core[c].opcode = OPCODE_RELEASE then
        grant(c);
      else
        select_work(c);
      end;
    end;
  end;
end;

-- answers

rule "answer"
  answers > 0
==>
var a: BankAnswer;
var i: 0..ENTRY_COUNT;
var c: Core;
begin
  a := answer[0];
  for k := 0 to ANSWER_DEPTH - 2 do
    if k + 1 < answers then
      answer[k] := answer[k + 1];
    end;
  end;
  answers := answers - 1;
  undefine answer[answers];

  c := a.core;
  i := slot_of(c);
  assert i < ENTRY_COUNT "answer for a core that has no entry";

  switch a.operation
  case JOIN:
    assert entry[i].join = JOIN_ISSUED "join answer without a join";
    entry[i].join := JOIN_DONE;
    entry[i].answer := a.status;
    switch a.status
    case HOLDER, MEMBER, WAIT:
      core[c].flow := entry[i].new;
      if a.flag then
        entry[i].link := true;
        entry[i].tail := a.desc;
      end;
      if a.status = WAIT then
        core[c].waiting := true;
      end;
      if entry[i].retry then
        assert queue.count > 0 & queue.core[0] = c "retry of a core that is not the way queue head";
        list_remove(queue, c);
        way_queue_retry();
      end;
    case FULL:
      if !entry[i].retry then
        list_append(queue, c, UNTAGGED);
        if queue.count = 1 then
          way_queue_retry();
        end;
      end;
    else
      error "unexpected join answer";
    end;

  case LEAVE:
    assert entry[i].leave = LEAVE_ISSUED "leave answer without a leave";
    switch a.status
    case FREED:
      entry[i].leave := LEAVE_DONE;
      core[c].flow := UNTAGGED;
      if queue.count > 0 then
        if !FREED_SKIPS_RETRY | !retry_in_flight() then
          way_queue_retry();
        end;
      end;
    case PROMOTED:
      entry[i].head := a.desc;
      entry[i].last := a.flag;
      core[c].flow := UNTAGGED;
      if !a.flag then
        assert !isundefined(descriptor[a.desc].link) "link read before its write";
        entry[i].next := descriptor[a.desc].link;
        undefine descriptor[a.desc].link;
      end;
      entry[i].leave := PROMOTE_PENDING;
    case NOT_HOLDER:
      entry[i].leave := LEAVE_REFUSED;
      core[c].waiting := true;
    else
      error "unexpected leave answer";
    end;

  case PROMOTE:
    assert entry[i].leave = PROMOTE_ISSUED "promote answer without a promote";
    assert a.status = DONE "unexpected promote answer";
    entry[i].leave := LEAVE_DONE;
    if core[entry[i].promotee].waiting then
      core[entry[i].promotee].waiting := false;
      wake(entry[i].promotee);
    end;
    undefine entry[i].head;
    undefine entry[i].last;
    undefine entry[i].next;
    undefine entry[i].promotee;
  end;
end;

-- flow rules

invariant "one core runs in an atomic flow"
  forall c: Core do forall d: Core do
    (c != d & core[c].phase = IDLE & core[d].phase = IDLE & core[c].held & core[d].held)
    -> !(core[c].flow = core[d].flow & atomic(core[c].flow))
  end end;

invariant "only the holder runs in an atomic flow"
  forall c: Core do
    (core[c].phase = IDLE & core[c].held) ->
      (atomic(core[c].flow) ->
        exists w: Way do way[w].valid & way[w].flow = core[c].flow & way[w].holder_valid & way[w].holder = c end)
  end;

liveness "every request is granted"
  forall c: Core do core[c].phase = IDLE end;
