-- Shard read-modify-write pipeline

const
  SUBTABLES: 2;
  ROWS: 2;
  SLOTS: 2;
  FLOWS: 2;
  BACKENDS: 2;
  AGE_MAX: 1;

  -- Setting this false drops the rule that keeps two read-modify-writes a cycle
  -- apart. The run script does so once and expects a counterexample.
  RMW_SPACING: true;

type
  sub_t: 0..SUBTABLES-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  flow_t: scalarset(FLOWS);
  backend_t: scalarset(BACKENDS);
  age_t: 0..AGE_MAX;
  count_t: 0..SLOTS+1;
  pattern_t: 0..(1 << (SUBTABLES * SLOTS)) - 1;

  -- A filler entry stands for a flow that no request names
  entry_t: record
    valid: boolean;
    filler: boolean;
    fp: flow_t;
    backend: backend_t;
    age: age_t;
  end;

  bucket_t: array [slot_t] of entry_t;
  view_t: array [sub_t] of bucket_t;
  table_t: array [sub_t] of array [row_t] of bucket_t;
  enable_t: array [sub_t] of boolean;
  rows_t: array [sub_t] of row_t;

  kind_t: enum { LOOKUP, INSERT, DELETE, PROMOTE, AGE };
  record_kind_t: enum { NO_RECORD, DEMOTION, DELETION };

  outcome_t: record
    hit: boolean;
    backend: backend_t;
    record_kind: record_kind_t;
    record_sub: sub_t;
    record_filler: boolean;
    record_fp: flow_t;
    record_backend: backend_t;
  end;

  request_t: record
    busy: boolean;
    kind: kind_t;
    flow: flow_t;
    backend: backend_t;
    row: row_t;
    expected: outcome_t;
    view: view_t;
  end;

  write_t: record
    busy: boolean;
    enable: enable_t;
    row: rows_t;
    data: view_t;
  end;

-- A request admitted in cycle a has its address sampled by the macro at a+3,
-- sits in the read register in a+4, the compare register in a+5 and the output
-- register in a+6, whose write the macro samples at the start of a+7. The model
-- counts admission from a+3, because the registers before the macro only delay
-- the request.
var
  memory: table_t;
  reference: table_t;
  macro_request: request_t;
  read_register: request_t;
  compare_register: request_t;
  write_register: write_t;

-- Every flow has its bucket in row 0. Row 1 holds filler entries and is
-- reached only by the aging sweep, so the row compare of forwarding is covered.
function row_of(request: request_t): row_t;
begin
  if request.kind = AGE then
    return request.row;
  end;
  return 0;
end;

function is_rmw(kind: kind_t): boolean;
begin
  return kind != LOOKUP;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.filler;
  undefine entry.fp;
  undefine entry.backend;
  undefine entry.age;
end;

procedure fill_entry(var entry: entry_t);
begin
  entry.valid := true;
  entry.filler := true;
  undefine entry.fp;
  undefine entry.backend;
  entry.age := 0;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  if a.filler != b.filler | a.age != b.age then
    return false;
  end;
  if a.filler then
    return true;
  end;
  return a.fp = b.fp & a.backend = b.backend;
end;

function same_outcome(a: outcome_t; b: outcome_t): boolean;
begin
  if a.hit != b.hit | a.record_kind != b.record_kind then
    return false;
  end;
  if a.hit then
    if a.backend != b.backend then
      return false;
    end;
  end;
  if a.record_kind = NO_RECORD then
    return true;
  end;
  if a.record_kind = DELETION then
    return a.record_fp = b.record_fp;
  end;
  if a.record_sub != b.record_sub | a.record_filler != b.record_filler then
    return false;
  end;
  if a.record_filler then
    return true;
  end;
  return a.record_fp = b.record_fp & a.record_backend = b.record_backend;
end;

-- Decide one operation on its candidate buckets. The reference and the
-- pipeline both use this, so the model checks only which bucket contents reach
-- the decision.
procedure decide(request: request_t; var view: view_t; var enable: enable_t; var outcome: outcome_t);
var
  found: boolean;
  match_sub: sub_t;
  match_slot: slot_t;
  count: count_t;
  best: count_t;
  oldest: -1..AGE_MAX;
  target_sub: sub_t;
  target_slot: slot_t;
  free_found: boolean;
