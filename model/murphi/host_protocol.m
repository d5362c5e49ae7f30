-- Host message protocol

const
  FLOWS: 2;
  BACKENDS: 2;
  SUBTABLES: 2;
  TRACKER_ENTRIES: 2;
  GENERATIONS: 2;
  VICTIM_SLOTS: 1;
  READ_SLOTS: 1;
  QUEUE_ENTRIES: VICTIM_SLOTS + READ_SLOTS;
  PIPE_DEPTH: 2;
  HOST_READS: 1;

  -- The host answers a read with the copy that it filed last. Setting this
  -- false makes it take the first location found, from sub-table 0 up, and
  -- lets a flow be placed in either sub-table.
  NEWEST_COPY: true;

  -- Every insert sends a delete or replacement record, and the outbound queue
  -- keeps its entries through a core reset alone. Setting both false makes
  -- inserts without an eviction send nothing and every core reset empty the
  -- queue, and the run script then expects a counterexample.
  INSERT_RECORD: true;
  KEEP_QUEUE: true;

type
  flow_t: scalarset(FLOWS);
  backend_t: scalarset(BACKENDS);
  sub_t: 0..SUBTABLES-1;
  entry_index_t: 0..TRACKER_ENTRIES-1;
  generation_t: 0..GENERATIONS-1;
  sequence_t: 0..3;
  slots_t: 0..VICTIM_SLOTS;
  queue_index_t: 0..QUEUE_ENTRIES-1;
  queue_count_t: 0..QUEUE_ENTRIES;
  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;
  host_index_t: 0..HOST_READS-1;
  host_count_t: 0..HOST_READS;

  placement_t: enum { PLACE_SUB0, PLACE_SUB1, PLACE_EVICT };
  operation_t: enum { LOOKUP, INSERT, DELETE, PROMOTE, EVICTION };
  message_t: enum { NO_RECORD, READ, DEMOTION, DELETION, REPLACEMENT };
  tracker_state_t: enum { FREE, WAITING, RESPONDED };

  chip_entry_t: record
    present: boolean;
    backend: backend_t;
    sub: sub_t;
  end;

  -- Last written state of a flow
  expected_t: record
    known: boolean;
    present: boolean;
    backend: backend_t;
    may_be_lost: boolean;
  end;

  -- Operation between admission and its output stage
  operation_record_t: record
    kind: operation_t;
    flow: flow_t;
    missed: boolean;
    dirty: boolean;
    message: message_t;
    victim: flow_t;
    backend: backend_t;
    sub: sub_t;
    prior: expected_t;
  end;

  tracker_entry_t: record
    state: tracker_state_t;
    flow: flow_t;
    stale: boolean;
    backend: backend_t;
  end;

  -- Outbound queue entry. The sequence numbers and the current bit are for
  -- checking only and have no hardware counterpart.
  queue_entry_t: record
    kind: message_t;
    flow: flow_t;
    victim: flow_t;
    backend: backend_t;
    sub: sub_t;
    generation: generation_t;
    index: entry_index_t;
    current: boolean;
    sequence: sequence_t;
    victim_sequence: sequence_t;
  end;

  host_read_t: record
    generation: generation_t;
    index: entry_index_t;
    current: boolean;
    found: boolean;
    backend: backend_t;
  end;

  host_copy_t: record
    filed: array [sub_t] of boolean;
    backend: array [sub_t] of backend_t;
    newest: sub_t;
  end;

var
  -- core domain
  core_reset: boolean;
  host_reset_seen: boolean;
  read_enable: boolean;
  generation: generation_t;
  chip: array [flow_t] of chip_entry_t;
  pipe: array [pipe_index_t] of operation_record_t;
  pipe_count: pipe_count_t;
  slots_held: slots_t;
  tracker: array [entry_index_t] of tracker_entry_t;
  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;

  -- crossings
  accepted: queue_count_t;

  -- host domain
  host_reset: boolean;
  host_table: array [flow_t] of host_copy_t;
  host_reads: array [host_index_t] of host_read_t;
  host_read_count: host_count_t;

  -- checking state
  expected: array [flow_t] of expected_t;
  issued: array [flow_t] of sequence_t;
  applied: array [flow_t] of sequence_t;
  draining: boolean;

