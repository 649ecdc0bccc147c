-- Liard-ORD partition pipeline, one pseudo-channel, cycle by cycle

const
  BANKS: 2;
  ENTRIES: 2;
  SLOTS: 2;
  COMMANDS: 3;
  OPERATIONS: 3;
  INTAKE_DEPTH: 2;
  OP_QUEUE_DEPTH: 2;
  FORWARD_QUEUE_DEPTH: 1;
  DRAM_CREDITS: 1;
  READ_TAG_DEPTH: 1;
  ADDRESSES: 3;
  TOP_VALUE: COMMANDS + 2 * OPERATIONS;

type
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..1;
  column_t: 0..1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..TOP_VALUE;
  gen_t: 0..1;
  op_id_t: 0..OPERATIONS-1;
  state_t: enum { FREE, PENDING, ACTIVE, DONE, CLOSED };
  opcode_t: enum { READ, WRITE };
  mode_t: enum { HOST_MODE, NEAR_MODE };
  stage_t: enum { EMPTY, COMMAND_STAGE, OPERATION_STAGE };
  item_t: enum { HOST_ITEM, LAUNCH_ITEM };

  -- environment choices per cycle (0 is none)
  host_choice_t: 0..2*ADDRESSES;
  op_choice_t: 0..BANKS+1;
  engine_choice_t: 0..ENTRIES;

  command_r: record
    opcode: opcode_t;
    address: address_t;
    data: value_t;
    older: array [entry_t] of boolean;
  end;

  operation_r: record
    bank: bank_t;
    beats: 1..2;
    fence: boolean;
    id: op_id_t;
  end;

  entry_r: record
    state: state_t;
    gen: gen_t;
    bank: bank_t;
    fence: boolean;
    drained: boolean;
    released: boolean;
    beat_valid: array [beat_t] of boolean;
    not_forwardable: boolean;
    uses: 0..FORWARD_QUEUE_DEPTH;
    elder: array [entry_t] of boolean;
    retired_before: array [entry_t] of boolean;
    -- engine side, kept here for the checks
    op: op_id_t;
    beats: 1..2;
    launched: boolean;
    beats_done: 0..2;
    input: array [column_t] of value_t;
  end;

  slot_r: record
    used: boolean;
    command: command_r;
    deps: array [entry_t] of boolean;
    after: array [slot_t] of boolean;
  end;

  token_r: record
    entry: entry_t;
    beat: beat_t;
    data: value_t;
  end;

  dram_item_r: record
    kind: item_t;
    command: command_r;
    entry: entry_t;
  end;

var
  -- host and dispatch
  host_credits: 0..INTAKE_DEPTH;
  commands_sent: 0..COMMANDS;
  dispatch_credits: 0..OP_QUEUE_DEPTH;
  ops_sent: 0..OPERATIONS;

  -- top fence sequencer
  mode: array [bank_t] of mode_t;
  count: array [bank_t] of 0..OPERATIONS;
  fencing: array [bank_t] of boolean;
  drained_pending: array [bank_t] of boolean;

  -- partition
  intake: array [0..INTAKE_DEPTH-1] of command_r;
  intake_count: 0..INTAKE_DEPTH;
  op_queue: array [0..OP_QUEUE_DEPTH-1] of operation_r;
  op_queue_count: 0..OP_QUEUE_DEPTH;
  match_kind: stage_t;
  match_command: command_r;
  match_operation: operation_r;
  match_hit: array [entry_t] of boolean;
  match_gen: array [entry_t] of gen_t;
  match_hit_op: array [entry_t] of op_id_t;
  entry: array [entry_t] of entry_r;
  result: array [entry_t] of array [beat_t] of value_t;
  slot: array [slot_t] of slot_r;
  forward_queue: array [0..FORWARD_QUEUE_DEPTH-1] of token_r;
  forward_count: 0..FORWARD_QUEUE_DEPTH;
  dram_credits: 0..DRAM_CREDITS;
  read_tags: 0..READ_TAG_DEPTH;

  -- DRAM core
  dram_queue: array [0..DRAM_CREDITS-1] of dram_item_r;
  dram_count: 0..DRAM_CREDITS;
  read_return_count: 0..READ_TAG_DEPTH;
  dram: array [address_t] of value_t;

  -- memory in the order of the specification
  spec: array [address_t] of value_t;
  finished: boolean;

