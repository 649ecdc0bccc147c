-- Liard-ORD ordering protocol, message level, one pseudo-channel

const
  BANKS: 2;
  OPERATIONS: 2;
  COMMANDS: 3;
  INTAKE_DEPTH: 2;
  OP_QUEUE_DEPTH: 1;
  DRAM_CREDITS: 1;
  READ_TAG_DEPTH: 1;
  SLOTS: 2;
  ORDERS: COMMANDS + OPERATIONS;

type
  bank_t: scalarset(BANKS);
  op_t: 0..OPERATIONS-1;
  command_t: 0..COMMANDS-1;
  order_t: 0..ORDERS;
  opcode_t: enum { READ, WRITE };
  place_t: enum { AT_HOST, IN_INTAKE, AT_MATCH, AT_RESOLVE, PARKED, AT_DRAM, READING, FORWARDING, RETURNING, FINISHED };
  phase_t: enum { NOT_SENT, QUEUED, OP_MATCH, OP_RESOLVE, PENDING, ACTIVE, DONE, CLOSED, FREE };
  engine_t: enum { ENGINE_IDLE, RUNNING, RESULT_SENT, RETIRED };
  mode_t: enum { HOST_MODE, NEAR_MODE };
  item_t: enum { HOST_ITEM, LAUNCH_ITEM };

  command_r: record
    place: place_t;
    opcode: opcode_t;
    bank: bank_t;
    order: order_t;
    hits: array [op_t] of boolean;
    deps: array [op_t] of boolean;
    forward_op: op_t;
    seen_allocated: array [op_t] of boolean;
  end;

  operation_r: record
    phase: phase_t;
    bank: bank_t;
    fence: boolean;
    drained: boolean;
    released: boolean;
    order: order_t;
    result_valid: boolean;
    not_forwardable: boolean;
    engine: engine_t;
  end;

  dram_item_r: record
    kind: item_t;
    command: command_t;
    op: op_t;
  end;

var
  command: array [command_t] of command_r;
  operation: array [op_t] of operation_r;
  next_order: order_t;

  -- host and dispatch
  host_credits: 0..INTAKE_DEPTH;
  host_seen: array [op_t] of boolean;
  dispatch_credits: 0..OP_QUEUE_DEPTH;

  -- fence sequencer
  mode: array [bank_t] of mode_t;
  count: array [bank_t] of 0..OPERATIONS;
  fencing: array [bank_t] of boolean;
  drained_message: array [bank_t] of boolean;
  release_message: array [bank_t] of boolean;
  retire_report: array [bank_t] of 0..OPERATIONS;

  -- DRAM core
  dram_credits: 0..DRAM_CREDITS;
  dram_queue: array [0..DRAM_CREDITS-1] of dram_item_r;
  dram_queue_count: 0..DRAM_CREDITS;
  read_queue: array [0..READ_TAG_DEPTH-1] of command_t;
  read_queue_count: 0..READ_TAG_DEPTH;
  read_tags: 0..READ_TAG_DEPTH;
  last_write_order: array [bank_t] of order_t;
  last_order: array [bank_t] of order_t;
  finished: boolean;

-- occupancy

function count_place(p: place_t): 0..COMMANDS;
var n: 0..COMMANDS;
begin
  n := 0;
  for c: command_t do
    if command[c].place = p then n := n + 1; end;
  end;
  return n;
end;

function queued_ops(): 0..OPERATIONS;
var n: 0..OPERATIONS;
begin
  n := 0;
  for x: op_t do
    if operation[x].phase = QUEUED then n := n + 1; end;
  end;
  return n;
end;

function match_busy(): boolean;
begin
  return count_place(AT_MATCH) > 0 | exists x: op_t do operation[x].phase = OP_MATCH end;
end;

function resolve_busy(): boolean;
begin
  return count_place(AT_RESOLVE) > 0 | exists x: op_t do operation[x].phase = OP_RESOLVE end;
end;

function visible(x: op_t): boolean;
begin
  return operation[x].phase = PENDING | operation[x].phase = ACTIVE
       | operation[x].phase = DONE | operation[x].phase = CLOSED;