function other(flow: flow_t): flow_t;
begin
  for f: flow_t do
    if f != flow then
      return f;
    end;
  end;
  error "no other flow";
end;

function next_generation(value: generation_t): generation_t;
begin
  return (value + 1) % GENERATIONS;
end;

function reads_queued(): queue_count_t;
var
  count: queue_count_t;
begin
  count := 0;
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].kind = READ then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function records_queued_for(flow: flow_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].kind != READ & queue[q].flow = flow then
        return true;
      end;
      if queue[q].kind = REPLACEMENT & queue[q].victim = flow then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A read with this generation is still somewhere outside the tracker
function generation_in_flight(value: generation_t): boolean;
begin
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].kind = READ then
        if queue[q].generation = value then
          return true;
        end;
      end;
    end;
  end;
  for h: host_index_t do
    if h < host_read_count then
      if host_reads[h].generation = value then
        return true;
      end;
    end;
  end;
  return false;
end;

function old_read_in_flight(): boolean;
begin
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].kind = READ then
        if !queue[q].current then
          return true;
        end;
      end;
    end;
  end;
  for h: host_index_t do
    if h < host_read_count then
      if !host_reads[h].current then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure clear_tracker_entry(var entry: tracker_entry_t);
begin
  entry.state := FREE;
  undefine entry.flow;
  undefine entry.stale;
  undefine entry.backend;
end;

procedure clear_pipe();
begin
  pipe_count := 0;
  undefine pipe;
end;

-- Mark reads issued before a generation change as old
procedure age_reads();
begin
  for q: queue_index_t do
    if q < queue_count then
      if queue[q].kind = READ then
        queue[q].current := false;
      end;
    end;
  end;
  for h: host_index_t do
    if h < host_read_count then
      host_reads[h].current := false;
    end;
  end;
end;

-- Drop checking counters of flows with no record left in flight
procedure settle_sequences();
begin
  for f: flow_t do
    if !records_queued_for(f) then
      issued[f] := 0;
      applied[f] := 0;
    end;
  end;
end;

-- Location that the host answers a read of this flow from, or -1
function host_location(flow: flow_t): -1..SUBTABLES-1;
begin
  if NEWEST_COPY then
    if host_table[flow].filed[host_table[flow].newest] then
      return host_table[flow].newest;
    end;
    return -1;
  end;
  for s: sub_t do
    if host_table[flow].filed[s] then
      return s;
    end;
  end;
  return -1;
end;

-- Mark tracker entries of this flow stale
procedure mark_stale(flow: flow_t);
begin
  for t: entry_index_t do
    if tracker[t].state != FREE then
      if tracker[t].flow = flow then
        tracker[t].stale := true;
      end;
    end;
  end;
end;

procedure enqueue(entry: queue_entry_t);
begin
  assert queue_count < QUEUE_ENTRIES "outbound queue overflow";
  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

procedure take_sequence(flow: flow_t; var sequence: sequence_t);
begin
  issued[flow] := (issued[flow] + 1) % 4;
  sequence := issued[flow];
end;

-- Queue the record of an insert, delete or promotion, or release its slot
procedure queue_record(operation: operation_record_t);
var
  entry: queue_entry_t;
begin
  if operation.message = NO_RECORD then
    slots_held := slots_held - 1;
    return;
  end;
  undefine entry;
  entry.kind := operation.message;
  if operation.message = DEMOTION then
    entry.flow := operation.victim;
  else
    entry.flow := operation.flow;
  end;
  take_sequence(entry.flow, entry.sequence);
  if operation.message != DELETION then
    entry.backend := operation.backend;
    entry.sub := operation.sub;
    mark_stale(operation.victim);
  end;
  if operation.message = REPLACEMENT then
    entry.victim := operation.victim;
    take_sequence(operation.victim, entry.victim_sequence);
  end;
  enqueue(entry);
end;