-- address map: bank 0 has columns 0 and 1, bank 1 has column 0

function bank_of(a: address_t): bank_t;
begin
  if a < 2 then return 0; else return 1; end;
end;

function column_of(a: address_t): column_t;
begin
  if a = 1 then return 1; else return 0; end;
end;

function address_at(b: bank_t; c: column_t): address_t;
begin
  if b = 0 then return c; else return 2; end;
end;

function has_column(b: bank_t; c: column_t): boolean;
begin
  return b = 0 | c = 0;
end;

function result_value(id: op_id_t; j: beat_t): value_t;
begin
  return COMMANDS + 1 + 2 * id + j;
end;

-- table queries

function busy(e: entry_t): boolean;
begin
  return entry[e].state = PENDING | entry[e].state = ACTIVE;
end;

function column_used(e: entry_t): boolean;
begin
  return exists s: slot_t do slot[s].used & slot[s].deps[e] end;
end;

function held(b: bank_t): boolean;
begin
  return exists e: entry_t do
    entry[e].state = PENDING & entry[e].fence & entry[e].bank = b
  end;
end;

-- Commands that the operation in e must see leave before its fence drains or it launches.
function older_waiting(e: entry_t): boolean;
begin
  return (match_kind = COMMAND_STAGE & match_command.older[e])
       | exists s: slot_t do slot[s].used & slot[s].command.older[e] end;
end;

function launchable(e: entry_t): boolean;
begin
  return entry[e].state = PENDING
       & (!entry[e].fence | entry[e].released)
       & !older_waiting(e)
       & !exists f: entry_t do
           f != e & entry[e].elder[f] & entry[f].state = PENDING & entry[f].bank = entry[e].bank
         end;
end;

-- The engine runs the operations of one bank in LAUNCH order.
function engine_may_act(e: entry_t): boolean;
begin
  return entry[e].state = ACTIVE & entry[e].launched
       & !exists f: entry_t do
           f != e & entry[e].elder[f] & entry[f].state = ACTIVE & entry[f].bank = entry[e].bank
         end;
end;

function ready(s: slot_t; retiring: engine_choice_t): boolean;
begin
  return slot[s].used
       & (forall e: entry_t do
            !slot[s].deps[e] | !busy(e) | retiring = e + 1
          end)
       & (forall t: slot_t do !slot[s].after[t] end);
end;

-- Forward test of the hit table for one live entry: DONE, result address, beat valid, forwardable.
function forward_beat_ok(e: entry_t; a: address_t; done: boolean): boolean;
begin
  return done & entry[e].bank = bank_of(a) & entry[e].beat_valid[column_of(a)]
       & !entry[e].not_forwardable;
end;

function single_dep(s: slot_t): boolean;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if slot[s].deps[e] then n := n + 1; end;
  end;
  return n = 1;
end;

function first_dep(s: slot_t): entry_t;
begin
  for e: entry_t do
    if slot[s].deps[e] then return e; end;
  end;
  error "slot without deps";
end;

function waiter_forwards(s: slot_t; retiring: engine_choice_t): boolean;
var e: entry_t;
begin
  if slot[s].command.opcode != READ | !single_dep(s) then return false; end;
  e := first_dep(s);
  return forward_beat_ok(e, slot[s].command.address,
                         entry[e].state = DONE | retiring = e + 1 & entry[e].state = ACTIVE);
end;

function reclaimable(e: entry_t): boolean;
begin
  return entry[e].state = DONE & !column_used(e) & entry[e].uses = 0;
end;