begin
  for s: sub_t do
    enable[s] := false;
  end;
  outcome.hit := false;
  undefine outcome.backend;
  outcome.record_kind := NO_RECORD;
  undefine outcome.record_sub;
  undefine outcome.record_filler;
  undefine outcome.record_fp;
  undefine outcome.record_backend;

  -- age the valid entries
  if request.kind = AGE then
    for s: sub_t do
      enable[s] := true;
      for k: slot_t do
        if view[s][k].valid then
          if view[s][k].age < AGE_MAX then
            view[s][k].age := view[s][k].age + 1;
          end;
        end;
      end;
    end;
    return;
  end;

  -- find the first match
  found := false;
  for s: sub_t do
    for k: slot_t do
      if !found then
        if view[s][k].valid then
          if !view[s][k].filler then
            if view[s][k].fp = request.flow then
              found := true;
              match_sub := s;
              match_slot := k;
            end;
          end;
        end;
      end;
    end;
  end;
  if found & request.kind != PROMOTE then
    outcome.hit := true;
    outcome.backend := view[match_sub][match_slot].backend;
  end;

  -- finish lookups and deletes
  if request.kind = LOOKUP then
    return;
  end;
  if request.kind = DELETE then
    outcome.record_kind := DELETION;
    outcome.record_fp := request.flow;
    if found then
      clear_entry(view[match_sub][match_slot]);
      enable[match_sub] := true;
    end;
    return;
  end;

  -- update a flow already present
  if found then
    if request.kind = INSERT then
      view[match_sub][match_slot].backend := request.backend;
      view[match_sub][match_slot].age := 0;
      enable[match_sub] := true;
    end;
    return;
  end;

  -- pick the least-loaded bucket
  best := SLOTS + 1;
  for s: sub_t do
    count := 0;
    for k: slot_t do
      if view[s][k].valid then
        count := count + 1;
      end;
    end;
    if count < best then
      best := count;
      target_sub := s;
    end;
  end;

  if best < SLOTS then
    -- take the lowest free slot
    free_found := false;
    for k: slot_t do
      if !free_found & !view[target_sub][k].valid then
        free_found := true;
        target_slot := k;
      end;
    end;
  else
    -- evict the oldest candidate
    oldest := -1;
    for s: sub_t do
      for k: slot_t do
        if view[s][k].age > oldest then
          oldest := view[s][k].age;
          target_sub := s;
          target_slot := k;
        end;
      end;
    end;
    outcome.record_kind := DEMOTION;
    outcome.record_sub := target_sub;
    outcome.record_filler := view[target_sub][target_slot].filler;
    if !view[target_sub][target_slot].filler then
      outcome.record_fp := view[target_sub][target_slot].fp;
      outcome.record_backend := view[target_sub][target_slot].backend;
    end;
  end;

  view[target_sub][target_slot].valid := true;
  view[target_sub][target_slot].filler := false;
  view[target_sub][target_slot].fp := request.flow;
  view[target_sub][target_slot].backend := request.backend;
  view[target_sub][target_slot].age := 0;
  enable[target_sub] := true;
end;

-- Forward the write register into a request that reads the same bucket
procedure forward(var request: request_t);
begin
  if write_register.busy then
    for s: sub_t do
      if write_register.enable[s] then
        if write_register.row[s] = row_of(request) then
          request.view[s] := write_register.data[s];
        end;
      end;
    end;
  end;
end;

procedure clear_request(var request: request_t);
begin
  request.busy := false;
  undefine request.kind;
  undefine request.flow;
  undefine request.backend;
  undefine request.row;
  undefine request.expected;
  undefine request.view;
end;

procedure clear_write(var register: write_t);
begin
  register.busy := false;
  undefine register.enable;
  undefine register.row;
  undefine register.data;
end;

-- Execute on the reference in admission order
procedure execute_reference(var request: request_t);
var
  view: view_t;
  enable: enable_t;
  outcome: outcome_t;
begin
  for s: sub_t do
    view[s] := reference[s][row_of(request)];
  end;
  decide(request, view, enable, outcome);
  for s: sub_t do
    if enable[s] then
      reference[s][row_of(request)] := view[s];
    end;
  end;
  request.expected := outcome;
end;

-- Advance one core clock edge
procedure clock(incoming: request_t);
var
  view: view_t;
  enable: enable_t;
  outcome: outcome_t;
  next_write: write_t;
  next_compare_register: request_t;
  next_read_register: request_t;
  wrote: boolean;