end;

function busy(x: op_t): boolean;
begin
  return operation[x].phase = PENDING | operation[x].phase = ACTIVE;
end;

function has_waiter(x: op_t): boolean;
begin
  return exists c: command_t do command[c].place = PARKED & command[c].deps[x] end;
end;

function has_forward(x: op_t): boolean;
begin
  return exists c: command_t do command[c].place = FORWARDING & command[c].forward_op = x end;
end;

-- A command counts as older than an operation from the moment it is stamped with an order.
function older_in_partition(b: bank_t; o: order_t): boolean;
begin
  return exists c: command_t do
    (command[c].place = IN_INTAKE | command[c].place = AT_MATCH
     | command[c].place = AT_RESOLVE | command[c].place = PARKED)
    & !isundefined(command[c].order) & command[c].bank = b & command[c].order < o
  end;
end;

function held(b: bank_t): boolean;
begin
  return exists x: op_t do
    visible(x) & operation[x].bank = b & operation[x].fence & operation[x].phase = PENDING
  end;
end;

function intake_head(): command_t;
begin
  for c: command_t do
    if command[c].place = IN_INTAKE then return c; end;
  end;
  error "empty intake";
end;

function hit_count(c: command_t): 0..OPERATIONS;
var n: 0..OPERATIONS;
begin
  n := 0;
  for x: op_t do
    if command[c].deps[x] then n := n + 1; end;
  end;
  return n;
end;

function the_hit(c: command_t): op_t;
begin
  for x: op_t do
    if command[c].deps[x] then return x; end;
  end;
  error "no hit";
end;

-- Forwarding rule of the hit table, for a command whose deps hold its live hits.
function forwardable(c: command_t): boolean;
var x: op_t;
begin
  if command[c].opcode != READ | hit_count(c) != 1 then return false; end;
  x := the_hit(c);
  return operation[x].phase = DONE & operation[x].result_valid & !operation[x].not_forwardable;
end;

procedure stamp(c: command_t);
begin
  command[c].order := next_order;
  next_order := next_order + 1;
end;

procedure send_to_dram(kind: item_t; c: command_t; x: op_t);
begin
  assert dram_credits > 0 "command without DRAM credit";
  assert dram_queue_count < DRAM_CREDITS "DRAM core buffer overflow";
  dram_credits := dram_credits - 1;
  dram_queue[dram_queue_count].kind := kind;
  if kind = HOST_ITEM then
    dram_queue[dram_queue_count].command := c;
    command[c].place := AT_DRAM;
    if command[c].opcode = READ then
      assert read_tags < READ_TAG_DEPTH "read tag queue overflow";
      read_tags := read_tags + 1;
    end;
  else
    dram_queue[dram_queue_count].op := x;
  end;
  dram_queue_count := dram_queue_count + 1;
end;

procedure close_hits(c: command_t);
begin
  for x: op_t do
    if command[c].deps[x] & operation[x].phase = DONE then
      operation[x].phase := CLOSED;
    end;
  end;
end;

-- A forward must see no write or operation between its operation and itself.
procedure check_forward(c: command_t; x: op_t);
begin
  assert operation[x].order < command[c].order "forward from a younger operation";
  for w: command_t do
    if !isundefined(command[w].order) & command[w].opcode = WRITE & command[w].bank = command[c].bank
       & command[w].order > operation[x].order & command[w].order < command[c].order then
      error "forward skips a younger write";
    end;
  end;
  for y: op_t do
    if y != x & !isundefined(operation[y].order) & operation[y].bank = command[c].bank
       & operation[y].order > operation[x].order & operation[y].order < command[c].order then
      error "forward skips a younger operation";
    end;
  end;
end;

procedure forward(c: command_t; x: op_t);
begin
  check_forward(c, x);
  command[c].place := FORWARDING;
  command[c].forward_op := x;
end;

procedure park(c: command_t);
begin
  for x: op_t do
    if command[c].deps[x] then
      assert operation[x].order < command[c].order "command parks on a younger operation";
    end;
  end;
  command[c].place := PARKED;