function host_ok(h: host_choice_t): boolean;
begin
  return h = 0 | host_credits > 0 & commands_sent < COMMANDS;
end;

function op_ok(o: op_choice_t): boolean;
begin
  return o = 0 | dispatch_credits > 0 & ops_sent < OPERATIONS;
end;

function engine_ok(g: engine_choice_t): boolean;
begin
  return g = 0 | engine_may_act(g - 1);
end;

-- DRAM core

procedure dram_take();
var item: dram_item_r;
    a: address_t;
    b: bank_t;
begin
  item := dram_queue[0];
  for i: 0..DRAM_CREDITS-1 do
    if i + 1 < dram_count then dram_queue[i] := dram_queue[i + 1]; end;
  end;
  undefine dram_queue[dram_count - 1];
  dram_count := dram_count - 1;
  assert dram_credits < DRAM_CREDITS "DRAM credit overflow";
  dram_credits := dram_credits + 1;

  if item.kind = HOST_ITEM then
    a := item.command.address;
    b := bank_of(a);
    for e: entry_t do
      if entry[e].state = ACTIVE & entry[e].bank = b & entry[e].launched then
        error "host command reaches a bank that runs an operation";
      end;
    end;
    if item.command.opcode = WRITE then
      dram[a] := item.command.data;
    else
      assert dram[a] = item.command.data "READ returns the wrong data";
      assert read_return_count < READ_TAG_DEPTH "DRAM read return overflow";
      read_return_count := read_return_count + 1;
    end;
  else
    assert entry[item.entry].state = ACTIVE & !entry[item.entry].launched "unexpected LAUNCH";
    assert mode[entry[item.entry].bank] = NEAR_MODE "LAUNCH to a bank in host mode";
    entry[item.entry].launched := true;
  end;
end;

procedure dram_slot();
begin
  assert dram_credits > 0 "command without DRAM credit";
  assert dram_count < DRAM_CREDITS "DRAM core buffer overflow";
  dram_credits := dram_credits - 1;
  dram_count := dram_count + 1;
end;

procedure dram_send(command: command_r);
begin
  dram_slot();
  dram_queue[dram_count - 1].kind := HOST_ITEM;
  dram_queue[dram_count - 1].command := command;
  undefine dram_queue[dram_count - 1].command.older;
  if command.opcode = READ then
    assert read_tags < READ_TAG_DEPTH "read tag queue overflow";
    read_tags := read_tags + 1;
  end;
end;

procedure dram_launch(e: entry_t);
begin
  dram_slot();
  dram_queue[dram_count - 1].kind := LAUNCH_ITEM;
  dram_queue[dram_count - 1].entry := e;
end;

procedure forward_push(e: entry_t; j: beat_t; data: value_t);
begin
  assert forward_count < FORWARD_QUEUE_DEPTH "forward queue overflow";
  forward_queue[forward_count].entry := e;
  forward_queue[forward_count].beat := j;
  forward_queue[forward_count].data := data;
  forward_count := forward_count + 1;
  entry[e].uses := entry[e].uses + 1;
end;

procedure close_entry(e: entry_t);
begin
  if entry[e].state = DONE then entry[e].state := CLOSED; end;
end;

procedure free_entry(e: entry_t);
var gen: gen_t;
begin
  gen := entry[e].gen;
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].gen := gen;
  undefine result[e];
  for f: entry_t do
    if f != e & (entry[f].state = PENDING | entry[f].state = ACTIVE) then
      entry[f].elder[e] := false;
    end;
    if f != e & entry[f].state != FREE then
      entry[f].retired_before[e] := false;
    end;
  end;
end;

-- one clock edge

procedure cycle(host_in: host_choice_t; op_in: op_choice_t; engine_in: engine_choice_t;
                take: boolean);
