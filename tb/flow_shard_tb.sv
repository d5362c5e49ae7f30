// Shard unit bench

`timescale 1ns/1ps

module flow_shard_tb;
  import flow_pkg::*;

  localparam int ENTRIES = SLOTS * SUBTABLES;
  localparam int BUCKETS = 1 << INDEX_BITS;
  localparam int LATENCY = 5;
  localparam int FILL_FLOWS = BUCKETS * ENTRIES;

  typedef struct packed {
    logic        rsp_valid;
    logic        rsp_hit;
    logic [11:0] rsp_backend;
    logic        vic_valid;
    logic        vic_delete;
    logic [1:0]  vic_sub;
    logic [31:0] vic_index;
    logic [15:0] vic_fp;
    logic [11:0] vic_backend;
  } result_t;

  typedef struct packed {
    logic [31:0] index;
    logic [15:0] fp;
  } flow_t;

  logic        clk;
  logic        rst_n;
  logic        req_valid;
  logic [2:0]  req_op;
  logic [31:0] req_index;
  logic [15:0] req_fp;
  logic [11:0] req_backend;
  logic        rsp_valid;
  logic        rsp_hit;
  logic [11:0] rsp_backend;
  logic        vic_valid;
  logic        vic_delete;
  logic [1:0]  vic_sub;
  logic [31:0] vic_index;
  logic [15:0] vic_fp;
  logic [11:0] vic_backend;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  flow_shard dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_op      (req_op),
    .req_index   (req_index),
    .req_fp      (req_fp),
    .req_backend (req_backend),
    .rsp_valid   (rsp_valid),
    .rsp_hit     (rsp_hit),
    .rsp_backend (rsp_backend),
    .vic_valid   (vic_valid),
    .vic_delete  (vic_delete),
    .vic_sub     (vic_sub),
    .vic_index   (vic_index),
    .vic_fp      (vic_fp),
    .vic_backend (vic_backend),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  real     period_ns = 0.909;
  int      seed = 1;
  int      cycle = 0;
  int      errors = 0;
  int      last_issue = -100;
  logic    rmw_history [8];
  result_t expected [8];
  logic [BUCKET_BITS-1:0] table_model [SUBTABLES][BUCKETS];

  // Operations at distance 1 to 3 behind a write to a shared bucket
  int      recent_op [4];
  logic [31:0] recent_index [4];
  int      behind_count [4];
  int      rmw_behind_count [4];
  int      tie_count = 0;
  int      saturate_count = 0;
  int      evict_count = 0;
  int      hit_count = 0;
  int      delete_hit_count = 0;
  int      promote_skip_count = 0;

  // Clock
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  function automatic logic is_rmw(input logic [2:0] op);
    return op != REQ_LOOKUP;
  endfunction

  function automatic logic [7:0] index_of(input logic [31:0] index, input int s);
    return index[s*8 +: 8];
  endfunction

  function automatic logic [31:0] entry_of(input int s, input logic [7:0] row, input int slot);
    return table_model[s][row][slot*32 +: 32];
  endfunction

  function automatic void set_entry(input int s, input logic [7:0] row, input int slot, input logic [31:0] value);
    table_model[s][row][slot*32 +: 32] = value;
  endfunction

  // Apply one operation to the reference table in admission order
  function automatic result_t apply(input logic [2:0] op, input logic [31:0] index, input logic [15:0] fp, input logic [11:0] backend);
    result_t     r;
    int          match_s;
    int          match_slot;
    int          place_s;
    int          place_slot;
    int          best_load;
    int          best_age;
    int          best_count;
    logic [31:0] value;
    r = '0;
    match_s = -1;
    match_slot = -1;
    for (int s = 0; s < SUBTABLES; s++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        value = entry_of(s, index_of(index, s), slot);
        if (match_s < 0 && value[31] && value[30:15] == fp) begin
          match_s = s;
          match_slot = slot;
        end
      end
    end
    if (match_s >= 0) begin
      r.rsp_hit = 1'b1;
      r.rsp_backend = entry_of(match_s, index_of(index, match_s), match_slot) >> 3;
    end
    r.vic_index = index;
    case (op)
      REQ_LOOKUP: begin
        r.rsp_valid = 1'b1;
      end
      REQ_DELETE: begin
        r.rsp_valid = 1'b1;
        r.vic_valid = 1'b1;
        r.vic_delete = 1'b1;
        r.vic_fp = fp;
        if (match_s >= 0) begin
          set_entry(match_s, index_of(index, match_s), match_slot, '0);
          delete_hit_count++;
        end
      end
      REQ_AGE: begin
        for (int s = 0; s < SUBTABLES; s++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            value = entry_of(s, index_of(index, s), slot);
            if (value[31]) begin
              if (value[2:0] == 3'd7) begin
                saturate_count++;
              end else begin
                value[2:0] = value[2:0] + 3'd1;
              end
              set_entry(s, index_of(index, s), slot, value);
            end
          end
        end
      end
      default: begin
        r.rsp_valid = op == REQ_INSERT;
        if (match_s >= 0 && op == REQ_PROMOTE) begin
          promote_skip_count++;
        end else if (match_s >= 0) begin
          set_entry(match_s, index_of(index, match_s), match_slot, {1'b1, fp, backend, 3'd0});
        end else begin
          place_s = -1;
          place_slot = -1;
          best_load = 3;
          for (int s = 0; s < SUBTABLES; s++) begin
            int load;
            load = 0;
            for (int slot = 0; slot < SLOTS; slot++) begin
              load += int'(entry_of(s, index_of(index, s), slot) >> 31);
            end
            if (load < best_load) begin
              best_load = load;
              place_s = s;
            end
          end
          if (best_load < SLOTS) begin
            place_slot = entry_of(place_s, index_of(index, place_s), 0) >> 31 ? 1 : 0;
          end else begin
            best_age = -1;
            best_count = 0;
            for (int s = 0; s < SUBTABLES; s++) begin
              for (int slot = 0; slot < SLOTS; slot++) begin
                value = entry_of(s, index_of(index, s), slot);
                if (int'(value[2:0]) > best_age) begin
                  best_age = int'(value[2:0]);
                  best_count = 1;
                  place_s = s;
                  place_slot = slot;
                end else if (int'(value[2:0]) == best_age) begin
                  best_count++;
                end
              end
            end
            value = entry_of(place_s, index_of(index, place_s), place_slot);
            r.vic_valid = 1'b1;
            r.vic_sub = 2'(place_s);
            r.vic_fp = value[30:15];
            r.vic_backend = value[14:3];
            evict_count++;
            if (best_count > 1) begin
              tie_count++;
            end
          end
          set_entry(place_s, index_of(index, place_s), place_slot, {1'b1, fp, backend, 3'd0});
        end
      end
    endcase
    if (r.rsp_valid && r.rsp_hit) begin
      hit_count++;
    end
    return r;
  endfunction

  // Compare the pins with the reference for this cycle
  task automatic check_outputs();
    result_t e;
    e = expected[cycle % 8];
    expected[cycle % 8] = '0;
    // The pin reset register and then the valid registers need two edges
    if (cycle <= 2) begin
      return;
    end
    if (rsp_valid !== e.rsp_valid || vic_valid !== e.vic_valid) begin
      errors++;
      $display("ERROR cycle %0d: rsp_valid %b vic_valid %b, expected %b %b", cycle, rsp_valid, vic_valid, e.rsp_valid, e.vic_valid);
    end
    if (e.rsp_valid && (rsp_hit !== e.rsp_hit || rsp_backend !== e.rsp_backend)) begin
      errors++;
      $display("ERROR cycle %0d: rsp hit %b backend %h, expected %b %h", cycle, rsp_hit, rsp_backend, e.rsp_hit, e.rsp_backend);
    end
    if (e.vic_valid && ({vic_delete, vic_sub, vic_index, vic_fp, vic_backend} !== {e.vic_delete, e.vic_sub, e.vic_index, e.vic_fp, e.vic_backend})) begin
      errors++;
      $display("ERROR cycle %0d: vic %b %0d %h %h %h, expected %b %0d %h %h %h", cycle, vic_delete, vic_sub, vic_index, vic_fp, vic_backend, e.vic_delete, e.vic_sub, e.vic_index, e.vic_fp, e.vic_backend);
    end
    if (scan_out !== 4'd0) begin
      errors++;
      $display("ERROR cycle %0d: scan_out %b", cycle, scan_out);
    end
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Advance one cycle, checking on the falling edge
  task automatic tick();
    @(negedge clk);
    cycle++;
    rmw_history[cycle & 7] = 1'b0;
    recent_op[cycle & 3] = -1;
    check_outputs();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick();
    end
  endtask

  // Apply the top's admission rules for one shard
  function automatic logic forbidden(input logic [2:0] op);
    return rmw_history[(cycle - 4) & 7] || (is_rmw(op) && rmw_history[(cycle - 1) & 7]);
  endfunction

  // Count operations that follow a write to a shared bucket
  task automatic note_distance(input logic [2:0] op, input logic [31:0] index);
    for (int d = 1; d <= 3; d++) begin
      if (recent_op[(cycle - d) & 3] >= 0 && recent_op[(cycle - d) & 3] != int'(REQ_LOOKUP)) begin
        for (int s = 0; s < SUBTABLES; s++) begin
          if (index_of(recent_index[(cycle - d) & 3], s) == index_of(index, s)) begin
            behind_count[d]++;
            if (is_rmw(op)) begin
              rmw_behind_count[d]++;
            end
            break;
          end
        end
      end
    end
    recent_op[cycle & 3] = int'(op);
    recent_index[cycle & 3] = index;
  endtask

  // Drive one request in this cycle
  task automatic issue(input logic [2:0] op, input logic [31:0] index, input logic [15:0] fp, input logic [11:0] backend);
    if (forbidden(op)) begin
      errors++;
      $display("ERROR cycle %0d: the bench broke the admission rules", cycle);
    end
    note_distance(op, index);
    expected[(cycle + LATENCY) % 8] = apply(op, index, fp, backend);
    rmw_history[cycle & 7] = is_rmw(op);
    last_issue = cycle;
    req_valid = 1'b1;
    req_op = op;
    req_index = index;
    req_fp = fp;
    req_backend = backend;
    tick();
    req_valid = 1'b0;
    req_op = 3'($urandom);
    req_index = $urandom;
    req_fp = 16'($urandom);
    req_backend = 12'($urandom);
  endtask

  // Drive a request a given number of cycles after the last one
  task automatic issue_after(input int gap, input logic [2:0] op, input logic [31:0] index, input logic [15:0] fp, input logic [11:0] backend);
    while (cycle < last_issue + gap) begin
      tick();
    end
    issue(op, index, fp, backend);
  endtask

  // Drive a request in a given cycle
  task automatic issue_at(input int when, input logic [2:0] op, input logic [31:0] index, input logic [15:0] fp, input logic [11:0] backend);
    if (cycle > when) begin
      errors++;
      $display("ERROR cycle %0d: the bench is late for cycle %0d", cycle, when);
    end
    while (cycle < when) begin
      tick();
    end
    issue(op, index, fp, backend);
  endtask

  // Drive a request in the first cycle the rules allow
  task automatic issue_legal(input logic [2:0] op, input logic [31:0] index, input logic [15:0] fp, input logic [11:0] backend);
    while (forbidden(op)) begin
      tick();
    end
    issue(op, index, fp, backend);
  endtask

  function automatic logic [31:0] same_index(input logic [7:0] row);
    return {row, row, row, row};
  endfunction

  task automatic clear_model();
    for (int s = 0; s < SUBTABLES; s++) begin
      for (int row = 0; row < BUCKETS; row++) begin
        table_model[s][row] = '0;
      end
    end
    for (int i = 0; i < 8; i++) begin
      expected[i] = '0;
    end
  endtask

  // Reset, then wait for the sweep as the top does
  task automatic reset_shard(input int wait_cycles);
    rst_n = 1'b0;
    idle(6);
    clear_model();
    rst_n = 1'b1;
    idle(wait_cycles);
  endtask

  // Each operation once, spaced beyond forwarding
  task automatic run_basic();
    logic [31:0] index;
    index = {8'h82, 8'h02, 8'h81, 8'h01};
    $display("cycle %0d: each operation", cycle);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'hF00D, 12'h123);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'hF00D, 12'h456);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_PROMOTE, index, 16'hF00D, 12'h777);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_AGE, same_index(8'h81), 16'h0000, 12'h000);
    issue_after(5, REQ_DELETE, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_DELETE, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_PROMOTE, index, 16'hF00D, 12'h777);
    issue_after(5, REQ_LOOKUP, index, 16'hF00D, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'hBEEF, 12'h321);
    issue_after(5, REQ_LOOKUP, index, 16'hBEEF, 12'h000);
    issue_after(5, REQ_LOOKUP, {8'h82, 8'h02, 8'h81, 8'h03}, 16'hBEEF, 12'h000);
  endtask

  // Fill one set of buckets, then evict on equal and unequal ages
  task automatic run_evict();
    logic [31:0] index;
    index = {8'h11, 8'h91, 8'h10, 8'h90};
    $display("cycle %0d: evictions and ties", cycle);
    for (int i = 0; i < ENTRIES; i++) begin
      issue_after(5, REQ_INSERT, index, 16'h2000 + 16'(i), 12'h200 + 12'(i));
    end
    issue_after(5, REQ_INSERT, index, 16'h2100, 12'h300);
    issue_after(5, REQ_AGE, same_index(8'h10), 16'h0000, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'h2101, 12'h301);
    issue_after(5, REQ_INSERT, index, 16'h2102, 12'h302);
    issue_after(5, REQ_AGE, same_index(8'h11), 16'h0000, 12'h000);
    issue_after(5, REQ_AGE, same_index(8'h11), 16'h0000, 12'h000);
    issue_after(5, REQ_AGE, same_index(8'h90), 16'h0000, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'h2103, 12'h303);
    issue_after(5, REQ_INSERT, index, 16'h2104, 12'h304);
    issue_after(5, REQ_DELETE, index, 16'h2005, 12'h000);
    issue_after(5, REQ_INSERT, index, 16'h2105, 12'h305);
    issue_after(5, REQ_PROMOTE, index, 16'h2106, 12'h306);
    for (int i = 0; i < ENTRIES; i++) begin
      issue_after(5, REQ_LOOKUP, index, 16'h2100 + 16'(i), 12'h000);
    end
  endtask

  // Saturate ages so that a later entry ties with older ones
  task automatic run_saturate();
    logic [31:0] index;
    index = same_index(8'h33);
    $display("cycle %0d: age saturation", cycle);
    for (int i = 0; i < ENTRIES - 1; i++) begin
      issue_after(5, REQ_INSERT, index, 16'h3000 + 16'(i), 12'h400 + 12'(i));
    end
    repeat (3) begin
      issue_after(5, REQ_AGE, index, 16'h0000, 12'h000);
    end
    issue_after(5, REQ_INSERT, index, 16'h3100, 12'h500);
    repeat (7) begin
      issue_after(5, REQ_AGE, index, 16'h0000, 12'h000);
    end
    issue_after(5, REQ_INSERT, index, 16'h3101, 12'h501);
    issue_after(5, REQ_INSERT, index, 16'h3102, 12'h502);
    repeat (9) begin
      issue_after(5, REQ_AGE, index, 16'h0000, 12'h000);
    end
    issue_after(5, REQ_INSERT, index, 16'h3103, 12'h503);
    issue_after(5, REQ_LOOKUP, index, 16'h3100, 12'h000);
  endtask

  // Operations one, two and three cycles behind a write to the same buckets
  task automatic run_forward();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int          base;
    a = same_index(8'h44);
    b = {8'h45, 8'h44, 8'hC4, 8'h44};
    c = {8'hC6, 8'h46, 8'hC6, 8'h46};
    d = {8'h46, 8'hC6, 8'h46, 8'hC6};
    $display("cycle %0d: back-to-back operations on one bucket", cycle);
    base = cycle + 6;
    issue_at(base + 0, REQ_INSERT, a, 16'h4000, 12'h600);
    issue_at(base + 1, REQ_LOOKUP, a, 16'h4000, 12'h000);
    issue_at(base + 2, REQ_LOOKUP, a, 16'h4000, 12'h000);
    issue_at(base + 3, REQ_LOOKUP, a, 16'h4000, 12'h000);
    issue_at(base + 5, REQ_INSERT, a, 16'h4001, 12'h601);
    issue_at(base + 7, REQ_INSERT, a, 16'h4002, 12'h602);
    issue_at(base + 8, REQ_LOOKUP, a, 16'h4002, 12'h000);
    issue_at(base + 10, REQ_INSERT, a, 16'h4003, 12'h603);
    issue_at(base + 12, REQ_LOOKUP, a, 16'h4003, 12'h000);
    issue_at(base + 13, REQ_LOOKUP, b, 16'h4003, 12'h000);
    issue_at(base + 15, REQ_INSERT, b, 16'h4004, 12'h604);
    issue_at(base + 16, REQ_LOOKUP, a, 16'h4004, 12'h000);
    issue_at(base + 17, REQ_INSERT, a, 16'h4005, 12'h605);
    issue_at(base + 18, REQ_LOOKUP, b, 16'h4004, 12'h000);
    issue_at(base + 20, REQ_INSERT, b, 16'h4006, 12'h606);
    issue_at(base + 22, REQ_INSERT, a, 16'h4007, 12'h607);
    issue_at(base + 23, REQ_LOOKUP, a, 16'h4007, 12'h000);
    issue_at(base + 25, REQ_INSERT, a, 16'h4001, 12'h6A1);
    issue_at(base + 27, REQ_LOOKUP, a, 16'h4001, 12'h000);
    issue_at(base + 28, REQ_LOOKUP, b, 16'h4001, 12'h000);
    issue_at(base + 30, REQ_DELETE, a, 16'h4000, 12'h000);
    issue_at(base + 31, REQ_LOOKUP, a, 16'h4000, 12'h000);
    issue_at(base + 32, REQ_INSERT, a, 16'h4000, 12'h6B0);
    issue_at(base + 33, REQ_LOOKUP, a, 16'h4000, 12'h000);
    issue_at(base + 35, REQ_DELETE, a, 16'h4000, 12'h000);
    issue_at(base + 37, REQ_DELETE, a, 16'h4001, 12'h000);
    issue_at(base + 38, REQ_LOOKUP, a, 16'h4001, 12'h000);
    issue_at(base + 40, REQ_PROMOTE, a, 16'h4010, 12'h610);
    issue_at(base + 42, REQ_PROMOTE, a, 16'h4010, 12'h611);
    issue_at(base + 43, REQ_LOOKUP, a, 16'h4010, 12'h000);
    issue_at(base + 45, REQ_AGE, a, 16'h0000, 12'h000);
    issue_at(base + 47, REQ_INSERT, a, 16'h4011, 12'h612);
    issue_at(base + 48, REQ_LOOKUP, a, 16'h4011, 12'h000);
    issue_at(base + 50, REQ_AGE, a, 16'h0000, 12'h000);
    issue_at(base + 53, REQ_INSERT, a, 16'h4012, 12'h613);
    issue_at(base + 55, REQ_INSERT, a, 16'h4013, 12'h614);
    issue_at(base + 56, REQ_LOOKUP, a, 16'h4012, 12'h000);
    issue_at(base + 58, REQ_INSERT, c, 16'h4020, 12'h620);
    issue_at(base + 60, REQ_INSERT, d, 16'h4021, 12'h621);
    issue_at(base + 61, REQ_LOOKUP, c, 16'h4020, 12'h000);
    issue_at(base + 63, REQ_LOOKUP, d, 16'h4021, 12'h000);
    for (int i = 0; i < 24; i++) begin
      issue_legal(REQ_INSERT, a, 16'h4100 + 16'(i), 12'h700 + 12'(i));
      issue_legal(REQ_LOOKUP, a, 16'h4100 + 16'(i), 12'h000);
      if (i % 3 == 0) begin
        issue_legal(REQ_AGE, a, 16'h0000, 12'h000);
      end
    end
  endtask

  // Random operations on few buckets, as densely as the rules allow
  task automatic run_random(input int operations);
    flow_t       pool [32];
    logic [7:0]  rows [3];
    logic [2:0]  op;
    int          pick;
    flow_t       flow;
    $display("cycle %0d: %0d random operations", cycle, operations);
    rows[0] = 8'h21 + 8'($urandom_range(0, 15));
    rows[1] = rows[0] ^ 8'h80;
    rows[2] = rows[0] + 8'h01;
    for (int i = 0; i < 32; i++) begin
      flow.index = {rows[$urandom_range(0, 2)], rows[$urandom_range(0, 2)], rows[$urandom_range(0, 2)], rows[$urandom_range(0, 2)]};
      flow.fp = 16'h5000 + 16'($urandom_range(0, 11));
      pool[i] = flow;
    end
    for (int n = 0; n < operations; n++) begin
      while (forbidden(REQ_LOOKUP) || $urandom_range(0, 9) < 2) begin
        tick();
      end
      pick = $urandom_range(0, 99);
      if (pick < 40) begin
        op = REQ_LOOKUP;
      end else if (pick < 65) begin
        op = REQ_INSERT;
      end else if (pick < 77) begin
        op = REQ_DELETE;
      end else if (pick < 87) begin
        op = REQ_PROMOTE;
      end else begin
        op = REQ_AGE;
      end
      if (forbidden(op)) begin
        op = REQ_LOOKUP;
      end
      flow = pool[$urandom_range(0, 31)];
      if (op == REQ_AGE) begin
        flow.index = same_index(rows[$urandom_range(0, 2)]);
      end
      issue(op, flow.index, flow.fp, 12'($urandom));
    end
  endtask

  // Fill every bucket of every sub-table
  task automatic run_fill();
    $display("cycle %0d: filling all %0d entries", cycle, FILL_FLOWS);
    for (int i = 0; i < FILL_FLOWS; i++) begin
      issue_legal(REQ_INSERT, same_index(8'(i / ENTRIES)), 16'h8000 + 16'(i), 12'(i));
    end
  endtask

  // Every entry must be gone after a reset
  task automatic run_lookup_all();
    $display("cycle %0d: looking up all %0d entries", cycle, FILL_FLOWS);
    for (int i = 0; i < FILL_FLOWS; i++) begin
      issue_legal(REQ_LOOKUP, same_index(8'(i / ENTRIES)), 16'h8000 + 16'(i), 12'h000);
    end
  endtask

  // Report what was exercised and fail on gaps
  task automatic report_coverage();
    $display("coverage: behind a write at 1/2/3 cycles %0d %0d %0d, RMW behind at 2/3 %0d %0d", behind_count[1], behind_count[2], behind_count[3], rmw_behind_count[2], rmw_behind_count[3]);
    $display("coverage: hits %0d, evictions %0d, ties %0d, saturated ages %0d, delete hits %0d, promotions skipped %0d", hit_count, evict_count, tie_count, saturate_count, delete_hit_count, promote_skip_count);
    if (behind_count[1] == 0 || behind_count[2] == 0 || behind_count[3] == 0 || rmw_behind_count[2] == 0 || rmw_behind_count[3] == 0) begin
      errors++;
      $display("ERROR: a forwarding distance was not exercised");
    end
    if (tie_count == 0 || saturate_count == 0 || delete_hit_count == 0 || promote_skip_count == 0) begin
      errors++;
      $display("ERROR: an operation outcome was not exercised");
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("shard bench, seed %0d, period %0.3f ns", seed, period_ns);
    for (int i = 0; i < 8; i++) begin
      rmw_history[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      recent_op[i] = -1;
      behind_count[i] = 0;
      rmw_behind_count[i] = 0;
    end
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_op = '0;
    req_index = '0;
    req_fp = '0;
    req_backend = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_model();
    reset_shard(132);
    run_basic();
    run_evict();
    run_saturate();
    run_forward();
    run_random(6000);
    idle(8);
    run_fill();
    idle(8);
    $display("cycle %0d: reset with a full table", cycle);
    reset_shard(132);
    run_lookup_all();
    run_random(6000);
    idle(8);
    report_coverage();
    $display("cycle %0d: %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
