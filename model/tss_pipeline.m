const
  CORE_COUNT: 3;
  PORT_COUNT: 2;
  ENTRY_COUNT: 2;
  WAY_COUNT: 2;
  FLOW_COUNT: 5;

  -- proposed changes to the specification, false where it stands as written
  FREED_SKIPS_RETRY: true;
  QUEUE_ORDERED_JOINS: true;
  ADMIT_IN_ORDER: false;

  -- ordered B takes the run past five minutes
  ORDERED_TAG_B: false;

  -- cycles within which the drain distance must fall
  DRAIN_LIMIT: 40;

type
  Core: 0..CORE_COUNT-1;
  Desc: 0..CORE_COUNT-1;
  Port: 0..PORT_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Slot: 0..ENTRY_COUNT-1;
  Count: 0..CORE_COUNT;

  Flow: enum {ORDERED_A, ATOMIC_A, ORDERED_B, ATOMIC_B, UNTAGGED};
  Phase: enum {IDLE, PORT, ACTIVE, PARKED, GRANT};
  Park: enum {PARK_NOT_HOLDER, PARK_WAIT, PARK_FULL};
  Operation: enum {JOIN, LEAVE, PROMOTE};
  Answer: enum {HOLDER, MEMBER, WAIT, FULL, FREED, PROMOTED, NOT_HOLDER, NO_MATCH, DONE};
  LeaveStep: enum {LEAVE_NONE, LEAVE_PENDING, LEAVE_ISSUED, LINK_READ, PROMOTE_PENDING, PROMOTE_ISSUED, LEAVE_DONE, LEAVE_REFUSED};
  JoinStep: enum {JOIN_NONE, JOIN_PENDING, JOIN_ISSUED, JOIN_DONE};

  CoreState: record
    phase: Phase;
    flow: Flow;
    target: Flow;
    park: Park;
    waiting: boolean;
    resume: boolean;
  end;

  Entry: record
    core: Core;
    old: Flow;
    new: Flow;
    retry: boolean;
    fresh: boolean;
    leave: LeaveStep;
    head: Desc;
    last: boolean;
    next: Desc;
    join: JoinStep;
    answer: Answer;
    link: boolean;
    tail: Desc;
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

  FlowSet: array[Way] of FlowEntry;

  Result: record
    status: Answer;
    desc: Desc;
    flag: boolean;
    written: boolean;
    way: Way;
  end;

  Op: record
    valid: boolean;
    operation: Operation;
    core: Core;
    flow: Flow;
    member: Core;
    desc: Desc;
    flag: boolean;
    expected: Result;
  end;

  Update: record
    valid: boolean;
    way: Way;
    value: FlowEntry;
  end;

  BankAnswer: record
    valid: boolean;
    core: Core;
    operation: Operation;
    status: Answer;
    desc: Desc;
    flag: boolean;
  end;

  PortChoice: array[Port] of 0..CORE_COUNT;
  Stall: 0..(1 << ENTRY_COUNT) - 1;
  PortFlow: array[Port] of Flow;

  CoreList: record
    count: Count;
    core: array[0..CORE_COUNT-1] of Core;
    flow: array[0..CORE_COUNT-1] of Flow;
  end;

  State: record
    core: array[Core] of CoreState;
    request: array[Port] of record valid: boolean; core: Core; end;
    arrival: record count: 0..PORT_COUNT; port: array[0..PORT_COUNT-1] of Port; end;
    entry: array[Slot] of Entry;
    entries: 0..ENTRY_COUNT;
    queue: CoreList;
    link: array[Desc] of Desc;

    -- launch register and bank stages
    launch: Op;
    bank_input: Op;
    bank_read: Op;
    bank_snapshot: FlowSet;
    bank_update: Update;
    bank_out: BankAnswer;
    bank_writeback: Update;
    ram: FlowSet;

    -- checks only: the flow table updated in issue order, join order of each
    -- ordered flow, cores carrying order out of an ordered flow, requests in
    -- order of acceptance until their join, and requests whose port slot a
    -- woken request took
    reference: FlowSet;
    members: array[Flow] of CoreList;
    carry: CoreList;
    accepted: CoreList;
    bypassed: array[Core] of boolean;
  end;