var
  port_busy: boolean;
  forward_room: 0..FORWARD_QUEUE_DEPTH;
  pick: 0..SLOTS;
  pick_forward: boolean;
  launch: 0..ENTRIES;
  drained_now: array [entry_t] of boolean;
  free_now: array [entry_t] of boolean;
  resolved: boolean;
  target: 0..ENTRIES;
  live: array [entry_t] of boolean;
  must_park: boolean;
  queue_ahead: boolean;
  forward_to: 0..ENTRIES;
  action: enum { NO_ACTION, PARK, FORWARD, PASS };
  park_slot: 0..SLOTS;
  enter: stage_t;
  new_command: command_r;
  new_hit: array [entry_t] of boolean;
  new_gen: array [entry_t] of gen_t;
  new_hit_op: array [entry_t] of op_id_t;
  new_operation: operation_r;
  e: entry_t;
  j: beat_t;
  a: address_t;
  b: bank_t;
  n: 0..ENTRIES;
  token: token_r;
  retiring: engine_choice_t;
  give: boolean;
begin
  -- decisions, all from the current state

  -- A retire registered at the pin lets its waiters go in this edge.
  retiring := 0;
  if engine_in != 0 then
    if entry[engine_in - 1].beats_done = entry[engine_in - 1].beats then retiring := engine_in; end;
  end;

  forward_room := FORWARD_QUEUE_DEPTH - forward_count;
  port_busy := false;

  pick := 0;
  pick_forward := false;
  for s: slot_t do
    if pick = 0 & ready(s, retiring) then
      if waiter_forwards(s, retiring) then
        if forward_room > 0 then
          pick := s + 1;
          pick_forward := true;
          forward_room := forward_room - 1;
        end;
      elsif dram_credits > 0 & (slot[s].command.opcode = WRITE | read_tags < READ_TAG_DEPTH) then
        pick := s + 1;
        port_busy := true;
      end;
    end;
  end;

  launch := 0;
  if !port_busy & dram_credits > 0 then
    for f: entry_t do
      if launch = 0 & launchable(f) then
        launch := f + 1;
        port_busy := true;
      end;
    end;
  end;

  for f: entry_t do
    drained_now[f] := entry[f].state = PENDING & entry[f].fence & !entry[f].drained & !older_waiting(f);
    free_now[f] := entry[f].state = CLOSED & !column_used(f) & entry[f].uses = 0;
  end;

  resolved := false;
  target := 0;
  action := NO_ACTION;
  park_slot := 0;
  forward_to := 0;
  undefine live;

  if match_kind = OPERATION_STAGE then
    for f: entry_t do
      if target = 0 & entry[f].state = FREE then target := f + 1; end;
    end;
    for f: entry_t do
      if target = 0 & reclaimable(f)
         & !exists g: entry_t do g != f & reclaimable(g) & entry[g].retired_before[f] end then
        target := f + 1;
      end;
    end;
    resolved := target != 0;
  elsif match_kind = COMMAND_STAGE then
    must_park := false;
    queue_ahead := false;
    n := 0;
    for f: entry_t do
      live[f] := match_hit[f] & entry[f].state != FREE & match_gen[f] = entry[f].gen;
      if match_hit[f] & entry[f].state != FREE then
        assert (match_gen[f] = entry[f].gen) = (match_hit_op[f] = entry[f].op) "generation aliases";
      end;
      if live[f] then
        n := n + 1;
        if busy(f) then must_park := true; end;
        if column_used(f) then queue_ahead := true; end;
      end;
    end;

    if must_park then
      action := PARK;
    elsif match_command.opcode = READ & n = 1 & !queue_ahead then
      for f: entry_t do
        if live[f] & forward_beat_ok(f, match_command.address, entry[f].state = DONE) then
          forward_to := f + 1;
        end;
      end;
      if forward_to != 0 then action := FORWARD; else action := PASS; end;
    elsif queue_ahead then
      action := PARK;
    else
      action := PASS;
    end;

    if action = PARK then
      for s: slot_t do
        if park_slot = 0 & !slot[s].used then park_slot := s + 1; end;
      end;
      resolved := park_slot != 0;
    elsif action = FORWARD then
      resolved := forward_room > 0;
    else
      resolved := !port_busy & dram_credits > 0
                & (match_command.opcode = WRITE | read_tags < READ_TAG_DEPTH);
      if resolved then port_busy := true; end;
    end;
  end;

  -- A CLOSED entry that the resolving command parks on stays, although its column is empty now.
  if match_kind = COMMAND_STAGE & resolved & action = PARK then
    for f: entry_t do
      if live[f] then free_now[f] := false; end;
    end;
  end;

  -- Operations go ahead of host commands into the match stage.
  enter := EMPTY;
  undefine new_command;
  undefine new_operation;
  undefine new_hit;
  undefine new_gen;
  undefine new_hit_op;
  if match_kind = EMPTY | resolved then
    if op_queue_count > 0 then
      enter := OPERATION_STAGE;
      new_operation := op_queue[0];
    elsif intake_count > 0 then
      if !held(bank_of(intake[0].address)) then
        enter := COMMAND_STAGE;
        new_command := intake[0];
        for f: entry_t do
          new_command.older[f] := false;
          new_hit[f] := entry[f].state != FREE & entry[f].bank = bank_of(new_command.address);
          if new_hit[f] then
            new_gen[f] := entry[f].gen;
            new_hit_op[f] := entry[f].op;
          end;
        end;
      end;
    end;
  end;

  -- DRAM core and return port

  -- Read data leaves the DRAM core in the edge after it took the READ.
  give := read_return_count > 0;
  if take then dram_take(); end;

  if give then
    read_return_count := read_return_count - 1;
    assert read_tags > 0 "read data without a tag";
    read_tags := read_tags - 1;
  elsif forward_count > 0 then
    token := forward_queue[0];
    for i: 0..FORWARD_QUEUE_DEPTH-1 do
      if i + 1 < forward_count then forward_queue[i] := forward_queue[i + 1]; end;
    end;
    undefine forward_queue[forward_count - 1];
    forward_count := forward_count - 1;
    assert result[token.entry][token.beat] = token.data "forward returns the wrong data";
    entry[token.entry].uses := entry[token.entry].uses - 1;
  end;

  -- engine result or retire

  if engine_in != 0 then
    e := engine_in - 1;
    b := entry[e].bank;
    if entry[e].beats_done = 0 then
      for c: column_t do
        if has_column(b, c) then
          assert dram[address_at(b, c)] = entry[e].input[c] "operation reads the wrong window";
        end;
      end;
    end;
    if entry[e].beats_done < entry[e].beats then
      j := entry[e].beats_done;
      result[e][j] := result_value(entry[e].op, j);
      entry[e].beat_valid[j] := true;
      if has_column(b, j) then
        dram[address_at(b, j)] := result_value(entry[e].op, j);
      end;
      entry[e].beats_done := entry[e].beats_done + 1;
    else
      entry[e].state := DONE;
      for f: entry_t do
        if f != e & (entry[f].state = DONE | entry[f].state = CLOSED) then
          entry[f].retired_before[e] := true;
        end;
      end;
      undefine entry[e].launched;
      undefine entry[e].beats_done;
      undefine entry[e].input;
      undefine entry[e].beats;
      undefine entry[e].elder;
      for f: entry_t do
        if f != e & (entry[f].state = PENDING | entry[f].state = ACTIVE) then
          entry[f].elder[e] := false;
        end;
      end;
      assert count[b] > 0 & mode[b] = NEAR_MODE "unexpected retire";
      count[b] := count[b] - 1;
      if count[b] = 0 then mode[b] := HOST_MODE; end;
    end;
  end;

  -- waiter issue, ahead of LAUNCH and pass-through on the DRAM port

  if pick != 0 then
    if pick_forward then
      e := first_dep(pick - 1);
      forward_push(e, column_of(slot[pick - 1].command.address), slot[pick - 1].command.data);
    else
      if slot[pick - 1].command.opcode = WRITE then
        for f: entry_t do
          if slot[pick - 1].deps[f] then close_entry(f); end;
        end;
      end;
      dram_send(slot[pick - 1].command);
    end;
    undefine slot[pick - 1];
    slot[pick - 1].used := false;
    for s: slot_t do
      if slot[s].used then slot[s].after[pick - 1] := false; end;
    end;
  end;

  if launch != 0 then
    e := launch - 1;
    dram_launch(e);
    entry[e].state := ACTIVE;
    entry[e].launched := false;
    entry[e].beats_done := 0;
    undefine entry[e].fence;
    undefine entry[e].drained;
    undefine entry[e].released;
  end;

  -- fence round trip

  -- The top answers a fence_drained one edge later.
  for c: bank_t do
    if drained_pending[c] then
      assert fencing[c] & mode[c] = HOST_MODE "unexpected fence_drained at the top";
      mode[c] := NEAR_MODE;
      fencing[c] := false;
      drained_pending[c] := false;
      n := 0;
      for f: entry_t do
        if entry[f].state = PENDING & entry[f].bank = c & entry[f].fence & entry[f].drained
           & !entry[f].released then
          entry[f].released := true;
          n := n + 1;
        end;
      end;
      assert n = 1 "unexpected fence_release";
    end;
  end;

  for f: entry_t do
    if drained_now[f] then
      entry[f].drained := true;
      assert !drained_pending[entry[f].bank] "second fence_drained";
      drained_pending[entry[f].bank] := true;
    end;
  end;

  for f: entry_t do
    if free_now[f] then free_entry(f); end;
  end;

  -- resolve

  if match_kind = COMMAND_STAGE & resolved then
    if action = PARK then
      slot[park_slot - 1].used := true;
      slot[park_slot - 1].command := match_command;
      slot[park_slot - 1].deps := live;
      for t: slot_t do
        slot[park_slot - 1].after[t] := t + 1 != pick & t + 1 != park_slot & slot[t].used
          & exists f: entry_t do live[f] & slot[t].deps[f] end;
      end;
    elsif action = FORWARD then
      forward_push(forward_to - 1, column_of(match_command.address), match_command.data);
    else
      if match_command.opcode = WRITE then
        for f: entry_t do
          if live[f] then close_entry(f); end;
        end;
      end;
      dram_send(match_command);
    end;
  end;

  -- The command entering match is older than the operation allocated in the same edge.
  if enter = COMMAND_STAGE then
    a := new_command.address;
    if new_command.opcode = WRITE then
      spec[a] := new_command.data;
    else
      new_command.data := spec[a];
    end;
  end;

  if match_kind = OPERATION_STAGE & resolved then
    e := target - 1;
    b := match_operation.bank;
    if entry[e].state != FREE then
      assert reclaimable(e) "allocation over a live entry";
      free_entry(e);
    end;
    entry[e].state := PENDING;
    entry[e].gen := (entry[e].gen + 1) % 2;
    entry[e].bank := b;
    entry[e].fence := match_operation.fence;
    entry[e].drained := false;
    entry[e].released := false;
    entry[e].beat_valid[0] := false;
    entry[e].beat_valid[1] := false;
    entry[e].not_forwardable := false;
    entry[e].uses := 0;
    entry[e].op := match_operation.id;
    entry[e].beats := match_operation.beats;
    undefine entry[e].launched;
    undefine entry[e].beats_done;
    for f: entry_t do
      entry[e].elder[f] := f != e & (entry[f].state = PENDING | entry[f].state = ACTIVE);
      entry[e].retired_before[f] := false;
      if f != e & (entry[f].state = PENDING | entry[f].state = ACTIVE) then
        entry[f].elder[e] := false;
      end;
      if f != e & entry[f].state != FREE & entry[f].bank = b then
        entry[f].not_forwardable := true;
      end;
    end;
    for c: column_t do
      if has_column(b, c) then entry[e].input[c] := spec[address_at(b, c)]; end;
    end;
    for k: beat_t do
      if k < match_operation.beats & has_column(b, k) then
        spec[address_at(b, k)] := result_value(match_operation.id, k);
      end;
    end;
    for s: slot_t do
      if slot[s].used then
        slot[s].command.older[e] := bank_of(slot[s].command.address) = b;
      end;
    end;
    if enter = COMMAND_STAGE then
      new_command.older[e] := bank_of(new_command.address) = b;
    end;
  end;

  -- Older marks end at LAUNCH.
  if launch != 0 then
    for s: slot_t do
      if slot[s].used then slot[s].command.older[launch - 1] := false; end;
    end;
    if enter = COMMAND_STAGE then new_command.older[launch - 1] := false; end;
  end;

  -- match register

  if match_kind = EMPTY | resolved then
    match_kind := enter;
    match_command := new_command;
    match_operation := new_operation;
    match_hit := new_hit;
    match_gen := new_gen;
    match_hit_op := new_hit_op;
    if enter = COMMAND_STAGE & launch != 0 then
      match_command.older[launch - 1] := false;
    end;
  end;
  -- intake and operation queue

  if enter = COMMAND_STAGE then
    for i: 0..INTAKE_DEPTH-1 do
      if i + 1 < intake_count then intake[i] := intake[i + 1]; end;
    end;
    undefine intake[intake_count - 1];
    intake_count := intake_count - 1;
    assert host_credits < INTAKE_DEPTH "host credit overflow";
    host_credits := host_credits + 1;
  elsif enter = OPERATION_STAGE then
    for i: 0..OP_QUEUE_DEPTH-1 do
      if i + 1 < op_queue_count then op_queue[i] := op_queue[i + 1]; end;
    end;
    undefine op_queue[op_queue_count - 1];
    op_queue_count := op_queue_count - 1;
    assert dispatch_credits < OP_QUEUE_DEPTH "operation credit overflow";
    dispatch_credits := dispatch_credits + 1;
  end;

  if host_in != 0 then
    assert intake_count < INTAKE_DEPTH "intake overflow";
    intake[intake_count].address := (host_in - 1) % ADDRESSES;
    if host_in > ADDRESSES then
      intake[intake_count].opcode := WRITE;
      intake[intake_count].data := commands_sent + 1;
    else
      intake[intake_count].opcode := READ;
    end;
    intake_count := intake_count + 1;
    commands_sent := commands_sent + 1;
    host_credits := host_credits - 1;
  end;

  if op_in != 0 then
    assert op_queue_count < OP_QUEUE_DEPTH "operation queue overflow";
    -- choices 1 and 2 are bank 0 with one or two beats, 3 is bank 1 with one beat
    if op_in = 3 then b := 1; else b := 0; end;
    op_queue[op_queue_count].bank := b;
    if op_in = 2 then op_queue[op_queue_count].beats := 2; else op_queue[op_queue_count].beats := 1; end;
    op_queue[op_queue_count].id := ops_sent;
    op_queue[op_queue_count].fence := mode[b] = HOST_MODE & count[b] = 0 & !fencing[b];
    if op_queue[op_queue_count].fence then fencing[b] := true; end;
    count[b] := count[b] + 1;
    op_queue_count := op_queue_count + 1;
    ops_sent := ops_sent + 1;
    dispatch_credits := dispatch_credits - 1;
  end;
