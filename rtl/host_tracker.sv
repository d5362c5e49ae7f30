// Host read tracker

module host_tracker
  import flow_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     host_ready,
  input  logic                     read_enable,
  input  logic                     read_slot_free,
  input  logic [GEN_BITS-1:0]      generation,

  // admissions and demotions that make an entry stale
  input  logic                     adm_valid,
  input  logic [1:0]               adm_kind,
  input  logic [HASH_BITS-1:0]     adm_hash,
  input  logic [1:0]               cut_grant,
  input  logic [HASH_BITS-1:0]     cut_hash0,
  input  logic [HASH_BITS-1:0]     cut_hash1,
  input  logic                     demote_valid,
  input  logic [1:0]               demote_sub,
  input  logic [HASH_BITS-1:0]     demote_hash,

  // lookups and misses
  input  logic [1:0]               look_valid,
  input  logic [HASH_BITS-1:0]     look_hash0,
  input  logic [HASH_BITS-1:0]     look_hash1,
  input  logic [1:0]               miss,
  output logic [1:0]               read_started,
  output logic [READ_TAG_BITS-1:0] read_tag,
  output logic [HASH_BITS-1:0]     read_hash,

  // responses from the inbound crossing
  input  logic                     response_valid,
  input  logic [READ_TAG_BITS-1:0] response_tag,
  input  logic                     response_found,
  input  logic [BACKEND_BITS-1:0]  response_backend,

  // promotion candidate
  output logic                     prom_valid,
  output logic [HASH_BITS-1:0]     prom_hash,
  output logic [BACKEND_BITS-1:0]  prom_backend,
  input  logic                     prom_take
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int ENTRY_INDEX_BITS = READ_TAG_BITS - GEN_BITS;
  localparam int SHARD_BITS = HASH_INDEX_LSB - HASH_SHARD_LSB;

  // Inserts and deletes admitted one to four cycles after a lookup are held here. The
  // fifth is the adm input when the lookup arrives, and the sixth the adm input at its miss.
  localparam int WINDOW = 4;

  logic [ENTRIES-1:0]          waiting;
  logic [ENTRIES-1:0]          responded;
  logic [ENTRIES-1:0]          stale;
  logic [ENTRIES-1:0]          busy;
  logic [HASH_BITS-1:0]        entry_hash [ENTRIES];
  logic [BACKEND_BITS-1:0]     entry_backend [ENTRIES];
  logic [ENTRIES-1:0]          allocated;
  logic [ENTRIES-1:0]          answered;
  logic [ENTRIES-1:0]          marked;
  logic [ENTRIES-1:0]          taken;

  logic                        admit_cut;
  logic [WINDOW-1:0]           history_valid;
  logic [HASH_BITS-1:0]        history_first;
  logic [HASH_BITS-1:0]        history_hash [WINDOW];

  logic [HASH_BITS-1:0]        look_hash [2];
  logic [HASH_BITS-1:0]        cut_hash [2];
  logic [HASH_BITS-1:0]        look_hash_q [2];
  logic [1:0][ENTRIES-1:0]     tracked_next;
  logic [1:0][ENTRIES-1:0]     tracked_q;
  logic [1:0][1:0]             recent_next;
  logic [1:0][1:0]             recent_q;
  logic [1:0]                  window_next;
  logic [1:0]                  window_q;
  logic [1:0]                  started_q;
  logic                        lookup_q;
  logic [1:0]                  duplicate;
  logic [1:0]                  cut_now;
  logic [1:0]                  allowed;
  logic                        ready_common;
  logic                        allocate;
  logic [ENTRIES-1:0]          free_onehot;
  logic [ENTRY_INDEX_BITS-1:0] free_index;

  logic [ENTRY_INDEX_BITS-1:0] response_index;
  logic                        response_current;
  logic [SUBTABLES-1:0]        demote_table;

  logic [ENTRIES-1:0]          candidates;
  logic [ENTRIES-1:0]          candidate_onehot;
  logic [HASH_BITS-1:0]        candidate_hash;
  logic [BACKEND_BITS-1:0]     candidate_backend;
  logic [ENTRIES-1:0]          prom_select;
  logic                        prom_clk;

  assign busy = waiting | responded;
  assign admit_cut = adm_valid && (adm_kind == ING_INSERT || adm_kind == ING_DELETE);

  // Hold recent inserts and deletes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[WINDOW-2:0], admit_cut};
    end
  end

  // Load the first stage every cycle, as adm_valid comes late from the arbiter
  always_ff @(posedge clk) begin
    history_first <= adm_hash;
  end

  assign history_hash[0] = history_first;

  for (genvar stage = 1; stage < WINDOW; stage++) begin : g_history
    logic                 stage_clk;
    logic [HASH_BITS-1:0] stage_hash;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (history_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_hash <= history_hash[stage-1];
    end

    assign history_hash[stage] = stage_hash;
  end

  // Register the lookups
  assign look_hash[0] = look_hash0;
  assign look_hash[1] = look_hash1;
  assign cut_hash[0] = cut_hash0;
  assign cut_hash[1] = cut_hash1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= '0;
      lookup_q <= 1'b0;
    end else begin
      started_q <= read_started;
      lookup_q <= |look_valid;
    end
  end

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_look
    logic                 look_clk;
    logic [HASH_BITS-1:0] held_hash;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (look_valid[pipe]),
      .test_enable (scan_en),
      .gated_clk   (look_clk)
    );

    always_ff @(posedge look_clk) begin
      held_hash <= look_hash[pipe];
    end

    assign look_hash_q[pipe] = held_hash;
  end

  // Compare each lookup a cycle before its miss, so that the miss meets registered results
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_compare
    logic [WINDOW:0] window_match;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign tracked_next[pipe][entry] = busy[entry] && look_hash[pipe] == entry_hash[entry];
    end

    for (genvar other = 0; other < 2; other++) begin : g_other
      assign recent_next[pipe][other] = look_hash[pipe] == look_hash_q[other];
    end

    for (genvar stage = 0; stage < WINDOW; stage++) begin : g_stage
      assign window_match[stage] = history_valid[stage] && look_hash[pipe] == history_hash[stage];
    end

    assign window_match[WINDOW] = admit_cut && look_hash[pipe] == adm_hash;
    assign window_next[pipe] = |window_match;

    // Check the insert or delete admitted with the miss
    // Each ingress head is compared before the grant is known, because the grant comes late from the arbiter.
    // An insert or delete is admitted only from a head, so this equals comparing adm_hash under admit_cut.
    logic [1:0] cut_match;

    for (genvar other = 0; other < 2; other++) begin : g_cut
      assign cut_match[other] = cut_hash[other] == look_hash_q[pipe];
    end

    assign duplicate[pipe] = |(tracked_q[pipe] & busy) || |(recent_q[pipe] & started_q);
    assign cut_now[pipe] = |(cut_grant & cut_match);
    assign allowed[pipe] = ready_common && !duplicate[pipe] && !window_q[pipe] && !cut_now[pipe];
  end

  always_ff @(posedge clk) begin
    tracked_q <= tracked_next;
    recent_q <= recent_next;
    window_q <= window_next;
  end

  // Check the early cut against the admitted hash
  // The check waits for a first reset, because the heads hold random state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (cut_now[0] == (admit_cut && adm_hash == look_hash_q[0]));
      assert (cut_now[1] == (admit_cut && adm_hash == look_hash_q[1]));
    end
  end

  // Pick the lowest free entry
  always_comb begin
    free_onehot = '0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        free_onehot = ENTRIES'(1) << entry;
        free_index = ENTRY_INDEX_BITS'(entry);
      end
    end
  end

  // Start at most one read, pipe 0 first
  assign ready_common = read_enable && host_ready && !(&busy) && read_slot_free;

  assign read_started[0] = miss[0] && allowed[0];
  assign read_started[1] = miss[1] && allowed[1] && !read_started[0];
  assign allocate = |read_started;
  assign read_hash = read_started[0] ? look_hash_q[0] : look_hash_q[1];
  assign read_tag = {generation, free_index};

  // Match responses of this generation
  assign response_index = response_tag[ENTRY_INDEX_BITS-1:0];
  assign response_current = response_valid && response_tag[READ_TAG_BITS-1:ENTRY_INDEX_BITS] == generation;
  assign demote_table = SUBTABLES'(1) << demote_sub;

  // Keep entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                    hash_clk;
    logic [HASH_BITS-1:0]    hash;
    logic [BACKEND_BITS-1:0] backend;
    logic [SUBTABLES-1:0]    index_match;
    logic                    demote_match;

    assign allocated[entry] = allocate && free_onehot[entry];
    assign answered[entry] = response_current && response_index == ENTRY_INDEX_BITS'(entry) && waiting[entry];
    assign taken[entry] = prom_take && prom_select[entry];

    // Match a demotion by shard, fingerprint and the evicting sub-table's index. Every index field
    // is compared and the sub-table picks the result, so the late record drives few loads.
    for (genvar table_index = 0; table_index < SUBTABLES; table_index++) begin : g_table
      localparam int FIELD_LSB = HASH_INDEX_LSB + INDEX_BITS * table_index;
      assign index_match[table_index] = hash[FIELD_LSB +: INDEX_BITS] == demote_hash[FIELD_LSB +: INDEX_BITS];
    end

    assign demote_match = hash[HASH_SHARD_LSB +: SHARD_BITS] == demote_hash[HASH_SHARD_LSB +: SHARD_BITS]
                       && hash[HASH_FP_LSB +: FP_BITS] == demote_hash[HASH_FP_LSB +: FP_BITS]
                       && |(index_match & demote_table);
    assign marked[entry] = (admit_cut && adm_hash == hash) || (demote_valid && demote_match);

    // Write the lowest free entry whenever a lookup may allocate, so that the miss reaches only the state flops
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_q && free_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (hash_clk)
    );

    always_ff @(posedge hash_clk) begin
      hash <= read_hash;
    end

    always_ff @(posedge clk) begin
      if (answered[entry]) begin
        backend <= response_backend;
      end
    end

    assign entry_hash[entry] = hash;
    assign entry_backend[entry] = backend;
  end

  // Update entry states, freeing all while the host side is down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      responded <= '0;
      stale <= '0;
    end else begin
      if (!host_ready) begin
        waiting <= '0;
        responded <= '0;
      end else begin
        waiting <= (waiting & ~answered) | allocated;
        responded <= (responded & ~stale & ~taken) | (answered & ~stale & {ENTRIES{response_found}});
      end
      stale <= (stale | marked) & ~allocated;
    end
  end

  // Pick the lowest responded entry that is not stale
  assign candidates = responded & ~stale;

  always_comb begin
    candidate_onehot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (candidates[entry]) begin
        candidate_onehot = ENTRIES'(1) << entry;
      end
    end
  end

  // Select with the one-hot vector, which keeps each select line to one entry's bits
  always_comb begin
    candidate_hash = '0;
    candidate_backend = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_hash = candidate_hash | ({HASH_BITS{candidate_onehot[entry]}} & entry_hash[entry]);
      candidate_backend = candidate_backend | ({BACKEND_BITS{candidate_onehot[entry]}} & entry_backend[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prom_select <= '0;
    end else begin
      prom_select <= candidate_onehot;
    end
  end

  clock_gate u_prom_gate (
    .clk         (clk),
    .enable      (|candidates),
    .test_enable (scan_en),
    .gated_clk   (prom_clk)
  );

  always_ff @(posedge prom_clk) begin
    prom_hash <= candidate_hash;
    prom_backend <= candidate_backend;
  end

  // Withdraw the shown entry at once if it was taken, marked stale or freed
  assign prom_valid = |(prom_select & responded & ~stale);

endmodule