end;

-- host

ruleset opcode: opcode_t; b: bank_t do
  rule "host sends a command"
    host_credits > 0 & exists c: command_t do command[c].place = AT_HOST end
  ==>
  var c: command_t;
  begin
    assert count_place(IN_INTAKE) < INTAKE_DEPTH "intake overflow";
    for i: command_t do
      if command[i].place = AT_HOST & isundefined(c) then c := i; end;
    end;
    command[c].place := IN_INTAKE;
    command[c].opcode := opcode;
    command[c].bank := b;
    command[c].seen_allocated := host_seen;
    host_credits := host_credits - 1;
  end;
end;

ruleset c: command_t do
  rule "host receives read data"
    command[c].place = RETURNING
  ==>
  begin
    assert command[c].opcode = READ "read data for a write";
    command[c].place := FINISHED;
  end;
end;

-- dispatch and fence sequencer

ruleset b: bank_t do
  rule "dispatch sends an operation"
    dispatch_credits > 0 & exists x: op_t do operation[x].phase = NOT_SENT end
  ==>
  var x: op_t;
  begin
    assert queued_ops() < OP_QUEUE_DEPTH "operation queue overflow";
    for i: op_t do
      if operation[i].phase = NOT_SENT & isundefined(x) then x := i; end;
    end;
    operation[x].phase := QUEUED;
    operation[x].bank := b;
    operation[x].fence := mode[b] = HOST_MODE & count[b] = 0 & !fencing[b];
    if operation[x].fence then fencing[b] := true; end;
    count[b] := count[b] + 1;
    dispatch_credits := dispatch_credits - 1;
  end;
end;

ruleset b: bank_t do
  rule "top receives fence_drained"
    drained_message[b]
  ==>
  begin
    assert fencing[b] & mode[b] = HOST_MODE "unexpected fence_drained";
    mode[b] := NEAR_MODE;
    fencing[b] := false;
    drained_message[b] := false;
    release_message[b] := true;
  end;

  rule "top receives fence_retire"
    retire_report[b] > 0
  ==>
  begin
    assert count[b] > 0 & mode[b] = NEAR_MODE "unexpected fence_retire";
    count[b] := count[b] - 1;
    if count[b] = 0 then mode[b] := HOST_MODE; end;
    retire_report[b] := retire_report[b] - 1;
  end;
end;

-- partition: intake, match, resolve

rule "command enters match"
  count_place(IN_INTAKE) > 0 & !match_busy()
  & !held(command[intake_head()].bank)
  & !exists x: op_t do operation[x].phase = QUEUED end
==>
var c: command_t;
begin
  c := intake_head();
  if isundefined(command[c].order) then stamp(c); end;
  for x: op_t do
    command[c].hits[x] := visible(x) & operation[x].bank = command[c].bank;
    if command[c].seen_allocated[x] then
      assert !isundefined(operation[x].order) & operation[x].order < command[c].order "op_allocated seen but command older";
    end;
  end;
  undefine command[c].seen_allocated;
  command[c].place := AT_MATCH;
  assert host_credits < INTAKE_DEPTH "host credit overflow";
  host_credits := host_credits + 1;
end;

rule "operation enters match"
  !match_busy() & exists x: op_t do operation[x].phase = QUEUED end
==>
begin
  for x: op_t do
    if operation[x].phase = QUEUED then operation[x].phase := OP_MATCH; end;
  end;
  assert dispatch_credits < OP_QUEUE_DEPTH "operation credit overflow";
  dispatch_credits := dispatch_credits + 1;
end;

rule "match to resolve"
  match_busy() & !resolve_busy()
==>
begin
  for c: command_t do
    if command[c].place = AT_MATCH then command[c].place := AT_RESOLVE; end;
  end;
  for x: op_t do
    if operation[x].phase = OP_MATCH then operation[x].phase := OP_RESOLVE; end;
  end;
end;