begin
  -- form the output register
  clear_write(next_write);
  if compare_register.busy then
    -- re-match lookups on the write in flight
    if compare_register.kind = LOOKUP then
      forward(compare_register);
    end;
    view := compare_register.view;
    decide(compare_register, view, enable, outcome);
    assert same_outcome(outcome, compare_register.expected) "outcome differs from sequential execution";
    if is_rmw(compare_register.kind) then
      next_write.busy := true;
      next_write.enable := enable;
      for s: sub_t do
        if enable[s] then
          next_write.row[s] := row_of(compare_register);
          next_write.data[s] := view[s];
        end;
      end;
    end;
  end;

  -- load the compare register
  next_compare_register := read_register;
  if next_compare_register.busy then
    forward(next_compare_register);
  end;

  -- load the read register
  next_read_register := macro_request;
  if next_read_register.busy then
    for s: sub_t do
      next_read_register.view[s] := memory[s][row_of(macro_request)];
    end;
    forward(next_read_register);
  end;

  -- write the macro
  wrote := false;
  if write_register.busy then
    for s: sub_t do
      if write_register.enable[s] then
        memory[s][write_register.row[s]] := write_register.data[s];
        wrote := true;
      end;
    end;
  end;

  -- sample the new address
  if incoming.busy then
    assert !wrote "read and write on one macro edge";
  end;

  macro_request := incoming;
  read_register := next_read_register;
  compare_register := next_compare_register;
  write_register := next_write;
end;

function may_admit(kind: kind_t): boolean;
begin
  -- keep the write cycle free
  if write_register.busy then
    return false;
  end;
  -- space read-modify-writes apart
  if RMW_SPACING & macro_request.busy & is_rmw(kind) then
    if is_rmw(macro_request.kind) then
      return false;
    end;
  end;
  return true;
end;

procedure admit(var request: request_t);
begin
  request.busy := true;
  execute_reference(request);
  clock(request);
end;

-- Start after the reset sweep with some row 0 entries held by other flows
ruleset pattern: pattern_t do
  startstate "filled"
  var
    bits: pattern_t;
  begin
    bits := pattern;
    for s: sub_t do
      for k: slot_t do
        if bits % 2 = 1 then
          fill_entry(memory[s][0][k]);
        else
          clear_entry(memory[s][0][k]);
        end;
        bits := bits / 2;
      end;
      fill_entry(memory[s][1][0]);
      clear_entry(memory[s][1][1]);
    end;
    reference := memory;
    clear_request(macro_request);
    clear_request(read_register);
    clear_request(compare_register);
    clear_write(write_register);
  end;
end;

rule "idle cycle"
  true
==>
var
  request: request_t;
begin
  clear_request(request);
  clock(request);
end;

ruleset flow: flow_t do
  rule "lookup"
    may_admit(LOOKUP)
  ==>
  var
    request: request_t;
  begin
    clear_request(request);
    request.kind := LOOKUP;
    request.flow := flow;
    admit(request);
  end;

  rule "delete"
    may_admit(DELETE)
  ==>
  var
    request: request_t;
  begin
    clear_request(request);
    request.kind := DELETE;
    request.flow := flow;
    admit(request);
  end;
end;

ruleset flow: flow_t; backend: backend_t do
  rule "insert"
    may_admit(INSERT)
  ==>
  var
    request: request_t;
  begin
    clear_request(request);
    request.kind := INSERT;
    request.flow := flow;
    request.backend := backend;
    admit(request);
  end;

  rule "promote"
    may_admit(PROMOTE)
  ==>
  var
    request: request_t;
  begin
    clear_request(request);
    request.kind := PROMOTE;
    request.flow := flow;
    request.backend := backend;
    admit(request);
  end;
end;

ruleset row: row_t do
  rule "aging sweep"
    may_admit(AGE)
  ==>
  var
    request: request_t;
  begin
    clear_request(request);
    request.kind := AGE;
    request.row := row;
    admit(request);
  end;
end;

invariant "table equals sequential execution when the pipeline is empty"
  (macro_request.busy | read_register.busy | compare_register.busy | write_register.busy)
  | forall s: sub_t do forall r: row_t do forall k: slot_t do
      same_entry(memory[s][r][k], reference[s][r][k])
    end end end;