var
  state: State;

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

function used(f: Flow): boolean;
begin
  return f != ORDERED_B | ORDERED_TAG_B;
end;

function flow_of(k: 0..FLOW_COUNT - 1): Flow;
begin
  switch k
  case 0: return ORDERED_A;
  case 1: return ATOMIC_A;
  case 2: return ORDERED_B;
  case 3: return ATOMIC_B;
  else return UNTAGGED;
  end;
end;

function port_of(c: Core): Port;
begin
  return c / 2;
end;

function stalled(stall: Stall; j: Slot): boolean;
begin
  return ((stall >> j) & 1) = 1;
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

-- flow table

function hit(var s: FlowSet; f: Flow): 0..WAY_COUNT;
begin
  for w: Way do
    if s[w].valid then
      if s[w].flow = f then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(var s: FlowSet): 0..WAY_COUNT;
begin
  for w: Way do
    if !s[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

procedure apply(var s: FlowSet; var op: Op; var result: Result);
var w: 0..WAY_COUNT;
begin
  undefine result;
  result.flag := false;
  result.written := true;
  w := hit(s, op.flow);

  switch op.operation
  case JOIN:
    if w < WAY_COUNT then
      assert s[w].holder_valid "join of a flow that is locked for promotion";
      result.flag := s[w].listed;
      if s[w].listed then
        result.desc := s[w].tail;
      else
        s[w].head := op.desc;
      end;
      s[w].listed := true;
      s[w].tail := op.desc;
      result.status := (atomic(op.flow) ? WAIT : MEMBER);
    else
      w := free_way(s);
      if op.flag & w < WAY_COUNT then
        s[w].valid := true;
        s[w].flow := op.flow;
        s[w].holder_valid := true;
        s[w].holder := op.member;
        s[w].listed := false;
        result.status := HOLDER;
      else
        result.status := FULL;
        result.written := false;
      end;
    end;

  case LEAVE:
    assert w < WAY_COUNT "leave of a flow that has no entry";
    assert s[w].holder_valid "leave of a flow that is locked for promotion";
    if s[w].holder != op.member then
      assert ordered(op.flow) "leave of an atomic flow by a core that does not hold it";
      result.status := NOT_HOLDER;
      result.written := false;
    elsif s[w].listed then
      s[w].holder_valid := false;
      undefine s[w].holder;
      result.status := PROMOTED;
      result.desc := s[w].head;
      result.flag := s[w].head = s[w].tail;
    else
      undefine s[w];
      s[w].valid := false;
      result.status := FREED;
    end;

  case PROMOTE:
    assert w < WAY_COUNT "promote of a flow that has no entry";
    assert !s[w].holder_valid "promote of a flow that has a holder";
    s[w].holder_valid := true;
    s[w].holder := op.member;
    if op.flag then
      s[w].head := op.desc;
    else
      s[w].listed := false;
      undefine s[w].head;
      undefine s[w].tail;
    end;
    result.status := DONE;
  end;

  if result.written then
    result.way := w;
  end;
end;

-- checks at the point where an operation takes effect

procedure carry_check(var s: State; c: Core; f: Flow);
var position: Count;
begin
  position := list_position(s.carry, c);
  if position < s.carry.count then
    for i := 0 to CORE_COUNT - 1 do
      if i < position then
        assert !(s.carry.flow[i] = s.carry.flow[position] & s.core[s.carry.core[i]].target = f)
          "a core that left an ordered flow later joins the next flow first";
      end;
    end;
    list_remove(s.carry, c);
  end;
end;

procedure unaccept(var s: State; c: Core);
begin
  list_remove(s.accepted, c);
  s.bypassed[c] := false;
end;

procedure take_effect(var s: State; var op: Op);
var result: Result;
var c: Core;
begin
  c := op.member;
  apply(s.reference, op, result);
  op.expected := result;

  switch op.operation
  case JOIN:
    unaccept(s, c);
    if result.status != FULL then
      if ordered(op.flow) then
        list_append(s.members[op.flow], c, op.flow);
      end;
      carry_check(s, c, op.flow);
    end;
  case LEAVE:
    if result.status = NOT_HOLDER then
      unaccept(s, c);
    elsif ordered(op.flow) then
      assert s.members[op.flow].count > 0 & s.members[op.flow].core[0] = c "leave out of an ordered flow out of join order";
      list_remove(s.members[op.flow], c);
      if tagged(s.core[c].target) then
        list_append(s.carry, c, op.flow);
      end;
    end;
  else
  end;
end;

-- a join that finds the set full still counts as issued in order
procedure acceptance_check(var s: State; var op: Op);
var position: Count;
var d: Core;
begin
  if op.operation = JOIN then
    position := list_position(s.accepted, op.member);
    for i := 0 to CORE_COUNT - 1 do
      if i < position & position < s.accepted.count then
        d := s.accepted.core[i];
        assert !(s.core[d].target = op.flow & !s.bypassed[d]) "a join overtakes one accepted before it";
      end;
    end;
  end;
end;

-- bank pipeline

procedure bank_step(var s: State);
var view: FlowSet;
var result: Result;
var next_read: Op;
var next_snapshot: FlowSet;
begin
  -- the RAM read returns the set as it was before this edge's write
  next_read := s.bank_input;
  if next_read.valid then
    next_snapshot := s.ram;
  end;

  -- update and response registers from the read stage
  if s.bank_read.valid then
    view := s.bank_snapshot;
    if s.bank_writeback.valid then
      view[s.bank_writeback.way] := s.bank_writeback.value;
    end;
    if s.bank_update.valid then
      view[s.bank_update.way] := s.bank_update.value;
    end;
    apply(view, s.bank_read, result);
    assert result.status = s.bank_read.expected.status & result.flag = s.bank_read.expected.flag
      "pipelined answer differs from the answer in issue order";
    if result.flag | result.status = PROMOTED then
      assert result.desc = s.bank_read.expected.desc "pipelined descriptor differs from the answer in issue order";
    end;
  end;

  -- write-back at the third edge
  if s.bank_update.valid then
    s.ram[s.bank_update.way] := s.bank_update.value;
  end;
  s.bank_writeback := s.bank_update;

  undefine s.bank_update;
  s.bank_update.valid := false;
  undefine s.bank_out;
  s.bank_out.valid := false;
  if s.bank_read.valid then
    if result.written then
      s.bank_update.valid := true;
      s.bank_update.way := result.way;
      s.bank_update.value := view[result.way];
    end;
    s.bank_out.valid := true;
    s.bank_out.core := s.bank_read.core;
    s.bank_out.operation := s.bank_read.operation;
    s.bank_out.status := result.status;
    if result.flag | result.status = PROMOTED then
      s.bank_out.desc := result.desc;
    end;
    s.bank_out.flag := result.flag;
  end;

  s.bank_read := next_read;
  s.bank_snapshot := next_snapshot;

  s.bank_input := s.launch;
  if s.bank_input.valid then
    acceptance_check(s, s.bank_input);
    take_effect(s, s.bank_input);
  end;
  undefine s.launch;
  s.launch.valid := false;
end;

-- scoreboard

function resume_count(var s: State): Count;
var n: Count;
begin
  n := 0;
  for c: Core do
    if s.core[c].resume then
      n := n + 1;
    end;
  end;
  return n;
end;

function slot_of(var s: State; c: Core): 0..ENTRY_COUNT;
begin
  for i := 0 to ENTRY_COUNT - 1 do
    if i < s.entries then
      if s.entry[i].core = c then
        return i;
      end;
    end;
  end;
  return ENTRY_COUNT;
end;

procedure admit(var s: State; c: Core; old: Flow; new: Flow; retry: boolean);
begin
  assert s.entries < ENTRY_COUNT "admission without a free entry";
  s.entry[s.entries].core := c;
  s.entry[s.entries].old := old;
  s.entry[s.entries].new := new;
  s.entry[s.entries].retry := retry;
  s.entry[s.entries].fresh := true;
  s.entry[s.entries].leave := (tagged(old) ? LEAVE_PENDING : LEAVE_NONE);
  s.entry[s.entries].join := (tagged(new) ? JOIN_PENDING : JOIN_NONE);
  s.entry[s.entries].link := false;
  s.entries := s.entries + 1;
  s.core[c].phase := ACTIVE;
end;

procedure retire(var s: State; i: Slot);
begin
  for j := 0 to ENTRY_COUNT - 2 do
    if j >= i & j + 1 < s.entries then
      s.entry[j] := s.entry[j + 1];
    end;
  end;
  s.entries := s.entries - 1;
  undefine s.entry[s.entries];
end;

function leave_settled(var e: Entry): boolean;
begin
  return e.leave = LEAVE_NONE | e.leave = LEAVE_DONE | e.leave = LEAVE_REFUSED;
end;

function join_ready(var s: State; i: Slot): boolean;
begin
  if s.entry[i].join != JOIN_PENDING then
    return false;
  end;

  -- order within the request
  if s.entry[i].leave = LEAVE_PENDING | s.entry[i].leave = LEAVE_REFUSED then
    return false;
  end;
  if (ordered(s.entry[i].old) | same_signature(s.entry[i].old, s.entry[i].new)) & s.entry[i].leave != LEAVE_DONE then
    return false;
  end;

  -- older entries on the same signature
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(s.entry[j].old, s.entry[i].new) & !leave_settled(s.entry[j]) then
        return false;
      end;
      if same_signature(s.entry[j].new, s.entry[i].new) & s.entry[j].join = JOIN_PENDING then
        return false;
      end;
    end;
  end;
  return true;
end;

function leave_ready(var s: State; i: Slot): boolean;
begin
  if s.entry[i].leave != LEAVE_PENDING then
    return false;
  end;
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(s.entry[j].old, s.entry[i].old) & !leave_settled(s.entry[j]) then
        return false;
      end;
      if same_signature(s.entry[j].new, s.entry[i].old) & (s.entry[j].join = JOIN_PENDING | s.entry[j].join = JOIN_ISSUED | s.entry[j].link) then
        return false;
      end;
    end;
  end;
  return true;
end;

function allocation_allowed(var s: State; i: Slot): boolean;
begin
  if s.entry[i].retry then
    return true;
  end;
  if s.queue.count > 0 then
    return false;
  end;
  for j := 0 to ENTRY_COUNT - 1 do
    if j < i then
      if same_signature(s.entry[j].new, s.entry[i].new) & s.entry[j].join = JOIN_ISSUED then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure wake(var s: State; c: Core);
begin
  assert s.core[c].phase = ACTIVE | s.core[c].phase = PARKED "wake-up of a core that has no request in flight";
  s.core[c].resume := true;
end;

function retry_in_flight(var s: State): boolean;
var i: 0..ENTRY_COUNT;
begin
  i := slot_of(s, s.queue.core[0]);
  if i < ENTRY_COUNT then
    return s.entry[i].join != JOIN_DONE;
  end;
  return false;
end;

procedure way_queue_retry(var s: State);
begin
  if s.queue.count > 0 then
    wake(s, s.queue.core[0]);
  end;
end;

procedure answer(var s: State; a: BankAnswer);
var i: 0..ENTRY_COUNT;
var c: Core;
begin
  c := a.core;
  i := slot_of(s, c);
  assert i < ENTRY_COUNT "answer for a core that has no entry";

  switch a.operation
  case JOIN:
    assert s.entry[i].join = JOIN_ISSUED "join answer without a join";
    s.entry[i].join := JOIN_DONE;
    s.entry[i].answer := a.status;
    switch a.status
    case HOLDER, MEMBER, WAIT:
      s.core[c].flow := s.entry[i].new;
      if a.flag then
        s.entry[i].link := true;
        s.entry[i].tail := a.desc;
      end;
      if a.status = WAIT then
        s.core[c].waiting := true;
      end;
      if s.entry[i].retry then
        assert s.queue.count > 0 & s.queue.core[0] = c "retry of a core that is not the way queue head";
        list_remove(s.queue, c);
        way_queue_retry(s);
      end;
    case FULL:
      if !s.entry[i].retry then
        list_append(s.queue, c, UNTAGGED);
        if s.queue.count = 1 then
          way_queue_retry(s);
        end;
      end;
    else
      error "unexpected join answer";
    end;

  case LEAVE:
    assert s.entry[i].leave = LEAVE_ISSUED "leave answer without a leave";
    switch a.status
    case FREED:
      s.entry[i].leave := LEAVE_DONE;
      s.core[c].flow := UNTAGGED;
      if s.queue.count > 0 then
        if !FREED_SKIPS_RETRY | !retry_in_flight(s) then
          way_queue_retry(s);
        end;
      end;
    case PROMOTED:
      s.entry[i].head := a.desc;
      s.entry[i].last := a.flag;
      s.core[c].flow := UNTAGGED;
      s.entry[i].leave := LINK_READ;
    case NOT_HOLDER:
      s.entry[i].leave := LEAVE_REFUSED;
      s.core[c].waiting := true;
    else
      error "unexpected leave answer";
    end;

  case PROMOTE:
    assert s.entry[i].leave = PROMOTE_ISSUED "promote answer without a promote";
    assert a.status = DONE "unexpected promote answer";
    s.entry[i].leave := LEAVE_DONE;
    if s.core[s.entry[i].head].waiting then
      s.core[s.entry[i].head].waiting := false;
      wake(s, s.entry[i].head);
    end;
    undefine s.entry[i].head;
    undefine s.entry[i].last;
    undefine s.entry[i].next;
  end;
end;

procedure complete(var s: State; i: Slot);
var c: Core;
var e: Entry;
begin
  e := s.entry[i];
  c := e.core;
  retire(s, i);
  if e.leave = LEAVE_REFUSED then
    s.core[c].phase := PARKED;
    s.core[c].park := PARK_NOT_HOLDER;
  elsif e.join = JOIN_DONE & e.answer = FULL then
    s.core[c].phase := PARKED;
    s.core[c].park := PARK_FULL;
  elsif e.join = JOIN_DONE & e.answer = WAIT then
    s.core[c].phase := PARKED;
    s.core[c].park := PARK_WAIT;
  else
    s.core[c].phase := GRANT;
  end;
end;

function complete_ready(var s: State; i: Slot): boolean;
begin
  return leave_settled(s.entry[i]) & !s.entry[i].link
    & (s.entry[i].join = JOIN_NONE | s.entry[i].join = JOIN_DONE | s.entry[i].leave = LEAVE_REFUSED);
end;

procedure issue(var s: State; i: Slot; operation: Operation);
var c: Core;
begin
  c := s.entry[i].core;
  undefine s.launch;
  s.launch.valid := true;
  s.launch.operation := operation;
  s.launch.core := c;
  s.launch.member := c;
  s.launch.flag := false;
  switch operation
  case JOIN:
    s.entry[i].join := JOIN_ISSUED;
    s.launch.flow := s.entry[i].new;
    s.launch.desc := c;
    s.launch.flag := allocation_allowed(s, i);
  case LEAVE:
    s.entry[i].leave := LEAVE_ISSUED;
    s.launch.flow := s.entry[i].old;
  case PROMOTE:
    -- the held descriptor of core d is d, so the head names its core
    s.entry[i].leave := PROMOTE_ISSUED;
    s.launch.flow := s.entry[i].old;
    s.launch.member := s.entry[i].head;
    s.launch.flag := !s.entry[i].last;
    if !s.entry[i].last then
      s.launch.desc := s.entry[i].next;
    end;
  end;
end;

procedure admit_request(var s: State; p: Port);
var c: Core;
begin
  c := s.request[p].core;
  admit(s, c, s.core[c].flow, s.core[c].target, false);
  undefine s.request[p];
  s.request[p].valid := false;
end;

-- one clock edge

procedure cycle(var s: State; port_choice: PortChoice; flow_choice: PortFlow; stall: Stall);
var arrived: BankAnswer;
var free: 0..ENTRY_COUNT;
var resumes: Count;
var resumed: PortChoice;
var fresh: array[Port] of boolean;
var granted: array[Port] of boolean;
var c: Core;
var issued: boolean;
var done: boolean;
var blocked: boolean;
var port: Port;
begin
  arrived := s.bank_out;

  -- admission, a resumed core ahead of a new request on its port
  free := ENTRY_COUNT - s.entries;
  resumes := resume_count(s);
  for p: Port do
    resumed[p] := CORE_COUNT;
    for d: Core do
      if port_of(d) = p & resumed[p] = CORE_COUNT & s.core[d].phase = PARKED & s.core[d].resume
         & s.core[d].park != PARK_WAIT & free > 0 then
        resumed[p] := d;
        free := free - 1;
        resumes := resumes - 1;
      end;
    end;
  end;
  for p: Port do
    fresh[p] := false;
    if !ADMIT_IN_ORDER & resumed[p] = CORE_COUNT & s.request[p].valid & free > resumes then
      fresh[p] := true;
      free := free - 1;
    end;
  end;
  if ADMIT_IN_ORDER then
    blocked := false;
    for k := 0 to PORT_COUNT - 1 do
      if k < s.arrival.count then
        port := s.arrival.port[k];
        if !blocked & resumed[port] = CORE_COUNT & free > resumes then
          fresh[port] := true;
          free := free - 1;
        else
          blocked := true;
        end;
      end;
    end;
  end;

  -- ages by port, or new requests by arrival after resumed cores
  for p: Port do
    if resumed[p] < CORE_COUNT then
      if s.request[p].valid & !ADMIT_IN_ORDER then
        s.bypassed[s.request[p].core] := true;
      end;
      c := resumed[p];
      s.core[c].resume := false;
      if s.core[c].park = PARK_NOT_HOLDER then
        admit(s, c, s.core[c].flow, s.core[c].target, false);
      else
        admit(s, c, UNTAGGED, s.core[c].target, true);
      end;
      undefine s.core[c].park;
    elsif fresh[p] & !ADMIT_IN_ORDER then
      admit_request(s, p);
    end;
  end;
  if ADMIT_IN_ORDER then
    while s.arrival.count > 0 & fresh[s.arrival.port[0]] do
      admit_request(s, s.arrival.port[0]);
      for k := 0 to PORT_COUNT - 2 do
        if k + 1 < s.arrival.count then
          s.arrival.port[k] := s.arrival.port[k + 1];
        end;
      end;
      s.arrival.count := s.arrival.count - 1;
      undefine s.arrival.port[s.arrival.count];
    end;
  end;

  -- requests into empty port registers
  for p: Port do
    if port_choice[p] < CORE_COUNT then
      c := port_choice[p];
      if !s.request[p].valid then
        s.request[p].valid := true;
        s.request[p].core := c;
        s.core[c].phase := PORT;
        s.core[c].target := flow_choice[p];
        if tagged(flow_choice[p]) then
          list_append(s.accepted, c, flow_choice[p]);
        end;
        if ADMIT_IN_ORDER then
          s.arrival.port[s.arrival.count] := p;
          s.arrival.count := s.arrival.count + 1;
        end;
      end;
    end;
  end;

  bank_step(s);

  -- link reads see the link before any write at this edge
  for j := 0 to ENTRY_COUNT - 1 do
    if j < s.entries then
      if s.entry[j].leave = LINK_READ then
        if !s.entry[j].last then
          assert !isundefined(s.link[s.entry[j].head]) "link read before its write";
          s.entry[j].next := s.link[s.entry[j].head];
          undefine s.link[s.entry[j].head];
        end;
        s.entry[j].leave := PROMOTE_PENDING;
      end;
    end;
  end;

  for j := 0 to ENTRY_COUNT - 1 do
    if j < s.entries then
      if s.entry[j].link & !stalled(stall, j) then
        assert isundefined(s.link[s.entry[j].tail]) "link write to a descriptor that is already linked";
        s.link[s.entry[j].tail] := s.entry[j].core;
        s.entry[j].link := false;
        undefine s.entry[j].tail;
      end;
    end;
  end;

  if arrived.valid then
    answer(s, arrived);
  end;

  -- completion
  done := false;
  while !done do
    done := true;
    for j := 0 to ENTRY_COUNT - 1 do
      if done & j < s.entries then
        if !s.entry[j].fresh & complete_ready(s, j) then
          complete(s, j);
          done := false;
        end;
      end;
    end;
  end;

  -- promoted holders go to the grant unit
  for d: Core do
    if s.core[d].phase = PARKED & s.core[d].resume & s.core[d].park = PARK_WAIT then
      s.core[d].resume := false;
      s.core[d].phase := GRANT;
      undefine s.core[d].park;
    end;
  end;

  -- grants, one on each grant port
  for p: Port do
    granted[p] := false;
  end;
  for d: Core do
    if s.core[d].phase = GRANT & !granted[port_of(d)] then
      assert !s.core[d].resume & !s.core[d].waiting "grant to a core with a wake-up outstanding";
      granted[port_of(d)] := true;
      s.core[d].phase := IDLE;
      undefine s.core[d].target;
    end;
  end;

  -- issue, oldest entry first, promote ahead of join
  issued := false;
  for j := 0 to ENTRY_COUNT - 1 do
    if !issued & j < s.entries then
      if !s.entry[j].fresh then
        if s.entry[j].leave = PROMOTE_PENDING then
          issue(s, j, PROMOTE);
          issued := true;
        elsif leave_ready(s, j) then
          issue(s, j, LEAVE);
          issued := true;
        elsif join_ready(s, j) then
          if QUEUE_ORDERED_JOINS & ordered(s.entry[j].old) & s.queue.count > 0 then
            s.entry[j].join := JOIN_DONE;
            s.entry[j].answer := FULL;
            list_append(s.queue, s.entry[j].core, UNTAGGED);
            unaccept(s, s.entry[j].core);
          else
            issue(s, j, JOIN);
            issued := true;
          end;
        end;
      end;
    end;
  end;

  for j := 0 to ENTRY_COUNT - 1 do
    if j < s.entries then
      s.entry[j].fresh := false;
    end;
  end;
end;

startstate
begin
  for c: Core do
    state.core[c].phase := IDLE;
    state.core[c].flow := UNTAGGED;
    state.core[c].waiting := false;
    state.core[c].resume := false;
  end;
  for p: Port do
    state.request[p].valid := false;
  end;
  state.arrival.count := 0;
  state.entries := 0;
  state.queue.count := 0;
  state.launch.valid := false;
  state.bank_input.valid := false;
  state.bank_read.valid := false;
  state.bank_update.valid := false;
  state.bank_out.valid := false;
  state.bank_writeback.valid := false;
  for w: Way do
    state.ram[w].valid := false;
    state.reference[w].valid := false;
  end;
  for f: Flow do
    state.members[f].count := 0;
  end;
  state.carry.count := 0;
  state.accepted.count := 0;
  for c: Core do
    state.bypassed[c] := false;
  end;
end;

function requesting(var s: State; p: Port; choice: 0..2 * FLOW_COUNT): boolean;
var c: Core;
var f: Flow;
begin
  if choice = 0 then
    return true;
  end;
  if p = 1 & choice > FLOW_COUNT then
    return false;
  end;
  c := (p = 0 ? (choice - 1) / FLOW_COUNT : 2);
  f := flow_of((choice - 1) % FLOW_COUNT);
  return used(f) & s.core[c].phase = IDLE & (tagged(f) | tagged(s.core[c].flow));
end;

-- a link write can only wait if it is pending
function stall_allowed(var s: State; stall: Stall): boolean;
begin
  for j := 0 to ENTRY_COUNT - 1 do
    if stalled(stall, j) & !(j < s.entries & s.entry[j].link) then
      return false;
    end;
  end;
  return true;
end;

-- each port takes a request from one of its cores or none, and each
-- pending link write either completes or waits for the descriptor RAM
ruleset zero: 0..2 * FLOW_COUNT; one: 0..FLOW_COUNT; stall: Stall do
  rule "cycle"
    requesting(state, 0, zero) & requesting(state, 1, one) & stall_allowed(state, stall)
  ==>
  var port_choice: PortChoice;
  var flow_choice: PortFlow;
  begin
    port_choice[0] := (zero = 0 ? CORE_COUNT : (zero - 1) / FLOW_COUNT);
    flow_choice[0] := (zero = 0 ? UNTAGGED : flow_of((zero - 1) % FLOW_COUNT));
    port_choice[1] := (one = 0 ? CORE_COUNT : 2);
    flow_choice[1] := (one = 0 ? UNTAGGED : flow_of(one - 1));
    cycle(state, port_choice, flow_choice, stall);
  end;
end;

-- flow rules

invariant "one core runs in an atomic flow"
  forall c: Core do forall d: Core do
    (c != d & state.core[c].phase = IDLE & state.core[d].phase = IDLE)
    -> !(state.core[c].flow = state.core[d].flow & atomic(state.core[c].flow))
  end end;

invariant "only the holder runs in an atomic flow"
  forall c: Core do
    (state.core[c].phase = IDLE & atomic(state.core[c].flow)) ->
      exists w: Way do state.reference[w].valid & state.reference[w].flow = state.core[c].flow
        & state.reference[w].holder_valid & state.reference[w].holder = c end
  end;

-- drain distance of the cores: a request to a flow counts 3, an idle core
-- in a flow 2, a request to untagged work 1
function pending(var s: State): 0..3 * CORE_COUNT;
var n: 0..3 * CORE_COUNT;
begin
  n := 0;
  for c: Core do
    if s.core[c].phase = IDLE then
      if tagged(s.core[c].flow) then
        n := n + 2;
      end;
    elsif tagged(s.core[c].target) then
      n := n + 3;
    else
      n := n + 1;
    end;
  end;
  return n;
end;

-- every state must bring the drain distance down within DRAIN_LIMIT
-- cycles once cores only leave their flows, as soon as their port is free,
-- and link writes never wait. drain steps are transitions of the model, so
-- by induction every state drains completely.
function drains(var s: State): boolean;
var t: State;
var choice: PortChoice;
var flows: PortFlow;
var start: 0..3 * CORE_COUNT;
begin
  start := pending(s);
  if start = 0 then
    return true;
  end;
  t := s;
  for n := 1 to DRAIN_LIMIT do
    for p: Port do
      choice[p] := CORE_COUNT;
      flows[p] := UNTAGGED;
      for c: Core do
        if port_of(c) = p & choice[p] = CORE_COUNT & t.core[c].phase = IDLE & tagged(t.core[c].flow) then
          choice[p] := c;
        end;
      end;
    end;
    cycle(t, choice, flows, 0);
    if pending(t) < start then
      return true;
    end;
  end;
  return false;
end;

invariant "every request is granted"
  drains(state);