ruleset x: op_t do
  rule "operation allocated"
    operation[x].phase = OP_RESOLVE
  ==>
  begin
    operation[x].phase := PENDING;
    operation[x].order := next_order;
    next_order := next_order + 1;
    operation[x].result_valid := false;
    operation[x].not_forwardable := false;
    for y: op_t do
      if y != x & visible(y) & operation[y].bank = operation[x].bank then
        operation[y].not_forwardable := true;
      end;
    end;
    host_seen[x] := true;
  end;
end;

-- Live hits go to deps, then the hit table picks park, forward or pass.
ruleset c: command_t do
  rule "command resolves"
    command[c].place = AT_RESOLVE
  ==>
  var must_park: boolean;
      queue_ahead: boolean;
  begin
    must_park := false;
    queue_ahead := false;
    for x: op_t do
      command[c].deps[x] := command[c].hits[x] & visible(x);
      if command[c].deps[x] & busy(x) then must_park := true; end;
      if command[c].deps[x] & has_waiter(x) then queue_ahead := true; end;
    end;

    if !must_park & !queue_ahead & forwardable(c) then
      undefine command[c].hits;
      forward(c, the_hit(c));
      undefine command[c].deps;
    elsif must_park | queue_ahead then
      if count_place(PARKED) < SLOTS then
        undefine command[c].hits;
        park(c);
      else
        undefine command[c].deps;
      end;
    elsif dram_credits > 0 & (command[c].opcode = WRITE | read_tags < READ_TAG_DEPTH) then
      if command[c].opcode = WRITE then close_hits(c); end;
      undefine command[c].hits;
      undefine command[c].deps;
      send_to_dram(HOST_ITEM, c, 0);
    else
      undefine command[c].deps;
    end;
  end;

  rule "waiter issues"
    command[c].place = PARKED
    & forall x: op_t do !(command[c].deps[x] & busy(x)) end
    & !exists w: command_t do
        w != c & command[w].place = PARKED & command[w].order < command[c].order
        & exists x: op_t do command[w].deps[x] & command[c].deps[x] end
      end
    & (forwardable(c) | dram_credits > 0 & (command[c].opcode = WRITE | read_tags < READ_TAG_DEPTH))
  ==>
  begin
    if forwardable(c) then
      forward(c, the_hit(c));
    else
      if command[c].opcode = WRITE then close_hits(c); end;
      send_to_dram(HOST_ITEM, c, 0);
    end;
    undefine command[c].deps;
  end;
end;

-- partition: fence, launch, retire, free

ruleset x: op_t do
  rule "partition sends fence_drained"
    operation[x].phase = PENDING & operation[x].fence & !operation[x].drained
    & !older_in_partition(operation[x].bank, operation[x].order)
  ==>
  begin
    assert !drained_message[operation[x].bank] "second fence_drained in flight";
    operation[x].drained := true;
    drained_message[operation[x].bank] := true;
  end;

  rule "partition sends LAUNCH"
    operation[x].phase = PENDING
    & (!operation[x].fence | operation[x].released)
    & !older_in_partition(operation[x].bank, operation[x].order)
    & !exists y: op_t do
        y != x & operation[y].phase = PENDING & operation[y].bank = operation[x].bank
        & operation[y].order < operation[x].order
      end
    & dram_credits > 0
  ==>
  begin
    send_to_dram(LAUNCH_ITEM, 0, x);
    operation[x].phase := ACTIVE;
  end;

  rule "entry frees"
    operation[x].phase = CLOSED & !has_waiter(x) & !has_forward(x)
  ==>
  begin
    operation[x].phase := FREE;
    undefine operation[x].result_valid;
    undefine operation[x].not_forwardable;
  end;
end;

ruleset b: bank_t do
  rule "partition receives fence_release"
    release_message[b]
  ==>
  var found: boolean;
  begin
    found := false;
    for x: op_t do
      if operation[x].phase = PENDING & operation[x].bank = b & operation[x].fence
         & operation[x].drained & !operation[x].released then
        assert !found "fence_release matches two entries";
        operation[x].released := true;
        found := true;
      end;
    end;
    assert found "unexpected fence_release";
    release_message[b] := false;
  end;