end;

ruleset host_in: host_choice_t; op_in: op_choice_t; engine_in: engine_choice_t;
        take: boolean do
  rule "clock"
    host_ok(host_in) & op_ok(op_in) & engine_ok(engine_in) & (!take | dram_count > 0)
  ==>
  begin
    cycle(host_in, op_in, engine_in, take);
  end;
end;

-- properties

function quiet(): boolean;
begin
  return commands_sent = COMMANDS & ops_sent = OPERATIONS
       & intake_count = 0 & op_queue_count = 0 & match_kind = EMPTY
       & (forall s: slot_t do !slot[s].used end)
       & forward_count = 0 & dram_count = 0 & read_return_count = 0
       & (forall e: entry_t do !busy(e) end);
end;

-- A finished run toggles this flag, so the stuttering check reports only runs that stop early.
rule "run finished"
  quiet()
==>
begin
  finished := !finished;
end;

function tokens(e: entry_t): 0..FORWARD_QUEUE_DEPTH;
var n: 0..FORWARD_QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..FORWARD_QUEUE_DEPTH-1 do
    if i < forward_count then
      if forward_queue[i].entry = e then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "forward uses match the queued tokens"
  forall e: entry_t do
    entry[e].state = FREE | entry[e].uses = tokens(e)
  end;

