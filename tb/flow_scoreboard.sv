// Flow engine scoreboard
module flow_scoreboard
  import flow_pkg::*;
  import flow_tb_pkg::*;
(
  input logic clk,
  input logic host_clk,
  input logic rst_n,
  input logic host_rst_n,
  input logic [1:0] ing_valid,
  input logic [1:0] ing_ready,
  input request_t ing_request [2],
  input logic [1:0] res_valid,
  input logic [TAG_BITS-1:0] res_tag [2],
  input logic [1:0] res_hit,
  input logic [BACKEND_BITS-1:0] res_backend [2],
  input logic [1:0] res_status [2],
  input logic dma_out_valid,
  input logic dma_out_ready,
  input record_t dma_out_data,
  input logic dma_in_valid,
  input logic dma_in_ready,
  input record_t dma_in_data
);

  // Tolerances, in core cycles
  // A lookup is checked once every result up to 6 cycles after it has arrived, since an insert of the
  // same flow admitted in that time stops its read. Records are matched 8 cycles after they arrive,
  // when every operation that could have sent them has been checked.
  localparam int LOOKAHEAD = 6;
  localparam int MATCH_DELAY = 8;
  localparam int RESPONSE_WINDOW = 40;
  localparam int HOST_RESET_SEEN = 16;
  localparam int HOST_READY_SEEN = 48;
  localparam int RESULT_GRACE = 6;
  localparam int CORE_FLUSH = 40;
  localparam int HISTORY = 64;
  localparam int REPLAY_WINDOW = 600;
  localparam int ACCEPT_SEEN = 24;

  // A promotion is taken as admitted once no request has been offered for this long
  int promotion_window = 200;
  longint last_offer = 0;

  typedef enum int {WAITING, RESPONDED, LEAVING} track_state_t;
  localparam longint MAX_CYCLE = 64'h7fff_ffff_ffff_ffff;

  typedef struct {
    int id;
    hash_t flow_hash;
    track_state_t state;
    bit stale;
    logic [BACKEND_BITS-1:0] backend;
    int index;
    logic [11:0] read_tag;
    logic [7:0] generation;
    bit generation_either;
    longint allocated;
    longint responded;
    longint deadline;
    longint promoted_by;
  } track_t;

  typedef struct {
    request_t request;
    hash_t flow_hash;
    longint handshake;
  } outstanding_t;

  typedef struct {
    longint result_cycle;
    int pipe;
    request_t request;
    hash_t flow_hash;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    longint handshake;
  } event_t;

  typedef struct {
    record_t record;
    bit is_read;
    int entry_id;
    bit optional;
    longint joined;
  } expected_t;

  typedef struct {
    record_t record;
    longint stamp;
  } arrival_t;

  typedef struct {
    hash_t flow_hash;
    bit granted;
    longint since;
  } reservation_t;

  typedef struct {
    record_t response;
    longint stamp;
  } response_t;

  // Table and registers as the interface defines them
  logic [31:0] table_entry [SHARDS][SUBTABLES][256][SLOTS];
  logic control;
  logic [7:0] generation;
  logic [7:0] generation_before;
  longint generation_changed;

  // Transactions in flight
  outstanding_t outstanding0 [$];
  outstanding_t outstanding1 [$];
  event_t events [$];
  track_t tracker [$];
  expected_t expected [$];
  record_t floating [$];
  longint floating_since [$];
  arrival_t arrivals [$];
  response_t responses [$];
  record_t history [$];
  reservation_t reservations [$];
  bit offered_valid [2];
  logic [1:0] offered_op [2];
  hash_t offered_hash [2];

  // Counters for the tests
  longint cycle = 0;
  longint lookups_done = 0;
  longint results_done [2] = '{0, 0};
  longint records_done = 0;
  longint reads_started = 0;
  longint promotions_applied = 0;
  longint evictions_seen = 0;
  int next_id = 1;
  longint last_rmw_result [SHARDS];
  longint last_read_formed = -1;
  bit replay_mode = 0;
  int replay_position = -1;
  longint records_repeated = 0;
  hash_t reset_hashes [$];
  hash_t tag_hash [logic [11:0]];
  longint read_delivered [$];
  bit offer_waiting = 0;
  record_t offer_data;

  // Last written backend of each flow, which is all that a core reset alone may leave behind
  logic [BACKEND_BITS-1:0] written_backend [hash_t];
  bit written_deleted [hash_t];
  logic [BACKEND_BITS-1:0] written_maybe [hash_t][$];
  bit written_armed = 0;
  longint written_checked = 0;

  // A core reset overtakes the responses and later requests that decide a read, so the read
  // decisions of results given just before it are not judged.
  bit lenient = 0;

  // Outputs are judged once both resets have been released the first time
  bit armed = 0;

  // Reset windows
  longint core_reset_at = -1;
  longint core_reset_end = -1;
  bit core_in_reset = 0;
  bit both_in_reset = 0;
  longint host_reset_at = -1000000;
  longint host_reset_end = -1000000;
  bit host_in_reset = 0;
  longint ready_rise = -1;
  bit joint_reset = 0;
  bit leftover_open = 0;
  int host_low_edges = 0;
  int core_low_edges = 0;

  // Table functions

  function automatic void clear_table();
    for (int shard = 0; shard < SHARDS; shard++)
      for (int sub = 0; sub < SUBTABLES; sub++)
        for (int index = 0; index < 256; index++)
          for (int slot = 0; slot < SLOTS; slot++)
            table_entry[shard][sub][index][slot] = '0;
  endfunction

  function automatic bit find_match(hash_t flow_hash, output int found_sub, output int found_slot);
    int shard;
    int index;
    shard = shard_of(flow_hash);
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      index = index_of(flow_hash, sub);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (table_entry[shard][sub][index][slot][31] &&
            table_entry[shard][sub][index][slot][30:15] == fp_of(flow_hash)) begin
          found_sub = sub;
          found_slot = slot;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void mark_hash(hash_t flow_hash);
    foreach (tracker[position]) begin
      if (tracker[position].flow_hash == flow_hash && tracker[position].state == WAITING)
        tracker[position].stale = 1;
    end
  endfunction

  function automatic void mark_demotion(int shard, int sub, int index, logic [FP_BITS-1:0] fp);
    foreach (tracker[position]) begin
      if (shard_of(tracker[position].flow_hash) == shard && fp_of(tracker[position].flow_hash) == fp &&
          index_of(tracker[position].flow_hash, sub) == index) begin
        if (tracker[position].state == RESPONDED)
          report_error($sformatf("testbench: eviction meets the pending promotion of %013x",
                                 tracker[position].flow_hash));
        tracker[position].stale = 1;
      end
    end
  endfunction

  // Writes a flow as an insert or promotion does and returns the demotion of the evicted entry, or 0
  function automatic record_t place(hash_t flow_hash, logic [BACKEND_BITS-1:0] backend, bit commit = 1);
    int shard;
    int best_sub;
    int best_used;
    int used;
    int index;
    int victim_sub;
    int victim_slot;
    logic [31:0] victim;
    logic [31:0] entry;
    record_t record;
    shard = shard_of(flow_hash);
    best_sub = -1;
    best_used = 3;
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      index = index_of(flow_hash, sub);
      used = int'(table_entry[shard][sub][index][0][31]) + int'(table_entry[shard][sub][index][1][31]);
      if (used < best_used) begin
        best_used = used;
        best_sub = sub;
      end
    end
    if (best_used < SLOTS) begin
      index = index_of(flow_hash, best_sub);
      if (!commit) return '0;
      if (!table_entry[shard][best_sub][index][0][31])
        table_entry[shard][best_sub][index][0] = make_entry(fp_of(flow_hash), backend);
      else
        table_entry[shard][best_sub][index][1] = make_entry(fp_of(flow_hash), backend);
      return '0;
    end

    // evict the largest age, first in candidate order on ties
    victim_sub = 0;
    victim_slot = 0;
    victim = table_entry[shard][0][index_of(flow_hash, 0)][0];
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry = table_entry[shard][sub][index_of(flow_hash, sub)][slot];
        if (entry[2:0] > victim[2:0]) begin
          victim = entry;
          victim_sub = sub;
          victim_slot = slot;
        end
      end
    end
    index = index_of(flow_hash, victim_sub);
    record = demotion_record(shard, victim_sub, index, victim[30:15], victim[14:3]);
    if (!commit) return record;
    table_entry[shard][victim_sub][index][victim_slot] = make_entry(fp_of(flow_hash), backend);
    mark_demotion(shard, victim_sub, index, victim[30:15]);
    evictions_seen++;
    return record;
  endfunction

  function automatic void sweep_now();
    for (int shard = 0; shard < SHARDS; shard++)
      for (int sub = 0; sub < SUBTABLES; sub++)
        for (int index = 0; index < 256; index++)
          for (int slot = 0; slot < SLOTS; slot++)
            if (table_entry[shard][sub][index][slot][31] && table_entry[shard][sub][index][slot][2:0] != 3'd7)
              table_entry[shard][sub][index][slot][2:0] += 3'd1;
  endfunction

  // Last written backends

  function automatic void note_written(hash_t flow_hash, bit deleted, logic [BACKEND_BITS-1:0] backend);
    written_backend[flow_hash] = backend;
    written_deleted[flow_hash] = deleted;
    if (written_maybe.exists(flow_hash)) written_maybe.delete(flow_hash);
  endfunction

  // A copy that the host holds before the engine has seen the flow
  function automatic void note_host_copy(hash_t flow_hash, logic [BACKEND_BITS-1:0] backend);
    if (!written_backend.exists(flow_hash)) note_written(flow_hash, 0, backend);
  endfunction

  function automatic bit written_holds(hash_t flow_hash, logic [BACKEND_BITS-1:0] backend);
    if (!written_deleted[flow_hash] && written_backend[flow_hash] == backend) return 1;
    if (written_maybe.exists(flow_hash))
      foreach (written_maybe[flow_hash][position]) if (written_maybe[flow_hash][position] == backend) return 1;
    return 0;
  endfunction

  // A miss is always allowed, a hit only with the last written backend or one of an unanswered insert
  // A flow with the same shard and fingerprint that shares a bucket index matches the same entries, so a hit may
  // also give that flow's backend.
  function automatic bit written_allows(hash_t flow_hash, logic hit, logic [BACKEND_BITS-1:0] backend);
    if (!hit || !written_backend.exists(flow_hash)) return 1;
    if (written_holds(flow_hash, backend)) return 1;
    foreach (written_backend[other])
      if (other != flow_hash && fp_of(other) == fp_of(flow_hash) && share_bucket(other, flow_hash) &&
          written_holds(other, backend))
        return 1;
    return 0;
  endfunction

  function automatic string written_text(hash_t flow_hash);
    if (!written_backend.exists(flow_hash)) return "never written";
    if (written_deleted[flow_hash]) return "deleted";
    return $sformatf("last written %03x", written_backend[flow_hash]);
  endfunction

  // Checks a result after a core reset alone, then takes the write of an insert or delete
  function automatic void note_result(int pipe, request_t request, hash_t flow_hash, longint handshake, logic hit,
                                      logic [BACKEND_BITS-1:0] backend);
    if (request.op == ING_CONFIG) return;
    if (written_armed && handshake > core_reset_end && !core_in_reset) begin
      written_checked++;
      if (!written_allows(flow_hash, hit, backend))
        report_error($sformatf("pipe %0d tag %02x after the core reset: %013x hit with backend %03x, but it is %s",
                               pipe, request.tag, flow_hash, backend, written_text(flow_hash)));
      else if (hit && written_maybe.exists(flow_hash)) note_written(flow_hash, 0, backend);
    end
    if (request.op == ING_INSERT) note_written(flow_hash, 0, request.backend);
    if (request.op == ING_DELETE) note_written(flow_hash, 1, '0);
  endfunction

  // Tracker functions

  function automatic int find_entry_id(int id);
    foreach (tracker[position]) if (tracker[position].id == id) return position;
    return -1;
  endfunction

  function automatic void release_reservation(hash_t flow_hash);
    for (int position = reservations.size() - 1; position >= 0; position--) begin
      if (reservations[position].flow_hash == flow_hash) reservations.delete(position);
    end
  endfunction

  function automatic void apply_promotion(int position);
    hash_t flow_hash;
    int sub;
    int slot;
    record_t record;
    flow_hash = tracker[position].flow_hash;
    record = '0;
    if (!find_match(flow_hash, sub, slot)) begin
      record = place(flow_hash, tracker[position].backend);
      if (!written_armed) note_written(flow_hash, 0, tracker[position].backend);
      else if (written_backend.exists(flow_hash) && written_allows(flow_hash, 1, tracker[position].backend))
        note_written(flow_hash, 0, tracker[position].backend);
    end
    tracker.delete(position);
    release_reservation(flow_hash);
    promotions_applied++;
    if (record != '0) begin
      floating.push_back(record);
      floating_since.push_back(cycle);
    end
  endfunction

  function automatic void leave(int position, longint deadline);
    tracker[position].state = LEAVING;
    tracker[position].deadline = deadline;
    release_reservation(tracker[position].flow_hash);
  endfunction

  // A pending promotion of this flow is settled by the result of an operation on it
  function automatic void settle_promotion(hash_t flow_hash, longint admitted, logic hit, logic [1:0] op);
    int sub;
    int slot;
    foreach (tracker[position]) begin
      if (tracker[position].flow_hash != flow_hash || tracker[position].state != RESPONDED) continue;
      if (find_match(flow_hash, sub, slot) || admitted > tracker[position].promoted_by) begin
        apply_promotion(position);
        return;
      end
      if (admitted >= tracker[position].responded + 4 && hit) begin
        apply_promotion(position);
        return;
      end
      if (op != ING_LOOKUP) leave(position, -1);
      return;
    end
  endfunction

  // Generation that a read formed in this cycle carries
  function automatic void generation_at(longint formed, output logic [7:0] value, output bit either);
    either = 0;
    value = generation;
    if (formed < generation_changed) value = generation_before;
    if (formed >= generation_changed && formed < generation_changed + HOST_RESET_SEEN) either = 1;
  endfunction

  // A core reset may still be on its way to the host side
  function automatic bit core_reset_reaching();
    return core_reset_at >= 0 && (cycle <= core_reset_at + HOST_RESET_SEEN || cycle <= core_reset_end + HOST_RESET_SEEN);
  endfunction

  // Host side as the core side sees it (0 down, 1 up, 2 either)
  function automatic int host_up_at(longint formed);
    if (formed < host_reset_at) return 1;
    if (formed < host_reset_at + HOST_RESET_SEEN) return 2;
    if (host_in_reset || formed <= host_reset_end) return 0;
    if (formed <= host_reset_end + HOST_READY_SEEN) return 2;
    return 1;
  endfunction

  // Result checks

  function automatic void expect_result(event_t item, logic hit, logic [BACKEND_BITS-1:0] backend,
                                        logic [1:0] status, string what);
    if (item.hit !== hit || item.backend !== backend || item.status !== status)
      report_error($sformatf("pipe %0d tag %02x %s of %013x at cycle %0d: got hit %0d backend %03x status %0d, expected hit %0d backend %03x status %0d",
                             item.pipe, item.request.tag, what, item.flow_hash, item.result_cycle, item.hit,
                             item.backend, item.status, hit, backend, status));
  endfunction

  function automatic void push_record(record_t record, longint joined);
    expected_t item;
    item.record = record;
    item.is_read = 0;
    item.entry_id = 0;
    item.optional = 0;
    item.joined = joined;
    expected.push_back(item);
  endfunction

  // Read decision of a lookup that missed, at its formation cycle
  function automatic void check_read(event_t item, longint admitted, ref bit read_this_cycle,
                                     ref expected_t reads [$]);
    longint formed;
    int may_read;
    int must_read;
    int certain;
    int possible;
    int same_certain;
    int same_possible;
    int queued;
    int host_state;
    bit blocked;
    logic control_low;
    logic control_high;
    logic [7:0] value;
    bit either;
    track_t entry;
    expected_t read;
    formed = admitted + FORM_DELAY;

    // CONTROL at formation, and inserts or deletes of the flow admitted since the lookup
    control_low = control;
    control_high = control;
    blocked = 0;
    foreach (events[position]) begin
      longint other_admitted;
      other_admitted = events[position].result_cycle - RESULT_DELAY;
      if (other_admitted <= admitted || other_admitted > formed) continue;
      if (events[position].request.op == ING_CONFIG && events[position].request.key[7:0] == CFG_CONTROL) begin
        control_high = events[position].request.key[8];
        if (other_admitted < formed) control_low = events[position].request.key[8];
      end
      if ((events[position].request.op == ING_INSERT || events[position].request.op == ING_DELETE) &&
          events[position].flow_hash == item.flow_hash)
        blocked = 1;
    end

    // tracker occupancy, certain and possible
    certain = 0;
    possible = 0;
    same_certain = 0;
    same_possible = 0;
    foreach (tracker[position]) begin
      entry = tracker[position];
      if (entry.allocated >= formed || entry.promoted_by <= formed) continue;
      if (entry.state == WAITING || (entry.state == RESPONDED && formed < entry.responded + 4)) begin
        certain++;
        possible++;
        if (entry.flow_hash == item.flow_hash) same_certain++;
      end
      else if (entry.state == RESPONDED || entry.deadline < 0 || entry.deadline >= formed) begin
        possible++;
        if (entry.flow_hash == item.flow_hash) same_possible++;
      end
    end
    host_state = host_up_at(formed);

    // A read holds its queue slot until the host's acceptance has come back through the crossing, so
    // reads delivered shortly before count too. After a host reset, delivered ones may go again.
    queued = 0;
    foreach (expected[position]) if (expected[position].is_read && expected[position].joined < formed) queued++;
    foreach (arrivals[position]) if (arrivals[position].record[127:124] == DMA_READ) queued--;
    foreach (read_delivered[position]) if (read_delivered[position] >= formed - ACCEPT_SEEN) queued++;
    if (formed <= host_reset_end + REPLAY_WINDOW)
      foreach (history[position]) if (history[position][127:124] == DMA_READ) queued++;

    must_read = !blocked && !read_this_cycle && control_low && control_high && host_state == 1 &&
                same_certain == 0 && same_possible == 0 && possible < TRACKER_ENTRIES && queued < TRACKER_ENTRIES;
    may_read = !blocked && !read_this_cycle && (control_low || control_high) && host_state != 0 &&
               same_certain == 0 && certain < TRACKER_ENTRIES;
    if (item.status == STATUS_READ && !may_read && !lenient)
      report_error($sformatf("pipe %0d tag %02x lookup of %013x at cycle %0d started a read that the rules forbid (control %0d, blocked %0d, same pipe cycle %0d, tracker %0d..%0d, same flow %0d, host %0d)",
                             item.pipe, item.request.tag, item.flow_hash, item.result_cycle, control_low, blocked,
                             read_this_cycle, certain, possible, same_certain, host_state));
    if (item.status == STATUS_NONE && must_read && !lenient)
      report_error($sformatf("pipe %0d tag %02x lookup of %013x at cycle %0d missed without starting a read (tracker %0d, %0d reads queued)",
                             item.pipe, item.request.tag, item.flow_hash, item.result_cycle, possible, queued));
    if (item.status == STATUS_EVICTED)
      report_error($sformatf("pipe %0d tag %02x lookup with status 2", item.pipe, item.request.tag));
    if (item.status != STATUS_READ) return;

    // mark entries of the flow as gone, a pending promotion as admitted by now
    for (int position = tracker.size() - 1; position >= 0; position--) begin
      if (tracker[position].flow_hash != item.flow_hash) continue;
      if (tracker[position].state == RESPONDED) tracker[position].promoted_by = formed;
      else tracker.delete(position);
    end
    read_this_cycle = 1;
    reads_started++;
    generation_at(formed, value, either);
    entry.id = next_id++;
    entry.flow_hash = item.flow_hash;
    entry.state = WAITING;
    entry.stale = 0;
    entry.backend = '0;
    entry.index = -1;
    entry.read_tag = '0;
    entry.generation = value;
    entry.generation_either = either;
    entry.allocated = formed;
    entry.responded = -1;
    entry.deadline = -1;
    entry.promoted_by = MAX_CYCLE;
    read.record = read_record(12'h000, item.flow_hash);
    read.is_read = 1;
    read.entry_id = entry.id;
    read.optional = 0;
    read.joined = formed;
    if (cycle >= host_reset_at && formed < host_reset_at + HOST_RESET_SEEN && formed > host_reset_at - 64) begin
      entry.state = LEAVING;
      entry.deadline = host_reset_at + HOST_RESET_SEEN;
      read.optional = 1;
    end
    tracker.push_back(entry);
    reads.push_back(read);
  endfunction

  // Applies one result cycle of operations in admission order
  function automatic void process_cycle(longint result_cycle);
    event_t batch [$];
    expected_t reads [$];
    longint admitted;
    bit read_this_cycle;
    int rmw_count;
    int sub;
    int slot;
    int shard;
    int index;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    record_t record;
    bit [SHARDS-1:0] shards_seen;

    while (events.size() > 0 && events[0].result_cycle == result_cycle) batch.push_back(events.pop_front());
    admitted = result_cycle - RESULT_DELAY;
    read_this_cycle = (last_read_formed == admitted + FORM_DELAY);
    rmw_count = 0;
    shards_seen = '0;

    // configuration writes apply at admission, pipe 0 first, before any lookup of the cycle forms
    foreach (batch[number]) begin
      if (batch[number].request.op != ING_CONFIG) continue;
      expect_result(batch[number], 1'b0, '0, STATUS_NONE, "configuration write");
      if (batch[number].request.key[7:0] == CFG_CONTROL) control = batch[number].request.key[8];
    end

    foreach (batch[number]) begin
      event_t item;
      item = batch[number];
      if (item.request.op == ING_CONFIG) continue;

      // stall rules that the results make visible
      shard = shard_of(item.flow_hash);
      if (shards_seen[shard])
        report_error($sformatf("two results for shard %0d in cycle %0d", shard, result_cycle));
      shards_seen[shard] = 1'b1;
      if (last_rmw_result[shard] == result_cycle - 4)
        report_error($sformatf("pipe %0d tag %02x admitted to shard %0d while it writes (cycle %0d)", item.pipe,
                               item.request.tag, shard, result_cycle));
      if (item.request.op != ING_LOOKUP) begin
        rmw_count++;
        if (last_rmw_result[shard] == result_cycle - 1)
          report_error($sformatf("pipe %0d tag %02x: read-modify-write to shard %0d one cycle after another",
                                 item.pipe, item.request.tag, shard));
      end

      settle_promotion(item.flow_hash, admitted, item.hit, item.request.op);
      note_result(item.pipe, item.request, item.flow_hash, item.handshake, item.hit, item.backend);
      hit = find_match(item.flow_hash, sub, slot);
      index = hit ? index_of(item.flow_hash, sub) : 0;
      backend = hit ? table_entry[shard][sub][index][slot][14:3] : '0;

      case (item.request.op)
        ING_LOOKUP: begin
          lookups_done++;
          if (item.hit !== hit || item.backend !== backend)
            expect_result(item, hit, backend, item.status, "lookup");
          if (!hit) check_read(item, admitted, read_this_cycle, reads);
          else if (item.status != STATUS_NONE) expect_result(item, hit, backend, STATUS_NONE, "lookup");
        end
        ING_INSERT: begin
          mark_hash(item.flow_hash);
          record = '0;
          if (hit) table_entry[shard][sub][index][slot] = make_entry(fp_of(item.flow_hash), item.request.backend);
          else record = place(item.flow_hash, item.request.backend);
          expect_result(item, hit, backend, record != '0 ? STATUS_EVICTED : STATUS_NONE, "insert");

          // remove the host's copy, and with an eviction file the evicted entry
          if (record != '0)
            push_record(replacement_record(item.flow_hash, int'(record[65:64]), record[77:66], record[62:47]),
                        admitted + FORM_DELAY);
          else push_record(delete_record(item.flow_hash), admitted + FORM_DELAY);
        end
        ING_DELETE: begin
          mark_hash(item.flow_hash);
          if (hit) table_entry[shard][sub][index][slot] = '0;
          expect_result(item, hit, backend, STATUS_NONE, "delete");
          push_record(delete_record(item.flow_hash), admitted + FORM_DELAY);
        end
        default: ;
      endcase
      if (item.request.op != ING_LOOKUP) last_rmw_result[shard] = result_cycle;
    end
    if (rmw_count > 1)
      report_error($sformatf("%0d inserts or deletes admitted in one cycle (result cycle %0d)", rmw_count, result_cycle));
    if (read_this_cycle) last_read_formed = admitted + FORM_DELAY;

    // read requests join the queue after the records of the same cycle
    foreach (reads[number]) expected.push_back(reads[number]);
  endfunction

  // Record matching

  function automatic bit match_read(expected_t item, record_t record);
    int position;
    logic [7:0] tag_generation;
    if (record[127:124] != DMA_READ || record[62:12] != item.record[62:12]) return 0;
    position = find_entry_id(item.entry_id);
    if (position < 0) return 1;
    tag_generation = record[11:4];
    if (tag_generation != tracker[position].generation &&
        !(tracker[position].generation_either && tag_generation == generation_before))
      report_error($sformatf("read of %013x carries generation %02x, expected %02x", record[62:12], tag_generation,
                             tracker[position].generation));

    // a reused index shows that its previous entry was freed
    for (int other = tracker.size() - 1; other >= 0; other--) begin
      if (other == position || tracker[other].index != int'(record[3:0])) continue;
      if (tracker[other].state == WAITING)
        report_error($sformatf("read tag %03x reuses the index of the waiting read of %013x", record[11:0],
                               tracker[other].flow_hash));
      else if (tracker[other].state == RESPONDED) apply_promotion(other);
      else tracker.delete(other);
      if (other < position) position--;
    end
    tracker[position].index = int'(record[3:0]);
    tracker[position].read_tag = record[11:0];
    return 1;
  endfunction

  function automatic bit match_pending_promotion(record_t record);
    int shard;
    int sub;
    int slot;
    record_t predicted;
    if (record[127:124] != DMA_DEMOTE) return 0;
    foreach (tracker[position]) begin
      hash_t flow_hash;
      if (tracker[position].state != RESPONDED) continue;
      flow_hash = tracker[position].flow_hash;
      shard = shard_of(flow_hash);
      if (shard != int'(record[14:12]) || find_match(flow_hash, sub, slot)) continue;

      predicted = place(flow_hash, tracker[position].backend, 0);
      if (predicted == record) begin
        apply_promotion(position);
        floating.pop_back();
        floating_since.pop_back();
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void match_arrival(arrival_t arrival);
    record_t record;
    record = arrival.record;
    records_done++;
    forever begin
      if (expected.size() > 0) begin
        if (expected[0].is_read ? match_read(expected[0], record) : expected[0].record == record) begin
          history.push_back(record);
          if (history.size() > HISTORY) void'(history.pop_front());
          if (expected[0].joined > core_reset_at) leftover_open = 0;
          void'(expected.pop_front());
          if (arrival.stamp > host_reset_at && !core_in_reset && arrival.stamp > core_reset_end &&
              arrival.stamp > core_reset_at + HOST_RESET_SEEN)
            replay_mode = 0;
          return;
        end
      end
      foreach (floating[position]) begin
        if (floating[position] == record) begin
          floating.delete(position);
          floating_since.delete(position);
          return;
        end
      end
      if (match_pending_promotion(record)) return;
      if (replay_mode) begin
        for (int position = replay_position + 1; position < history.size(); position++) begin
          if (history[position] == record) begin
            replay_position = position;
            records_repeated++;
            return;
          end
        end
      end

      // Operations in flight at a core reset may leave records behind. After a core reset alone
      // they wait in the queue ahead of every later record, however long dma_out_ready stays low.
      if (leftover_open || (core_reset_at >= 0 && arrival.stamp <= core_reset_at + CORE_FLUSH)) begin
        if (record[127:124] == DMA_DEMOTE) return;
        foreach (reset_hashes[position]) if (reset_hashes[position] == record[62:12]) return;
      end
      if (expected.size() > 0 && expected[0].optional) begin
        void'(expected.pop_front());
        continue;
      end
      report_error($sformatf("unexpected record on dma_out at cycle %0d: %s (next expected: %s)", arrival.stamp,
                             record_text(record),
                             expected.size() > 0 ? record_text(expected[0].record) : "none"));
      return;
    end
  endfunction

  // Response from the host, checked after the read it answers
  function automatic void take_response(record_t response, longint stamp);
    logic [11:0] read_tag;
    read_tag = response[11:0];
    foreach (tracker[position]) begin
      if (tracker[position].state != WAITING || tracker[position].index != int'(read_tag[3:0])) continue;
      if (tracker[position].read_tag != read_tag || read_tag[11:4] != generation) continue;
      if (!response[12]) leave(position, stamp + RESPONSE_WINDOW);
      else if (tracker[position].stale) begin
        leave(position, -1);
        tracker[position].responded = stamp;
      end
      else begin
        tracker[position].state = RESPONDED;
        tracker[position].backend = response[24:13];
        tracker[position].responded = stamp;
        tracker[position].deadline = stamp + promotion_window;
        tracker[position].promoted_by = MAX_CYCLE;
      end
      return;
    end
    if (tag_hash.exists(read_tag)) release_reservation(tag_hash[read_tag]);
  endfunction

  // Interface for the traffic generator and the host model

  function automatic void note_offer(int pipe, bit valid, logic [1:0] op, hash_t flow_hash);
    offered_valid[pipe] = valid;
    offered_op[pipe] = op;
    offered_hash[pipe] = flow_hash;
  endfunction

  function automatic bit blocked(logic [1:0] op, hash_t flow_hash);
    if (op == ING_CONFIG) return 0;
    foreach (reservations[position]) begin
      if (reservations[position].flow_hash != flow_hash && share_bucket(reservations[position].flow_hash, flow_hash))
        return 1;
    end
    foreach (tracker[position]) begin
      if (tracker[position].state == RESPONDED && tracker[position].flow_hash != flow_hash &&
          share_bucket(tracker[position].flow_hash, flow_hash))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit conflicts_in_flight(hash_t flow_hash);
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (offered_valid[pipe] && offered_op[pipe] != ING_CONFIG && offered_hash[pipe] != flow_hash &&
          share_bucket(offered_hash[pipe], flow_hash))
        return 1;
    end
    foreach (outstanding0[position]) begin
      if (outstanding0[position].request.op != ING_CONFIG && outstanding0[position].flow_hash != flow_hash &&
          share_bucket(outstanding0[position].flow_hash, flow_hash))
        return 1;
    end
    foreach (outstanding1[position]) begin
      if (outstanding1[position].request.op != ING_CONFIG && outstanding1[position].flow_hash != flow_hash &&
          share_bucket(outstanding1[position].flow_hash, flow_hash))
        return 1;
    end
    foreach (events[position]) begin
      if (events[position].request.op != ING_CONFIG && events[position].flow_hash != flow_hash &&
          share_bucket(events[position].flow_hash, flow_hash))
        return 1;
    end
    return 0;
  endfunction

  // A found response may go once nothing else in flight touches the flow's buckets
  function automatic bit reserve(hash_t flow_hash);
    int found;
    reservation_t item;
    found = -1;
    foreach (reservations[position]) if (reservations[position].flow_hash == flow_hash) found = position;
    if (found < 0) begin
      item.flow_hash = flow_hash;
      item.granted = 0;
      item.since = cycle;
      reservations.push_back(item);
      found = reservations.size() - 1;
    end
    if (reservations[found].granted) return 1;
    foreach (reservations[position]) begin
      if (position != found && reservations[position].granted &&
          share_bucket(reservations[position].flow_hash, flow_hash))
        return 0;
    end
    foreach (tracker[position]) begin
      if (tracker[position].state == RESPONDED && tracker[position].flow_hash != flow_hash &&
          share_bucket(tracker[position].flow_hash, flow_hash))
        return 0;
    end
    if (conflicts_in_flight(flow_hash)) return 0;
    reservations[found].granted = 1;
    return 1;
  endfunction

  function automatic bit read_waiting(hash_t flow_hash);
    foreach (tracker[position])
      if (tracker[position].state == WAITING && tracker[position].flow_hash == flow_hash) return 1;
    return 0;
  endfunction

  function automatic bit responded(hash_t flow_hash);
    foreach (tracker[position])
      if (tracker[position].state == RESPONDED && tracker[position].flow_hash == flow_hash) return 1;
    return 0;
  endfunction

  function automatic int reservation_count();
    return reservations.size();
  endfunction

  function automatic hash_t reservation_hash(int position);
    return reservations[position].flow_hash;
  endfunction

  function automatic int reads_expected();
    int count;
    count = 0;
    foreach (expected[position]) if (expected[position].is_read && !expected[position].optional) count++;
    return count;
  endfunction

  function automatic int expected_count();
    return expected.size();
  endfunction

  function automatic bit idle();
    foreach (tracker[position]) if (tracker[position].state == RESPONDED) return 0;
    return outstanding0.size() == 0 && outstanding1.size() == 0 && events.size() == 0 && arrivals.size() == 0 &&
           responses.size() == 0 && expected.size() == 0 && floating.size() == 0;
  endfunction

  function automatic int waiting_reads();
    int count;
    count = 0;
    foreach (tracker[position]) if (tracker[position].state != LEAVING) count++;
    return count;
  endfunction

  function automatic void final_check();
    foreach (expected[position])
      if (!expected[position].optional)
        report_error($sformatf("record never sent: %s", record_text(expected[position].record)));
    foreach (floating[position])
      report_error($sformatf("demotion of a promotion never sent: %s", record_text(floating[position])));
    if (outstanding0.size() + outstanding1.size() > 0)
      report_error($sformatf("%0d requests without a result", outstanding0.size() + outstanding1.size()));
  endfunction

  // Resets

  // An insert caught by a core reset may or may not have been written
  function automatic void hold_insert(outstanding_t request);
    if (request.request.op != ING_INSERT) return;
    if (!written_backend.exists(request.flow_hash)) note_written(request.flow_hash, 1, '0);
    written_maybe[request.flow_hash].push_back(request.request.backend);
  endfunction

  function automatic void clear_core();
    clear_table();
    control = 0;
    tracker.delete();
    reservations.delete();
    events.delete();
    for (int shard = 0; shard < SHARDS; shard++) last_rmw_result[shard] = -100;
    last_read_formed = -1;
  endfunction

  initial begin
    clear_core();
    offered_valid = '{0, 0};
    generation = 0;
    generation_before = 0;
    generation_changed = 0;
  end

  // Core side monitor
  function automatic void monitor_core();
    outstanding_t request;
    event_t item;

    // check that nothing is accepted or returned once a core reset has reached the logic
    if (!rst_n) begin
      core_low_edges++;
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_at = cycle;
        joint_reset = !host_rst_n;
        if (joint_reset) generation = 0;
        else begin
          generation_before = generation;
          generation = generation + 8'd1;
        end
        generation_changed = cycle;

        // operations not yet checked may still leave records behind
        reset_hashes.delete();
        foreach (events[position]) reset_hashes.push_back(events[position].flow_hash);
        foreach (outstanding0[position]) reset_hashes.push_back(outstanding0[position].flow_hash);
        foreach (outstanding1[position]) reset_hashes.push_back(outstanding1[position].flow_hash);

        // check results already given against the table as it stood
        lenient = 1;
        while (events.size() > 0) process_cycle(events[0].result_cycle);
        lenient = 0;
        clear_core();

        // A reset of both domains empties the queue, and a lost record can bring back any older copy.
        if (joint_reset) begin
          foreach (expected[position]) expected[position].optional = 1;
          floating.delete();
          floating_since.delete();
          written_backend.delete();
          written_deleted.delete();
          written_maybe.delete();
          written_armed = 0;
          leftover_open = 0;
        end

        // A core reset alone keeps the queue, which may send unaccepted records again.
        else begin
          replay_mode = 1;
          replay_position = -1;
          leftover_open = 1;
          written_armed = 1;
          foreach (outstanding0[position]) hold_insert(outstanding0[position]);
          foreach (outstanding1[position]) hold_insert(outstanding1[position]);
        end
      end
      if (core_low_edges > 2 && ing_ready != 2'b00)
        report_error($sformatf("ingN_ready high during core reset at cycle %0d", cycle));
      if (!host_rst_n) both_in_reset = 1;
    end
    else if (core_in_reset) begin
      core_in_reset = 0;
      core_low_edges = 0;
      core_reset_end = cycle;
      ready_rise = -1;
      if (both_in_reset) generation = 0;
      both_in_reset = 0;
    end

    // check that ready stays low while the table is cleared and rises within 160 cycles
    if (rst_n && core_reset_end >= 0 && ready_rise < 0) begin
      if (ing_ready != 2'b00) begin
        ready_rise = cycle;
        if (cycle - core_reset_end < CLEAR_ROWS)
          report_error($sformatf("ingN_ready rose %0d cycles after the core reset, before the table was cleared",
                                 cycle - core_reset_end));
      end
      else if (cycle - core_reset_end > 160) begin
        report_error("ingN_ready still low 160 cycles after the core reset");
        ready_rise = cycle;
      end
    end

    // ingress handshakes
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (ing_valid[pipe] && ing_ready[pipe]) begin
        if (!rst_n && core_low_edges > 2) report_error("request accepted during core reset");
        request.request = ing_request[pipe];
        request.flow_hash = hash_key(ing_request[pipe].key);
        request.handshake = cycle;
        if (pipe == 0) outstanding0.push_back(request);
        else outstanding1.push_back(request);
        if (offered_valid[pipe] && offered_hash[pipe] == request.flow_hash) offered_valid[pipe] = 0;
      end
    end

    // results, in request order per pipe
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (res_valid[pipe] !== 1'b1) continue;
      if (pipe == 0 ? outstanding0.size() == 0 : outstanding1.size() == 0) begin
        report_error($sformatf("result on pipe %0d at cycle %0d without a request", pipe, cycle));
        continue;
      end
      request = pipe == 0 ? outstanding0.pop_front() : outstanding1.pop_front();
      if (res_tag[pipe] !== request.request.tag)
        report_error($sformatf("pipe %0d result tag %02x, expected %02x (results out of order)", pipe, res_tag[pipe],
                               request.request.tag));
      if (cycle - request.handshake < LOOKUP_LATENCY)
        report_error($sformatf("pipe %0d tag %02x result after %0d cycles", pipe, res_tag[pipe],
                               cycle - request.handshake));
      results_done[pipe]++;

      // A result given as a core reset starts is not checked, but its write still counts.
      if (core_in_reset || (core_reset_at >= 0 && cycle < core_reset_at + RESULT_GRACE && cycle >= core_reset_at)) begin
        note_result(pipe, request.request, request.flow_hash, request.handshake, res_hit[pipe], res_backend[pipe]);
        continue;
      end
      item.result_cycle = cycle;
      item.pipe = pipe;
      item.request = request.request;
      item.flow_hash = request.flow_hash;
      item.hit = res_hit[pipe];
      item.backend = res_backend[pipe];
      item.status = res_status[pipe];
      item.handshake = request.handshake;
      events.push_back(item);
    end

    // requests in flight at a core reset get no result
    if (core_reset_at >= 0 && cycle == core_reset_at + RESULT_GRACE) begin
      outstanding0.delete();
      outstanding1.delete();
    end

    // operations once every result that can affect them is in
    while (events.size() > 0 && events[0].result_cycle + LOOKAHEAD <= cycle) process_cycle(events[0].result_cycle);

    // records, once their operations are checked
    while (arrivals.size() > 0 && arrivals[0].stamp + MATCH_DELAY <= cycle) match_arrival(arrivals.pop_front());
    while (responses.size() > 0 && responses[0].stamp + MATCH_DELAY + 1 <= cycle) begin
      response_t response;
      response = responses.pop_front();
      take_response(response.response, response.stamp);
    end

    // records dropped by a reset of both domains
    if (joint_reset && core_reset_at >= 0 && cycle == core_reset_at + CORE_FLUSH) begin
      for (int position = expected.size() - 1; position >= 0; position--)
        if (expected[position].optional && expected[position].joined < core_reset_at) expected.delete(position);
      history.delete();
    end

    // settle promotions and dropped responses of a quiet engine, and free left entries
    if (ing_valid != 2'b00) last_offer = cycle;
    for (int position = tracker.size() - 1; position >= 0; position--) begin
      bit quiet;
      quiet = cycle > last_offer + promotion_window && cycle > tracker[position].responded + promotion_window;
      if (tracker[position].state == RESPONDED) begin
        if (quiet) apply_promotion(position);
      end
      else if (tracker[position].state == LEAVING) begin
        if (tracker[position].deadline < 0 ? quiet : tracker[position].deadline + MATCH_DELAY + LOOKAHEAD + 8 <= cycle)
          tracker.delete(position);
      end
    end
    foreach (floating_since[position]) begin
      if (floating_since[position] + 4 * promotion_window < cycle) begin
        report_error($sformatf("demotion of a promotion not sent: %s", record_text(floating[position])));
        floating.delete(position);
        floating_since.delete(position);
        break;
      end
    end

    // check the victim slots, at most 16 records between admission and the host
    begin
      int undelivered;
      undelivered = floating.size();
      foreach (expected[position]) if (!expected[position].is_read && !expected[position].optional) undelivered++;
      foreach (arrivals[position]) if (arrivals[position].record[127:124] != DMA_READ) undelivered--;
      if (undelivered > VICTIM_SLOTS && !replay_mode)
        report_error($sformatf("%0d records held between admission and the host, more than the victim slots",
                               undelivered));
    end

  endfunction

  always @(posedge clk) begin
    if (armed) monitor_core();
    else if (rst_n && host_rst_n) armed = 1;
    cycle++;
  end

  // Host side monitor
  function automatic void monitor_host();
    arrival_t arrival;
    if (!host_rst_n) begin
      host_low_edges++;
      if (!host_in_reset) begin
        host_in_reset = 1;
        host_reset_at = cycle;
        if (!rst_n) generation = 0;
        else begin
          generation_before = generation;
          generation = generation + 8'd1;
          generation_changed = cycle;
        end
        replay_mode = 1;
        replay_position = -1;
        foreach (expected[position]) if (expected[position].is_read) expected[position].optional = 1;
        for (int position = tracker.size() - 1; position >= 0; position--) begin
          if (tracker[position].state == RESPONDED) begin
            if (cycle - tracker[position].responded < 200)
              report_error($sformatf("testbench: the promotion of %013x, answered at cycle %0d, may be pending at the host reset",
                                     tracker[position].flow_hash, tracker[position].responded));
            apply_promotion(position);
          end
          else leave(position, cycle + HOST_RESET_SEEN);
        end
      end
      if (host_low_edges > 2 && (dma_out_valid || dma_in_ready))
        report_error("dma_out_valid or dma_in_ready high during host reset");
    end
    else if (host_in_reset) begin
      host_in_reset = 0;
      host_low_edges = 0;
      host_reset_end = cycle;
    end
    if (!rst_n && core_low_edges > 12 && (dma_out_valid || dma_in_ready))
      report_error("dma_out_valid or dma_in_ready high during core reset");

    // Check that an offered record holds until it is taken, unless a reset withdraws it. The host side
    // sees a short core reset only after rst_n has risen again.
    if (offer_waiting && host_rst_n && rst_n && core_low_edges == 0 && !core_reset_reaching() &&
        (!dma_out_valid || dma_out_data !== offer_data))
      report_error($sformatf("dma_out record withdrawn or changed before the transfer: %s", record_text(offer_data)));
    offer_waiting = dma_out_valid && !dma_out_ready && host_rst_n && rst_n;
    offer_data = dma_out_data;

    if (dma_out_valid && dma_out_ready) begin
      if (dma_out_data[127:124] == DMA_READ) begin
        tag_hash[dma_out_data[11:0]] = dma_out_data[62:12];
        read_delivered.push_back(cycle);
        while (read_delivered[0] < cycle - 200) void'(read_delivered.pop_front());
      end
      arrival.record = dma_out_data;
      arrival.stamp = cycle;
      arrivals.push_back(arrival);
    end
    if (dma_in_valid && dma_in_ready) begin
      response_t response;
      response.response = dma_in_data;
      response.stamp = cycle;
      responses.push_back(response);
    end
  endfunction

  always @(posedge host_clk) if (armed) monitor_host();

endmodule