end;

ruleset c: command_t do
  rule "forward token reads the result buffer"
    command[c].place = FORWARDING
  ==>
  begin
    command[c].place := RETURNING;
    undefine command[c].forward_op;
  end;
end;

-- DRAM core and engine

rule "DRAM core takes a command"
  dram_queue_count > 0
==>
var c: command_t;
    x: op_t;
    b: bank_t;
begin
  if dram_queue[0].kind = HOST_ITEM then
    c := dram_queue[0].command;
    b := command[c].bank;
    for y: op_t do
      if !isundefined(operation[y].order) & operation[y].bank = b then
        if operation[y].order < command[c].order then
          assert operation[y].engine = RETIRED "younger command reaches the bank before the operation retired";
        else
          assert operation[y].engine = ENGINE_IDLE "older command reaches the bank after the LAUNCH";
        end;
      end;
    end;
    if command[c].opcode = WRITE then
      assert isundefined(last_order[b]) | last_order[b] < command[c].order "write out of order";
      last_write_order[b] := command[c].order;
      command[c].place := FINISHED;
    else
      assert isundefined(last_write_order[b]) | last_write_order[b] < command[c].order "read passes a write";
      assert read_queue_count < READ_TAG_DEPTH "DRAM read return overflow";
      read_queue[read_queue_count] := c;
      read_queue_count := read_queue_count + 1;
      command[c].place := READING;
    end;
    last_order[b] := command[c].order;
  else
    x := dram_queue[0].op;
    b := operation[x].bank;
    assert operation[x].engine = ENGINE_IDLE "second LAUNCH for one entry";
    assert mode[b] = NEAR_MODE "LAUNCH to a bank in host mode";
    for y: op_t do
      if y != x & !isundefined(operation[y].order) & operation[y].bank = b & operation[y].order < operation[x].order then
        assert operation[y].engine != ENGINE_IDLE "LAUNCH ahead of an older operation of its bank";
      end;
    end;
    operation[x].engine := RUNNING;
  end;

  for i: 0..DRAM_CREDITS-1 do
    if i + 1 < dram_queue_count then dram_queue[i] := dram_queue[i + 1]; end;
  end;
  undefine dram_queue[DRAM_CREDITS - 1];
  dram_queue_count := dram_queue_count - 1;
  assert dram_credits < DRAM_CREDITS "DRAM credit overflow";
  dram_credits := dram_credits + 1;
end;

rule "DRAM core returns read data"
  read_queue_count > 0
==>
var c: command_t;
begin
  c := read_queue[0];
  for i: 0..READ_TAG_DEPTH-1 do
    if i + 1 < read_queue_count then read_queue[i] := read_queue[i + 1]; end;
  end;
  undefine read_queue[READ_TAG_DEPTH - 1];
  read_queue_count := read_queue_count - 1;
  assert read_tags > 0 "read data without a tag";
  read_tags := read_tags - 1;
  command[c].place := RETURNING;
end;

-- The engine runs the operations of one bank in LAUNCH order.
ruleset x: op_t do
  rule "engine writes its result"
    operation[x].engine = RUNNING
    & !exists y: op_t do
        y != x & !isundefined(operation[y].order) & operation[y].bank = operation[x].bank
        & operation[y].order < operation[x].order & operation[y].engine != RETIRED
      end
  ==>
  begin
    operation[x].engine := RESULT_SENT;
    assert operation[x].phase = ACTIVE "result for an entry that is not ACTIVE";
    operation[x].result_valid := true;
  end;

  rule "engine retires"
    operation[x].engine = RESULT_SENT
  ==>
  begin
    operation[x].engine := RETIRED;
    assert operation[x].phase = ACTIVE "retire for an entry that is not ACTIVE";
    operation[x].phase := DONE;
    retire_report[operation[x].bank] := retire_report[operation[x].bank] + 1;
  end;
end;

-- properties