-- Empty the outbound queue, losing the records that the host has not accepted
procedure empty_queue();
begin
  queue_count := 0;
  undefine queue;
  accepted := 0;
  slots_held := 0;
  for f: flow_t do
    issued[f] := 0;
    applied[f] := 0;
  end;
end;

procedure forget_expected();
begin
  for f: flow_t do
    expected[f].known := false;
    undefine expected[f].present;
    undefine expected[f].backend;
    undefine expected[f].may_be_lost;
  end;
end;

-- Place an absent flow on chip
procedure place(var operation: operation_record_t; flow: flow_t; backend: backend_t; placement: placement_t);
var
  victim: flow_t;
begin
  if placement = PLACE_EVICT then
    victim := other(flow);
    operation.message := DEMOTION;
    operation.victim := victim;
    operation.backend := chip[victim].backend;
    operation.sub := chip[victim].sub;
    chip[flow].sub := chip[victim].sub;
    chip[victim].present := false;
    undefine chip[victim].backend;
    undefine chip[victim].sub;
  elsif placement = PLACE_SUB0 then
    chip[flow].sub := 0;
  else
    chip[flow].sub := 1;
  end;
  chip[flow].present := true;
  chip[flow].backend := backend;
end;

function placement_allowed(flow: flow_t; placement: placement_t): boolean;
begin
  -- The sub-table only decides where the host files a copy, which the newest
  -- copy rule ignores.
  if NEWEST_COPY & placement = PLACE_SUB1 then
    return false;
  end;
  if placement = PLACE_EVICT then
    if FLOWS = 1 then
      return false;
    end;
    return chip[other(flow)].present;
  end;
  return true;
end;

-- Lowest responded entry that is not stale
function promotion_candidate(): -1..TRACKER_ENTRIES-1;
begin
  for t: entry_index_t do
    if tracker[t].state = RESPONDED then
      if !tracker[t].stale then
        return t;
      end;
    end;
  end;
  return -1;
end;

-- Placement choices that a promotion of the candidate entry can take
function promotion_allowed(placement: placement_t): boolean;
var
  entry: -1..TRACKER_ENTRIES-1;
begin
  entry := promotion_candidate();
  if entry < 0 then
    return false;
  end;
  if chip[tracker[entry].flow].present then
    return placement = PLACE_SUB0;
  end;
  return placement_allowed(tracker[entry].flow, placement);
end;

function may_admit(): boolean;
begin
  return !core_reset & pipe_count < PIPE_DEPTH;
end;

function ingress_open(): boolean;
begin
  return may_admit() & !draining;
end;

procedure admit(operation: operation_record_t);
begin
  pipe[pipe_count] := operation;
  pipe_count := pipe_count + 1;
end;

function quiescent(): boolean;
begin
  if core_reset | host_reset | host_reset_seen then
    return false;
  end;
  if pipe_count != 0 | queue_count != 0 | host_read_count != 0 then
    return false;
  end;
  for t: entry_index_t do
    if tracker[t].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- Start with both domains out of reset and host reads enabled
startstate "idle"
begin
  core_reset := false;
  host_reset_seen := false;
  read_enable := true;
  generation := 0;
  for f: flow_t do
    chip[f].present := false;
    undefine chip[f].backend;
    undefine chip[f].sub;
    for s: sub_t do
      host_table[f].filed[s] := false;
    end;
    undefine host_table[f].backend;
    host_table[f].newest := 0;
    expected[f].known := true;
    expected[f].present := false;
    undefine expected[f].backend;
    expected[f].may_be_lost := false;
    issued[f] := 0;
    applied[f] := 0;
  end;
  clear_pipe();
  slots_held := 0;
  for t: entry_index_t do
    clear_tracker_entry(tracker[t]);
  end;
  queue_count := 0;
  undefine queue;
  accepted := 0;
  host_reset := false;
  host_read_count := 0;
  undefine host_reads;
  draining := false;
end;