invariant "credits conserved"
  dram_credits + dram_count = DRAM_CREDITS
  & host_credits + intake_count = INTAKE_DEPTH
  & dispatch_credits + op_queue_count = OP_QUEUE_DEPTH;

-- review cases reached

cover "operation allocated while a command to its bank waits in the intake, DRAM credits out"
  exists e: entry_t do
    entry[e].state = PENDING & intake_count > 0 & bank_of(intake[0].address) = entry[e].bank
    & dram_credits = 0
  end;

cover "command matched before the allocation, held at resolve, older than the new entry"
  match_kind = COMMAND_STAGE & exists e: entry_t do match_command.older[e] end;

cover "reclaim while a command that hit the old operation is between match and resolve"
  match_kind = COMMAND_STAGE & exists e: entry_t do
    match_hit[e] & entry[e].state != FREE & match_gen[e] != entry[e].gen
  end;

cover "write and read parked on one entry"
  exists e: entry_t do exists s: slot_t do exists t: slot_t do
    slot[s].used & slot[t].used & slot[s].deps[e] & slot[t].deps[e]
    & slot[s].command.opcode = WRITE & slot[t].command.opcode = READ
  end end end;

cover "closed entry with a waiter left"
  exists e: entry_t do entry[e].state = CLOSED & column_used(e) end;