function quiet(): boolean;
begin
  return (forall c: command_t do command[c].place = FINISHED end)
       & (forall x: op_t do operation[x].engine = RETIRED end)
       & (forall b: bank_t do count[b] = 0 & mode[b] = HOST_MODE & retire_report[b] = 0 end)
       & host_credits = INTAKE_DEPTH & dispatch_credits = OP_QUEUE_DEPTH & dram_credits = DRAM_CREDITS;
end;

-- A finished run toggles this flag, so the stuttering check reports only runs that stop early.
rule "run finished"
  quiet()
==>
begin
  finished := !finished;
end;

liveness "every command and operation completes" quiet();

invariant "near-bank mode only with operations"
  forall b: bank_t do mode[b] = NEAR_MODE -> count[b] > 0 end;

invariant "one operation in match or resolve"
  (exists x: op_t do operation[x].phase = OP_MATCH end -> count_place(AT_MATCH) = 0)
  & (exists x: op_t do operation[x].phase = OP_RESOLVE end -> count_place(AT_RESOLVE) = 0);

-- review cases reached

cover "operation allocated while a command to its bank waits in the intake, DRAM credits out"
  exists x: op_t do exists c: command_t do
    operation[x].phase = PENDING & command[c].place = IN_INTAKE
    & command[c].bank = operation[x].bank & dram_credits = 0
  end end;

cover "same, with the host-mode fence held"
  exists x: op_t do exists c: command_t do
    operation[x].phase = PENDING & operation[x].fence & command[c].place = IN_INTAKE
    & command[c].bank = operation[x].bank & dram_credits = 0
  end end;

cover "command matched before an allocation and resolving after it"
  exists x: op_t do exists c: command_t do
    operation[x].phase = PENDING & command[c].place = AT_RESOLVE
    & command[c].bank = operation[x].bank & command[c].order < operation[x].order
  end end;

cover "write and read parked on one operation"
  exists x: op_t do exists w: command_t do exists r: command_t do
    command[w].place = PARKED & command[w].opcode = WRITE & command[w].deps[x]
    & command[r].place = PARKED & command[r].opcode = READ & command[r].deps[x]
  end end end;

cover "closed entry with a waiter left"
  exists x: op_t do operation[x].phase = CLOSED & has_waiter(x) end;

cover "read forwarded"
  exists c: command_t do command[c].place = FORWARDING end;

cover "fenced and unfenced operation on one bank"
  exists x: op_t do exists y: op_t do
    x != y & visible(x) & visible(y) & operation[x].bank = operation[y].bank
    & operation[x].fence & !operation[y].fence
  end end;

cover "retire report in flight while the next operation is dispatched"
  exists x: op_t do exists b: bank_t do
    retire_report[b] > 0 & operation[x].phase = QUEUED & operation[x].bank = b
  end end;

startstate "reset"
begin
  for c: command_t do
    command[c].place := AT_HOST;
    undefine command[c].opcode;
    undefine command[c].bank;
    undefine command[c].order;
    undefine command[c].hits;
    undefine command[c].deps;
    undefine command[c].forward_op;
    undefine command[c].seen_allocated;
  end;
  for x: op_t do
    operation[x].phase := NOT_SENT;
    undefine operation[x].bank;
    operation[x].fence := false;
    operation[x].drained := false;
    operation[x].released := false;
    undefine operation[x].order;
    undefine operation[x].result_valid;
    undefine operation[x].not_forwardable;
    operation[x].engine := ENGINE_IDLE;
    host_seen[x] := false;
  end;
  next_order := 0;
  host_credits := INTAKE_DEPTH;
  dispatch_credits := OP_QUEUE_DEPTH;
  for b: bank_t do
    mode[b] := HOST_MODE;
    count[b] := 0;
    fencing[b] := false;
    drained_message[b] := false;
    release_message[b] := false;
    retire_report[b] := 0;
    undefine last_write_order[b];
    undefine last_order[b];
  end;
  dram_credits := DRAM_CREDITS;
  undefine dram_queue;
  dram_queue_count := 0;
  undefine read_queue;
  read_queue_count := 0;
  read_tags := 0;
  finished := false;
end;