-- Ingress operations
ruleset flow: flow_t do
  rule "lookup admitted"
    ingress_open()
  ==>
  var
    operation: operation_record_t;
  begin
    undefine operation;
    operation.kind := LOOKUP;
    operation.flow := flow;
    operation.missed := !chip[flow].present;
    operation.dirty := false;
    admit(operation);
  end;

  rule "delete admitted"
    ingress_open() & slots_held < VICTIM_SLOTS
  ==>
  var
    operation: operation_record_t;
  begin
    undefine operation;
    operation.kind := DELETE;
    operation.flow := flow;
    operation.message := DELETION;
    operation.prior := expected[flow];
    undefine operation.prior.may_be_lost;
    slots_held := slots_held + 1;
    chip[flow].present := false;
    undefine chip[flow].backend;
    undefine chip[flow].sub;
    mark_stale(flow);
    for p: pipe_index_t do
      if p < pipe_count then
        if pipe[p].kind = LOOKUP & pipe[p].flow = flow then
          pipe[p].dirty := true;
        end;
      end;
    end;
    expected[flow].known := true;
    expected[flow].present := false;
    undefine expected[flow].backend;
    expected[flow].may_be_lost := false;
    admit(operation);
  end;
end;

ruleset flow: flow_t; backend: backend_t; placement: placement_t do
  rule "insert admitted"
    ingress_open() & slots_held < VICTIM_SLOTS
    & (chip[flow].present -> placement = PLACE_SUB0)
    & placement_allowed(flow, placement)
  ==>
  var
    operation: operation_record_t;
  begin
    undefine operation;
    operation.kind := INSERT;
    operation.flow := flow;
    operation.message := NO_RECORD;
    operation.prior := expected[flow];
    undefine operation.prior.may_be_lost;
    slots_held := slots_held + 1;
    if chip[flow].present then
      chip[flow].backend := backend;
    else
      place(operation, flow, backend, placement);
    end;

    -- remove the host's copy of the inserted flow
    if INSERT_RECORD then
      if operation.message = DEMOTION then
        operation.message := REPLACEMENT;
      else
        operation.message := DELETION;
      end;
    end;
    mark_stale(flow);
    for p: pipe_index_t do
      if p < pipe_count then
        if pipe[p].kind = LOOKUP & pipe[p].flow = flow then
          pipe[p].dirty := true;
        end;
      end;
    end;
    expected[flow].known := true;
    expected[flow].present := true;
    expected[flow].backend := backend;
    expected[flow].may_be_lost := false;
    admit(operation);
  end;
end;

-- Insert or promotion of a flow outside the model that evicts this one
ruleset flow: flow_t do
  rule "eviction by another flow"
    ingress_open() & slots_held < VICTIM_SLOTS & chip[flow].present
  ==>
  var
    operation: operation_record_t;
  begin
    undefine operation;
    operation.kind := EVICTION;
    operation.message := DEMOTION;
    operation.victim := flow;
    operation.backend := chip[flow].backend;
    operation.sub := chip[flow].sub;
    slots_held := slots_held + 1;
    chip[flow].present := false;
    undefine chip[flow].backend;
    undefine chip[flow].sub;
    admit(operation);
  end;
end;

-- Promotion of the lowest responded entry
ruleset placement: placement_t do
  rule "promotion admitted"
    may_admit() & slots_held < VICTIM_SLOTS & promotion_allowed(placement)
  ==>
  var
    operation: operation_record_t;
    entry: entry_index_t;
    flow: flow_t;
    backend: backend_t;
  begin
    entry := promotion_candidate();
    flow := tracker[entry].flow;
    backend := tracker[entry].backend;
    undefine operation;
    operation.kind := PROMOTE;
    operation.flow := flow;
    operation.message := NO_RECORD;
    slots_held := slots_held + 1;
    clear_tracker_entry(tracker[entry]);
    if !chip[flow].present then
      if expected[flow].known then
        assert expected[flow].present "promotion brings back a deleted flow";
        assert expected[flow].backend = backend "promotion installs an older backend";
      end;
      place(operation, flow, backend, placement);
    end;
    admit(operation);
  end;
end;

rule "stale entry dropped"
  exists t: entry_index_t do
    tracker[t].state = RESPONDED & tracker[t].stale
  end
==>
begin
  for t: entry_index_t do
    if tracker[t].state = RESPONDED then
      if tracker[t].stale then
        clear_tracker_entry(tracker[t]);
      end;
    end;
  end;