cover "forward token queued for an entry"
  exists e: entry_t do entry[e].state != FREE & entry[e].uses > 0 end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = FREE then n := n + 1; end;
  end;
  return n;
end;

cover "operation takes the last free entry while the next one waits in the operation queue"
  match_kind = OPERATION_STAGE & op_queue_count > 0 & free_entries() = 1;

cover "full range table, operation at resolve with no entry to take"
  match_kind = OPERATION_STAGE
  & forall e: entry_t do entry[e].state != FREE & !reclaimable(e) end;

cover "forward token waits while read data takes the return port"
  forward_count > 0 & read_return_count > 0;

cover "fence_drained at the top"
  exists b: bank_t do drained_pending[b] end;

cover "not-forwardable entry done"
  exists e: entry_t do entry[e].state = DONE & entry[e].not_forwardable end;

startstate "reset"
begin
  host_credits := INTAKE_DEPTH;
  commands_sent := 0;
  dispatch_credits := OP_QUEUE_DEPTH;
  ops_sent := 0;
  for b: bank_t do
    mode[b] := HOST_MODE;
    count[b] := 0;
    fencing[b] := false;
    drained_pending[b] := false;
  end;
  undefine intake;
  intake_count := 0;
  undefine op_queue;
  op_queue_count := 0;
  match_kind := EMPTY;
  undefine match_command;
  undefine match_operation;
  undefine match_hit;
  undefine match_gen;
  undefine match_hit_op;
  undefine entry;
  for e: entry_t do
    entry[e].state := FREE;
    entry[e].gen := 0;
  end;
  undefine result;
  undefine slot;
  for s: slot_t do
    slot[s].used := false;
  end;
  undefine forward_queue;
  forward_count := 0;
  dram_credits := DRAM_CREDITS;
  read_tags := 0;
  undefine dram_queue;
  dram_count := 0;
  read_return_count := 0;
  for a: address_t do
    dram[a] := 0;
    spec[a] := 0;
  end;
  finished := false;
end;