end;

-- Output stage of the oldest operation
rule "operation completes"
  !core_reset & pipe_count > 0
==>
var
  operation: operation_record_t;
  entry: queue_entry_t;
  allocated: boolean;
begin
  operation := pipe[0];
  for p: pipe_index_t do
    if p + 1 < pipe_count then
      pipe[p] := pipe[p + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  if operation.kind != LOOKUP then
    queue_record(operation);
    return;
  end;

  -- start a host read for a miss
  if !operation.missed | operation.dirty | !read_enable | host_reset_seen then
    return;
  end;
  if reads_queued() >= READ_SLOTS then
    return;
  end;
  for t: entry_index_t do
    if tracker[t].state != FREE then
      if tracker[t].flow = operation.flow then
        return;
      end;
    end;
  end;
  allocated := false;
  for t: entry_index_t do
    if !allocated & tracker[t].state = FREE then
      allocated := true;
      tracker[t].state := WAITING;
      tracker[t].flow := operation.flow;
      tracker[t].stale := false;
      undefine entry;
      entry.kind := READ;
      entry.flow := operation.flow;
      entry.generation := generation;
      entry.index := t;
      entry.current := true;
      enqueue(entry);
    end;
  end;
end;

procedure check_order(flow: flow_t; sequence: sequence_t);
var
  distance: sequence_t;
begin
  distance := (sequence + 4 - applied[flow]) % 4;
  assert distance != 2 "record lost or out of order";
  applied[flow] := sequence;
end;

procedure file_copy(flow: flow_t; sub: sub_t; backend: backend_t);
begin
  -- Only the newest copy is ever answered, so drop the others to keep the
  -- state space small.
  if NEWEST_COPY then
    for s: sub_t do
      host_table[flow].filed[s] := false;
    end;
    undefine host_table[flow].backend;
  end;
  host_table[flow].filed[sub] := true;
  host_table[flow].backend[sub] := backend;
  host_table[flow].newest := sub;
end;

procedure remove_copies(flow: flow_t);
begin
  for s: sub_t do
    host_table[flow].filed[s] := false;
  end;
  undefine host_table[flow].backend;
  host_table[flow].newest := 0;
end;

-- Host side of the outbound crossing
rule "host accepts an entry"
  !core_reset & !host_reset & !host_reset_seen & accepted < queue_count
  & (queue[accepted].kind = READ -> host_read_count < HOST_READS)
==>
var
  entry: queue_entry_t;
  location: -1..SUBTABLES-1;
begin
  entry := queue[accepted];
  accepted := accepted + 1;

  -- answer a read from the table as it stands
  if entry.kind = READ then
    host_reads[host_read_count].generation := entry.generation;
    host_reads[host_read_count].index := entry.index;
    host_reads[host_read_count].current := entry.current;
    location := host_location(entry.flow);
    host_reads[host_read_count].found := location >= 0;
    if location >= 0 then
      host_reads[host_read_count].backend := host_table[entry.flow].backend[location];
    end;
    host_read_count := host_read_count + 1;
    return;
  end;

  -- apply a record
  check_order(entry.flow, entry.sequence);
  if entry.kind = DEMOTION then
    file_copy(entry.flow, entry.sub, entry.backend);
  else
    remove_copies(entry.flow);
  end;
  if entry.kind = REPLACEMENT then
    check_order(entry.victim, entry.victim_sequence);
    file_copy(entry.victim, entry.sub, entry.backend);
  end;
end;

rule "acceptance reaches the core"
  !core_reset & accepted > 0
==>
var
  entry: queue_entry_t;
begin
  entry := queue[0];
  for q: queue_index_t do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  accepted := accepted - 1;
  if entry.kind != READ then
    slots_held := slots_held - 1;
  end;
  settle_sequences();
end;

-- The core writes every response into the tracker as it arrives, so the
-- inbound side needs no guard beyond the resets.
ruleset h: host_index_t do
  rule "response reaches the tracker"
    !core_reset & !host_reset & !host_reset_seen & h < host_read_count
  ==>
  var
    response: host_read_t;
  begin
    response := host_reads[h];
    for k: host_index_t do
      if k >= h & k + 1 < host_read_count then
        host_reads[k] := host_reads[k + 1];
      end;
    end;
    host_read_count := host_read_count - 1;
    undefine host_reads[host_read_count];

    if response.generation != generation then
      assert !response.current "current response with an old generation";
      return;
    end;
    if tracker[response.index].state != WAITING then
      assert !response.current "response for an entry that is not waiting";
      return;
    end;
    assert response.current "response from before a reset accepted";
    if response.found then
      tracker[response.index].state := RESPONDED;
      tracker[response.index].backend := response.backend;
    else
      clear_tracker_entry(tracker[response.index]);
    end;
  end;
end;

-- Core reset. An operation that still gives its result as the reset starts
-- is covered by the output stage firing just before it, and the others are
-- not done.
rule "core reset asserted"
  !draining & !core_reset
  & (host_reset_seen | !generation_in_flight(next_generation(generation)))
==>
begin
  core_reset := true;
  read_enable := false;

  -- undo the operations cut off, youngest first
  for p := PIPE_DEPTH - 1 to 0 by -1 do
    if p < pipe_count & pipe[p].kind != LOOKUP then
      slots_held := slots_held - 1;
      if pipe[p].kind = INSERT | pipe[p].kind = DELETE then
        expected[pipe[p].flow] := pipe[p].prior;
      end;
    end;
  end;

  -- empty the queue only at a joint reset
  if host_reset_seen then
    generation := 0;
    empty_queue();
    forget_expected();
  else
    generation := next_generation(generation);
    if KEEP_QUEUE then
      accepted := 0;
    else
      empty_queue();
    end;
    for f: flow_t do
      if expected[f].known & expected[f].present then
        expected[f].may_be_lost := true;
      end;
    end;
  end;
  age_reads();

  -- clear the table, pipeline and tracker
  for f: flow_t do
    chip[f].present := false;
    undefine chip[f].backend;
    undefine chip[f].sub;
  end;
  clear_pipe();
  for t: entry_index_t do
    clear_tracker_entry(tracker[t]);
  end;
end;

rule "core reset and table sweep end"
  core_reset
==>
begin
  core_reset := false;
end;

-- Host software enables reads once no read from before the reset is left
rule "host reads enabled"
  !core_reset & !read_enable & !old_read_in_flight()
==>
begin
  read_enable := true;
end;

-- Host reset
rule "host reset asserted"
  !draining & !host_reset & !host_reset_seen
  & (core_reset | !generation_in_flight(next_generation(generation)))
==>
begin
  host_reset := true;
  accepted := 0;
end;

rule "core sees the host reset"
  host_reset & !host_reset_seen
==>
begin
  host_reset_seen := true;
  if core_reset then
    generation := 0;
    empty_queue();
    forget_expected();
  else
    generation := next_generation(generation);
    for t: entry_index_t do
      clear_tracker_entry(tracker[t]);
    end;
  end;
  age_reads();
  accepted := 0;
end;

rule "host reset ends"
  host_reset & host_reset_seen
==>
begin
  host_reset := false;
end;

rule "core sees the host reset end"
  !host_reset & host_reset_seen
==>
begin
  host_reset_seen := false;
end;

invariant "every flow has its latest backend or is lost at a core reset"
  !quiescent()
  | forall f: flow_t do
      !expected[f].known
      | (expected[f].present
         & ((chip[f].present & chip[f].backend = expected[f].backend)
            | (!chip[f].present & host_location(f) >= 0
               & host_table[f].backend[host_location(f)] = expected[f].backend)))
      | (expected[f].present & expected[f].may_be_lost
         & !chip[f].present & host_location(f) < 0)
      | (!expected[f].present & !chip[f].present
         & forall s: sub_t do !host_table[f].filed[s] end)
    end;

-- Once ingress traffic and resets stop, everything in flight must drain
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

-- Only states after traffic stops are checked, because every state before
-- it reaches one of them through "traffic stops".
liveness "work always drains"
  !draining | quiescent();
