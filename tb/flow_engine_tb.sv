// Flow engine testbench
`timescale 1ns / 1ps

module flow_engine_tb;

  import flow_pkg::*;
  import flow_tb_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  real clk_high_ns = 0.455;
  real clk_low_ns = 0.454;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = real'(int'(period_ns * 500.0 + 0.5)) / 1000.0;
      clk_low_ns = period_ns - clk_high_ns;
    end
  end

  always begin
    #(clk_low_ns) clk = 1'b1;
    #(clk_high_ns) clk = 1'b0;
  end

  // host_clk rises first at 0.7 ns, so that its edges seldom meet those of clk
  always begin
    #0.7 host_clk = 1'b1;
    #0.3 host_clk = 1'b0;
    forever begin
      #1.0 host_clk = 1'b1;
      #1.0 host_clk = 1'b0;
    end
  end

  // Engine ports
  logic [1:0] ing_valid;
  logic [1:0] ing_ready;
  request_t ing_request [2];
  logic [1:0] res_valid;
  logic [TAG_BITS-1:0] res_tag [2];
  logic [1:0] res_hit;
  logic [BACKEND_BITS-1:0] res_backend [2];
  logic [1:0] res_status [2];
  logic dma_out_valid;
  logic dma_out_ready;
  record_t dma_out_data;
  logic dma_in_valid;
  logic dma_in_ready;
  record_t dma_in_data;
  logic [36:0] scan_out;

  flow_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_op(ing_request[0].op),
    .ing0_key(ing_request[0].key),
    .ing0_backend(ing_request[0].backend),
    .ing0_tag(ing_request[0].tag),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_op(ing_request[1].op),
    .ing1_key(ing_request[1].key),
    .ing1_backend(ing_request[1].backend),
    .ing1_tag(ing_request[1].tag),
    .res0_valid(res_valid[0]),
    .res0_tag(res_tag[0]),
    .res0_hit(res_hit[0]),
    .res0_backend(res_backend[0]),
    .res0_status(res_status[0]),
    .res1_valid(res_valid[1]),
    .res1_tag(res_tag[1]),
    .res1_hit(res_hit[1]),
    .res1_backend(res_backend[1]),
    .res1_status(res_status[1]),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_data(dma_out_data),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_data(dma_in_data),
    .scan_en(1'b0),
    .scan_in(37'd0),
    .scan_out(scan_out)
  );

  flow_scoreboard u_scoreboard (
    .clk(clk),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_request(ing_request),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_hit(res_hit),
    .res_backend(res_backend),
    .res_status(res_status),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_data(dma_out_data),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_data(dma_in_data)
  );

  flow_host_model u_host (
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .dma_out_data(dma_out_data),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_in_data(dma_in_data)
  );

  // Loops that create flows or offer requests carry a pragma against unrolling, because every
  // unrolled copy inlines the key solver and the compiled bench grew past 100 MB of C++.

  // Bench state
  string test_name = "workload";
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit finished = 0;

  typedef struct {
    request_t request;
    longint not_before;
  } directed_t;

  directed_t directed0 [$];
  directed_t directed1 [$];
  logic [TAG_BITS-1:0] next_tag [2] = '{8'h00, 8'h80};
  longint handshake_at [2][256];
  logic [1:0] sent_op [2][256];
  bit result_seen [2][256];
  logic result_hit [2][256];
  logic [BACKEND_BITS-1:0] result_backend [2][256];
  logic [1:0] result_status [2][256];
  longint result_at [2][256];
  longint lookup_results = 0;
  longint pipe_results [2] = '{0, 0};
  longint first_ready [2] = '{-1, -1};
  longint first_handshake [2] = '{-1, -1};
  longint core_release = -1;
  record_t dma_log [$];
  record_t answer_log [$];
  bit log_dma = 0;

  // Traffic generator settings
  bit traffic [2] = '{0, 0};
  int weight_lookup = 1;
  int weight_insert = 0;
  int weight_delete = 0;
  int weight_config = 0;
  int fresh_percent = 0;
  int offer_percent = 100;
  int fill_position = -1;
  bit protect_reads = 0;
  key_t universe_key [$];
  hash_t universe_hash [$];
  bit fp_taken [SHARDS * 65536];

  // Flows

  function automatic key_t flow_key(int shard, int index0, int index1, int index2, int index3, output hash_t flow_hash);
    logic [FP_BITS-1:0] fp;
    int chosen_shard;
    chosen_shard = shard < 0 ? int'($urandom_range(SHARDS - 1, 0)) : shard;
    do fp = 16'($urandom()); while (fp_taken[chosen_shard * 65536 + int'(fp)]);
    fp_taken[chosen_shard * 65536 + int'(fp)] = 1'b1;
    flow_hash = make_hash(chosen_shard,
                          index0 < 0 ? int'($urandom_range(255, 0)) : index0,
                          index1 < 0 ? int'($urandom_range(255, 0)) : index1,
                          index2 < 0 ? int'($urandom_range(255, 0)) : index2,
                          index3 < 0 ? int'($urandom_range(255, 0)) : index3, fp);
    return key_for(flow_hash);
  endfunction

  function automatic key_t fresh_key(output hash_t flow_hash);
    return flow_key(-1, -1, -1, -1, -1, flow_hash);
  endfunction

  function automatic void add_flow(key_t key, hash_t flow_hash);
    universe_key.push_back(key);
    universe_hash.push_back(flow_hash);
  endfunction

  function automatic void add_flows(int count, int shard, int index0, int index1, int index2, int index3);
    hash_t flow_hash;
    key_t key;
    /*verilator unroll_disable*/
    repeat (count) begin
      key = flow_key(shard, index0, index1, index2, index3, flow_hash);
      add_flow(key, flow_hash);
    end
  endfunction

  function automatic logic [BACKEND_BITS-1:0] random_backend();
    return 12'($urandom_range(4095, 1));
  endfunction

  function automatic request_t make_request(logic [1:0] op, key_t key, logic [BACKEND_BITS-1:0] backend);
    request_t request;
    request.op = op;
    request.key = key;
    request.backend = backend;
    request.tag = '0;
    return request;
  endfunction

  function automatic key_t config_key(logic [7:0] address, logic [31:0] data);
    key_t key;
    key = random_key();
    key[7:0] = address;
    key[39:8] = data;
    return key;
  endfunction

  // Next generated request for a pipe, or 0 to leave the pipe idle
  function automatic bit generate_request(int pipe, output request_t request);
    int total;
    int pick;
    int number;
    logic [1:0] op;
    key_t key;
    hash_t flow_hash;
    request = make_request(ING_LOOKUP, '0, '0);
    if ($urandom_range(99, 0) >= offer_percent) return 0;

    // insert each flow of the universe once
    if (fill_position >= 0) begin
      if (fill_position >= universe_key.size()) return 0;
      request = make_request(ING_INSERT, universe_key[fill_position], random_backend());
      fill_position++;
      return 1;
    end

    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8; attempt++) begin
      total = weight_lookup + weight_insert + weight_delete + weight_config;
      pick = int'($urandom_range(total - 1, 0));
      if (pick < weight_lookup) op = ING_LOOKUP;
      else if (pick < weight_lookup + weight_insert) op = ING_INSERT;
      else if (pick < weight_lookup + weight_insert + weight_delete) op = ING_DELETE;
      else op = ING_CONFIG;
      if (op == ING_CONFIG) begin
        case ($urandom_range(5, 0))
          0, 1, 2: key = config_key(CFG_CONTROL, {$urandom_range(1, 0) == 1 ? 31'($urandom()) : 31'd0,
                                                  1'($urandom_range(3, 0) != 0)});
          3: key = config_key(CFG_EPOCH, $urandom_range(65536, 0));
          4: key = config_key(CFG_EPOCH, 32'd65536 + $urandom_range(400000, 0));
          default: key = config_key(8'($urandom_range(255, 2)), $urandom());
        endcase
        request = make_request(op, key, random_backend());
        return 1;
      end
      if (universe_key.size() == 0 || (op == ING_LOOKUP && $urandom_range(99, 0) < fresh_percent)) begin
        key = fresh_key(flow_hash);
      end
      else begin
        number = int'($urandom_range(universe_key.size() - 1, 0));
        key = universe_key[number];
        flow_hash = universe_hash[number];
      end
      if (u_scoreboard.blocked(op, flow_hash)) continue;
      if (protect_reads && op != ING_LOOKUP && u_scoreboard.read_waiting(flow_hash)) continue;
      request = make_request(op, key, random_backend());
      return 1;
    end

    // offer the promoted flow itself while its neighbours wait
    /*verilator unroll_disable*/
    for (int position = 0; position < u_scoreboard.reservation_count(); position++) begin
      /*verilator unroll_disable*/
      for (int number = 0; number < universe_hash.size(); number++) begin
        if (universe_hash[number] == u_scoreboard.reservation_hash(position)) begin
          // inserts and deletes of the flow only once its response is in, so that they race the promotion
          pick = int'($urandom_range(19, 0));
          if (!u_scoreboard.responded(universe_hash[number])) pick = 0;
          op = pick < 14 ? ING_LOOKUP : (pick < 17 ? ING_INSERT : ING_DELETE);
          request = make_request(op, universe_key[number], random_backend());
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic logic [TAG_BITS-1:0] take_tag(int pipe);
    logic [TAG_BITS-1:0] tag;
    tag = next_tag[pipe];
    next_tag[pipe] = next_tag[pipe] + 8'd1;
    result_seen[pipe][tag] = 0;
    return tag;
  endfunction

  // Ingress drivers
  initial begin
    ing_valid = '0;
    ing_request[0] = make_request(ING_LOOKUP, '0, '0);
    ing_request[1] = make_request(ING_LOOKUP, '0, '0);
  end

  always @(posedge clk) begin
    request_t request;
    directed_t item;
    bit have;
    cycle <= cycle + 1;

    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (rst_n && ing_ready[pipe] && first_ready[pipe] < 0 && core_release >= 0) first_ready[pipe] = cycle;
      if (ing_valid[pipe] && ing_ready[pipe]) begin
        handshake_at[pipe][ing_request[pipe].tag] = cycle;
        sent_op[pipe][ing_request[pipe].tag] = ing_request[pipe].op;
        if (first_handshake[pipe] < 0 && core_release >= 0) first_handshake[pipe] = cycle;
      end

      // next offer once the current one is taken
      if (!ing_valid[pipe] || ing_ready[pipe]) begin
        have = 0;
        if (pipe == 0 ? directed0.size() > 0 : directed1.size() > 0) begin
          item = pipe == 0 ? directed0[0] : directed1[0];
          if (item.not_before <= cycle + 1) begin
            request = item.request;
            if (pipe == 0) void'(directed0.pop_front());
            else void'(directed1.pop_front());
            have = 1;
          end
        end
        else if (traffic[pipe]) begin
          have = generate_request(pipe, request);
          request.tag = take_tag(pipe);
        end
        if (have) begin
          ing_request[pipe] <= request;
          u_scoreboard.note_offer(pipe, 1, request.op, hash_key(request.key));
        end
        else u_scoreboard.note_offer(pipe, 0, ING_LOOKUP, '0);
        ing_valid[pipe] <= have;
      end
    end

    // results
    /*verilator unroll_disable*/
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (res_valid[pipe] === 1'b1) begin
        result_seen[pipe][res_tag[pipe]] = 1;
        result_hit[pipe][res_tag[pipe]] = res_hit[pipe];
        result_backend[pipe][res_tag[pipe]] = res_backend[pipe];
        result_status[pipe][res_tag[pipe]] = res_status[pipe];
        result_at[pipe][res_tag[pipe]] = cycle;
        pipe_results[pipe]++;
        if (sent_op[pipe][res_tag[pipe]] == ING_LOOKUP) lookup_results++;
      end
    end

    if (cycle > watchdog_cycles && !finished) begin
      report_error($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      finish_test();
    end
    if (error_count >= error_limit && !finished) begin
      $display("stopping after %0d errors", error_count);
      finish_test();
    end
  end

  always @(posedge host_clk) begin
    if (log_dma && dma_out_valid && dma_out_ready) dma_log.push_back(dma_out_data);
    if (log_dma && dma_in_valid && dma_in_ready) answer_log.push_back(dma_in_data);
  end

  // Bench tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void check(bit condition, string text);
    if (!condition) report_error(text);
  endfunction

  task automatic finish_test();
    finished = 1;
    u_scoreboard.final_check();
    $display("%0d lookups, %0d results, %0d records (%0d repeated), %0d reads, %0d promotions, %0d evictions in %0d cycles",
             u_scoreboard.lookups_done, pipe_results[0] + pipe_results[1], u_scoreboard.records_done,
             u_scoreboard.records_repeated, u_scoreboard.reads_started, u_scoreboard.promotions_applied,
             u_scoreboard.evictions_seen, cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // Offers a request on a pipe no earlier than the given cycle and returns its tag
  task automatic send(int pipe, logic [1:0] op, key_t key, logic [BACKEND_BITS-1:0] backend, longint not_before,
                      output logic [TAG_BITS-1:0] tag);
    directed_t item;
    item.request = make_request(op, key, backend);
    item.request.tag = take_tag(pipe);
    item.not_before = not_before;
    tag = item.request.tag;
    if (pipe == 0) directed0.push_back(item);
    else directed1.push_back(item);
  endtask

  task automatic wait_result(int pipe, logic [TAG_BITS-1:0] tag, output logic hit,
                             output logic [BACKEND_BITS-1:0] backend, output logic [1:0] status);
    longint start;
    start = cycle;
    @(posedge clk);
    while (!result_seen[pipe][tag] && cycle < start + 4000) @(posedge clk);
    if (!result_seen[pipe][tag]) report_error($sformatf("no result for pipe %0d tag %02x", pipe, tag));
    hit = result_hit[pipe][tag];
    backend = result_backend[pipe][tag];
    status = result_status[pipe][tag];
  endtask

  task automatic request_now(int pipe, logic [1:0] op, key_t key, logic [BACKEND_BITS-1:0] backend,
                             output logic hit, output logic [BACKEND_BITS-1:0] result_backend_value,
                             output logic [1:0] status);
    logic [TAG_BITS-1:0] tag;
    send(pipe, op, key, backend, cycle, tag);
    wait_result(pipe, tag, hit, result_backend_value, status);
  endtask

  task automatic config_write(int pipe, logic [7:0] address, logic [31:0] data);
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    request_now(pipe, ING_CONFIG, config_key(address, data), '0, hit, backend, status);
  endtask

  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (cycle < start + limit &&
           !(u_scoreboard.idle() && directed0.size() == 0 && directed1.size() == 0 && ing_valid == 2'b00 &&
             u_host.quiet()))
      @(posedge clk);
    if (cycle >= start + limit)
      report_error($sformatf("engine not idle after %0d cycles (reads waiting %0d, records expected %0d)", limit,
                             u_host.pending_reads(), u_scoreboard.expected_count()));
    wait_cycles(40);
  endtask

  task automatic quiesce(int limit);
    traffic[0] = 0;
    traffic[1] = 0;
    wait_idle(limit);
  endtask

  // Resets

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (ing_ready != 2'b11 && cycle < start + 400) @(posedge clk);
    if (ing_ready != 2'b11) report_error("ingN_ready did not rise after reset");
  endtask

  task automatic reset_both();
    rst_n <= 1'b0;
    host_rst_n <= 1'b0;
    repeat (8) @(posedge host_clk);
    host_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    core_release = cycle;
    wait_ready();
    wait_cycles(20);
  endtask

  task automatic reset_core(int hold);
    $display("core reset for %0d cycles at cycle %0d", hold, cycle);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(hold);
    rst_n <= 1'b1;
    core_release = cycle;
    first_ready = '{-1, -1};
    first_handshake = '{-1, -1};
    wait_ready();
  endtask

  // Resets both domains together, which restarts the read generation at 0
  task automatic reset_joint(int hold);
    $display("core and host reset for %0d cycles at cycle %0d", hold, cycle);
    @(posedge clk);
    rst_n <= 1'b0;
    host_rst_n <= 1'b0;
    wait_cycles(hold);
    host_rst_n <= 1'b1;
    rst_n <= 1'b1;
    core_release = cycle;
    first_ready = '{-1, -1};
    first_handshake = '{-1, -1};
    wait_ready();
  endtask

  task automatic reset_host(int hold);
    $display("host reset for %0d host cycles at cycle %0d", hold, cycle);
    @(posedge host_clk);
    host_rst_n <= 1'b0;
    repeat (hold) @(posedge host_clk);
    host_rst_n <= 1'b1;
    @(posedge host_clk);
  endtask

  // Serial vectors from the reference model

  localparam int VECTOR_LINES = 8192;
  logic [255:0] vectors [VECTOR_LINES];

  task automatic run_vectors(string path);
    int line;
    int steps;
    int kind;
    logic [TAG_BITS-1:0] tags [$];
    int pipes [$];
    logic [255:0] expects [$];
    logic [255:0] group [$];
    logic [255:0] record_set [$];
    longint start;
    longint settle_until;
    record_t response;
    record_t record;
    logic [11:0] read_tag;
    string name;
    bit first_checked;

    /*verilator unroll_disable*/
    // a line of kind 0 is never written, so it marks a missing file or a short one
    /*verilator unroll_disable*/
    for (int position = 0; position < VECTOR_LINES; position++) vectors[position] = '0;
    $readmemh(path, vectors);
    u_host.answer_reads = 0;
    log_dma = 1;
    line = 0;
    steps = 0;
    while (line < VECTOR_LINES) begin
      kind = int'(vectors[line][255:248]);
      if (kind == 8'hFF) break;
      if (kind == 0 || kind > 7) begin
        report_error($sformatf("%s: line %0d of the vectors is missing or of unknown kind %0d", path, line, kind));
        return;
      end

      if (kind == 8'h05) begin
        name = "";
        /*verilator unroll_disable*/
        for (int character = 30; character >= 0; character--)
          name = {name, string'(vectors[line][character*8 +: 8])};
        $display("case: %s (cycle %0d)", name, cycle);
        line++;
        continue;
      end
      if (kind == 8'h06) begin
        reset_core(int'(vectors[line][31:0]));
        wait_cycles(40);
        line++;
        continue;
      end
      if (kind == 8'h07) begin
        reset_host(int'(vectors[line][31:0]));
        wait_cycles(120);
        line++;
        continue;
      end

      // requests of one step
      tags.delete();
      pipes.delete();
      expects.delete();
      group.delete();
      start = cycle + 2;
      first_checked = 0;
      while (int'(vectors[line][255:248]) == 8'h01) begin
        logic [255:0] word;
        logic [TAG_BITS-1:0] tag;
        word = vectors[line];
        send(int'(word[240]), word[223:222], word[221:118], word[117:106], start + longint'(word[239:224]), tag);
        tags.push_back(tag);
        pipes.push_back(int'(word[240]));
        expects.push_back(word);
        line++;
      end
      steps++;

      // results, with their latency from the handshake
      foreach (tags[number]) begin
        logic hit;
        logic [BACKEND_BITS-1:0] backend;
        logic [1:0] status;
        logic [255:0] word;
        longint latency;
        wait_result(pipes[number], tags[number], hit, backend, status);
        word = expects[number];
        latency = result_at[pipes[number]][tags[number]] - handshake_at[pipes[number]][tags[number]];
        if (!first_checked && handshake_at[pipes[number]][tags[number]] != start + longint'(word[239:224]))
          report_error($sformatf("step %0d: first request not taken when offered (ingN_ready low)", steps));
        first_checked = 1;
        if (latency < longint'(word[82:75]) || latency > longint'(word[74:67]))
          report_error($sformatf("step %0d line %0d: latency %0d, expected %0d to %0d", steps, line, latency,
                                 word[82:75], word[74:67]));
        if (word[66]) begin
          group.push_back(word);
          continue;
        end
        if ({hit, backend, status} !== {word[97], word[96:85], word[84:83]})
          report_error($sformatf("step %0d pipe %0d op %0d key %026x: got hit %0d backend %03x status %0d, model hit %0d backend %03x status %0d",
                                 steps, pipes[number], word[223:222], word[221:118], hit, backend, status, word[97],
                                 word[96:85], word[84:83]));
      end

      // results that the arbiter may swap come in admission order
      if (group.size() > 0) begin
        int members [$];
        foreach (tags[number]) if (expects[number][66]) members.push_back(number);
        members.sort() with (result_at[pipes[item]][tags[item]]);
        foreach (members[arrival]) begin
          foreach (expects[number]) begin
            if (!expects[number][66] || int'(expects[number][65:62]) != arrival) continue;
            if ({result_hit[pipes[members[arrival]]][tags[members[arrival]]],
                 result_backend[pipes[members[arrival]]][tags[members[arrival]]],
                 result_status[pipes[members[arrival]]][tags[members[arrival]]]} !==
                {expects[number][97], expects[number][96:85], expects[number][84:83]})
              report_error($sformatf("step %0d: result %0d in admission order differs from the model", steps, arrival));
          end
        end
      end

      // records and responses in order
      while (int'(vectors[line][255:248]) == 8'h02 || int'(vectors[line][255:248]) == 8'h03) begin
        logic [255:0] word;
        word = vectors[line];
        line++;
        if (word[255:248] == 8'h03) begin
          hash_t flow_hash;
          flow_hash = word[50:0];
          if (!u_host.has_tag(flow_hash)) begin
            report_error($sformatf("step %0d: response to %013x, which was never read", steps, flow_hash));
            continue;
          end
          read_tag = u_host.tag(flow_hash);
          response = '0;
          response[11:4] = read_tag[11:4] + word[227:220];
          response[3:0] = read_tag[3:0];
          response[12] = word[240];
          response[24:13] = word[239:228];
          u_host.force_response(response);
          continue;
        end

        // records whose order the arbiter decides are matched as a set
        record_set.delete();
        record_set.push_back(word);
        while (word[241] && int'(vectors[line][255:248]) == 8'h02 && vectors[line][241]) begin
          record_set.push_back(vectors[line]);
          line++;
        end
        /*verilator unroll_disable*/
        repeat (record_set.size()) begin
          int found;
          begin
            longint wait_start;
            wait_start = cycle;
            while (dma_log.size() == 0 && cycle < wait_start + 3000) @(posedge clk);
          end
          if (dma_log.size() == 0) begin
            report_error($sformatf("step %0d: record not sent: %s", steps, record_text(record_set[0][127:0])));
            break;
          end
          record = dma_log.pop_front();
          found = -1;
          foreach (record_set[member]) begin
            if (found < 0 && (record_set[member][240] ? record[127:12] === record_set[member][127:12] :
                                                        record === record_set[member][127:0]))
              found = member;
          end
          if (found < 0)
            report_error($sformatf("step %0d: record %s, model %s", steps, record_text(record),
                                   record_text(record_set[0][127:0])));
          else record_set.delete(found);
        end
      end

      // wait out the settle time, in which nothing more may come out
      if (int'(vectors[line][255:248]) == 8'h04) begin
        settle_until = cycle + longint'(vectors[line][31:0]);
        line++;
        while (cycle < settle_until || !u_host.quiet()) @(posedge clk);
        if (dma_log.size() > 0) begin
          report_error($sformatf("step %0d: extra record %s", steps, record_text(dma_log[0])));
          dma_log.delete();
        end
      end
    end
    log_dma = 0;
    $display("replayed %0d steps from %s", steps, path);
  endtask

  // Tests

  task automatic measure_latency(output int worst);
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    logic [TAG_BITS-1:0] tag;
    int latency;
    worst = 0;
    /*verilator unroll_disable*/
    for (int sample = 0; sample < 6; sample++) begin
      int pipe;
      pipe = sample % 2;
      wait_idle(2000);
      send(pipe, ING_LOOKUP, universe_key[sample], '0, cycle, tag);
      wait_result(pipe, tag, hit, backend, status);
      latency = int'(result_at[pipe][tag] - handshake_at[pipe][tag]);
      $display("lookup latency on pipe %0d: %0d cycles", pipe, latency);
      if (latency > worst) worst = latency;
    end
    check(worst == LOOKUP_LATENCY, $sformatf("lookup latency %0d without contention, the interface gives %0d",
                                             worst, LOOKUP_LATENCY));
  endtask

  task automatic measure_rate(int warmup, int window, output longint rate);
    longint start_count;
    wait_cycles(warmup);
    start_count = lookup_results;
    wait_cycles(window);
    rate = (lookup_results - start_count) * 1000 / window;
  endtask

  task automatic fill_universe(int limit);
    fill_position = 0;
    traffic = '{1, 1};
    while (fill_position < universe_key.size()) @(posedge clk);
    traffic = '{0, 0};
    fill_position = -1;
    wait_idle(limit);
  endtask

  task automatic test_workload();
    int latency;
    longint rate;
    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);

    $display("filling the table with 6000 flows");
    add_flows(6000, -1, -1, -1, -1, -1);
    fill_universe(4000);
    measure_latency(latency);
    $display("FIGURE lookup_latency_cycles %0d", latency);

    $display("two lookups offered every cycle, 85%% of them present");
    weight_lookup = 1;
    fresh_percent = 15;
    traffic = '{1, 1};
    measure_rate(500, 10000, rate);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    check(rate >= 1800, $sformatf("sustained rate %0d lookups per 1000 cycles, below 1800", rate));
    quiesce(4000);
  endtask

  task automatic test_allmiss();
    longint rate;
    reset_both();
    config_write(1, CFG_CONTROL, 32'd1);
    u_host.answer_mode = 1;
    u_host.latency_min = 2;
    u_host.latency_max = 6;

    $display("two lookups of absent flows every cycle; the host finds every flow");
    weight_lookup = 1;
    fresh_percent = 100;
    traffic = '{1, 1};
    measure_rate(1000, 10000, rate);
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("%0d reads answered found, %0d promotions checked", u_host.found_sent, u_scoreboard.promotions_applied);
    check(rate >= 1800, $sformatf("rate %0d lookups per 1000 cycles with every lookup missing, below 1800", rate));
    check(u_host.found_sent > 1000, "too few promotions to load the engine");
    quiesce(6000);
  endtask

  task automatic test_bucket();
    hash_t base;
    key_t key;
    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.latency_min = 2;
    u_host.latency_max = 40;

    // flows on one set of buckets, and flows that share one of them
    key = flow_key(3, -1, -1, -1, -1, base);
    add_flow(key, base);
    add_flows(15, 3, index_of(base, 0), index_of(base, 1), index_of(base, 2), index_of(base, 3));
    add_flows(10, 3, index_of(base, 0), -1, -1, -1);
    add_flows(8, 3, -1, -1, index_of(base, 2), -1);
    add_flows(6, 3, -1, index_of(base, 1), -1, index_of(base, 3));

    $display("inserts, deletes and lookups on one bucket from both pipes every cycle");
    protect_reads = 1;
    weight_lookup = 4;
    weight_insert = 4;
    weight_delete = 2;
    traffic = '{1, 1};
    /*verilator unroll_disable*/
    for (int block = 0; block < 6; block++) begin
      wait_cycles(1000);
      $display("cycle %0d: %0d results, %0d evictions, %0d found responses, %0d promotions", cycle,
               pipe_results[0] + pipe_results[1], u_scoreboard.evictions_seen, u_host.found_sent,
               u_scoreboard.promotions_applied);
    end
    quiesce(6000);
    check(u_scoreboard.promotions_applied > 20, "too few promotions on the bucket");
  endtask

  task automatic expect_lookup(int pipe, key_t key, logic hit, logic [BACKEND_BITS-1:0] backend,
                               logic [1:0] status, string text);
    logic got_hit;
    logic [BACKEND_BITS-1:0] got_backend;
    logic [1:0] got_status;
    request_now(pipe, ING_LOOKUP, key, '0, got_hit, got_backend, got_status);
    check({got_hit, got_backend, got_status} === {hit, backend, status},
          $sformatf("%s: lookup gave hit %0d backend %03x status %0d, expected %0d %03x %0d", text, got_hit,
                    got_backend, got_status, hit, backend, status));
  endtask

  // Answers the latest read of a flow, or repeats the last answer's tag
  logic [11:0] answered_tag [hash_t];

  task automatic respond(hash_t flow_hash, logic found, logic [BACKEND_BITS-1:0] backend,
                         logic [7:0] generation_offset, bit repeat_tag = 0);
    record_t response;
    longint start;
    start = cycle;
    response = '0;
    if (repeat_tag) response[11:0] = answered_tag[flow_hash];
    else begin
      while (!u_host.has_tag(flow_hash) && cycle < start + 2000) @(posedge clk);
      if (!u_host.has_tag(flow_hash)) begin
        report_error($sformatf("no read of %013x reached the host", flow_hash));
        return;
      end
      response[11:0] = u_host.tag(flow_hash);
      u_host.forget_tag(flow_hash);
      answered_tag[flow_hash] = response[11:0];
    end
    response[11:4] = response[11:4] + generation_offset;
    response[12] = found;
    response[24:13] = backend;
    u_host.force_response(response);
    wait_cycles(100);
  endtask

  // Offers an operation and, one cycle later on the same pipe, a lookup whose result is checked
  task automatic lookup_behind(int pipe, logic [1:0] op, key_t key, logic [BACKEND_BITS-1:0] backend, key_t lookup_key,
                               logic hit, logic [BACKEND_BITS-1:0] lookup_backend, string text);
    logic [TAG_BITS-1:0] first_tag;
    logic [TAG_BITS-1:0] lookup_tag;
    logic got_hit;
    logic [BACKEND_BITS-1:0] got_backend;
    logic [1:0] status;
    send(pipe, op, key, backend, cycle + 2, first_tag);
    send(pipe, ING_LOOKUP, lookup_key, '0, cycle + 3, lookup_tag);
    wait_result(pipe, first_tag, got_hit, got_backend, status);
    wait_result(pipe, lookup_tag, got_hit, got_backend, status);
    check(result_at[pipe][lookup_tag] - result_at[pipe][first_tag] == 1,
          $sformatf("%s: lookup admitted %0d cycles after the write, not 1", text,
                    result_at[pipe][lookup_tag] - result_at[pipe][first_tag]));
    check(got_hit === hit && got_backend === lookup_backend,
          $sformatf("%s: lookup gave hit %0d backend %03x, expected %0d %03x", text, got_hit, got_backend, hit,
                    lookup_backend));
    wait_cycles(20);
  endtask

  // Five flows on one set of shard 0 buckets fill sub-tables 0 to 3 and then slot 1 of sub-table 0.
  // The probe flow has fingerprint 0, which is also the fingerprint of an empty slot, and shares
  // only the sub-table 0 bucket.
  task automatic forwarded_lookups();
    hash_t flow_hash;
    hash_t zero_hash;
    key_t keys [5];
    key_t zero_key;
    logic [BACKEND_BITS-1:0] backend;
    logic hit;
    logic [BACKEND_BITS-1:0] got_backend;
    logic [1:0] status;
    bit used;

    // pick buckets that are empty in every sub-table
    do begin
      keys[0] = flow_key(0, -1, -1, -1, -1, flow_hash);
      used = 0;
      for (int sub = 0; sub < SUBTABLES; sub++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (u_scoreboard.table_entry[0][sub][index_of(flow_hash, sub)][slot][31]) used = 1;
    end while (used);
    /*verilator unroll_disable*/
    for (int number = 1; number < 5; number++)
      keys[number] = flow_key(0, index_of(flow_hash, 0), index_of(flow_hash, 1), index_of(flow_hash, 2),
                              index_of(flow_hash, 3), zero_hash);

    // keep fingerprint 0 of shard 0 for the probe flow
    fp_taken[0] = 1'b1;
    zero_hash = make_hash(0, index_of(flow_hash, 0), int'($urandom_range(255, 0)), int'($urandom_range(255, 0)),
                          int'($urandom_range(255, 0)), 16'h0000);
    zero_key = key_for(zero_hash);

    lookup_behind(0, ING_INSERT, keys[0], random_backend(), zero_key, 1'b0, '0, "insert, slot 1 empty");
    /*verilator unroll_disable*/
    for (int number = 1; number < 4; number++)
      request_now(number % 2, ING_INSERT, keys[number], random_backend(), hit, got_backend, status);
    backend = random_backend();
    lookup_behind(1, ING_INSERT, keys[4], backend, keys[4], 1'b1, backend, "insert into slot 1");
    lookup_behind(0, ING_DELETE, keys[4], '0, zero_key, 1'b0, '0, "delete from slot 1");
    lookup_behind(1, ING_DELETE, keys[0], '0, zero_key, 1'b0, '0, "delete from slot 0, slot 1 empty");
  endtask

  task automatic test_tracker();
    key_t keys [$];
    hash_t hashes [$];
    key_t key;
    key_t twin;
    hash_t flow_hash;
    hash_t twin_hash;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    logic [TAG_BITS-1:0] tag0;
    logic [TAG_BITS-1:0] tag1;
    logic hit0;
    logic hit1;
    logic [1:0] status0;
    logic [1:0] status1;

    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.answer_reads = 0;

    $display("tracker full: 16 reads wait, the 17th miss starts none");
    /*verilator unroll_disable*/
    for (int number = 0; number < 17; number++) begin
      key = fresh_key(flow_hash);
      keys.push_back(key);
      hashes.push_back(flow_hash);
      expect_lookup(number % 2, key, 0, 0, number < 16 ? STATUS_READ : STATUS_NONE, "tracker fill");
    end
    wait_cycles(100);
    u_host.answer_mode = 2;
    u_host.answer_reads = 1;
    wait_idle(3000);
    expect_lookup(0, keys[16], 0, 0, STATUS_READ, "after the tracker drained");
    wait_idle(3000);
    u_host.answer_reads = 0;
    u_host.answer_mode = 0;

    $display("lookup misses, then an insert of the flow while the read waits");
    key = fresh_key(flow_hash);
    expect_lookup(0, key, 0, 0, STATUS_READ, "first lookup");
    request_now(1, ING_INSERT, key, 12'h111, hit, backend, status);
    respond(flow_hash, 1, 12'h222, 0);
    expect_lookup(0, key, 1, 12'h111, STATUS_NONE, "stale promotion dropped");

    $display("insert admitted 1 to 8 cycles after the lookup");
    /*verilator unroll_disable*/
    for (int gap = 1; gap <= 8; gap++) begin
      key = fresh_key(flow_hash);
      send(0, ING_LOOKUP, key, '0, cycle + 2, tag0);
      send(gap % 2, ING_INSERT, key, 12'(gap), cycle + 2 + gap, tag1);
      wait_result(0, tag0, hit0, backend, status0);
      wait_result(gap % 2, tag1, hit1, backend, status1);
      begin
        longint admitted_gap;
        admitted_gap = result_at[gap % 2][tag1] - result_at[0][tag0];
        check((status0 == STATUS_READ) == (admitted_gap > FORM_DELAY),
              $sformatf("insert %0d cycles after the lookup: lookup status %0d", admitted_gap, status0));
      end
      if (status0 == STATUS_READ) respond(flow_hash, 1, 12'h333, 0);
      expect_lookup(1, key, 1, 12'(gap), STATUS_NONE, "inserted backend stays");
    end

    $display("delete while the read waits");
    key = fresh_key(flow_hash);
    expect_lookup(1, key, 0, 0, STATUS_READ, "first lookup");
    request_now(0, ING_DELETE, key, '0, hit, backend, status);
    respond(flow_hash, 1, 12'h444, 0);
    expect_lookup(0, key, 0, 0, STATUS_READ, "stale promotion dropped after delete");
    respond(flow_hash, 0, 0, 0);

    $display("eviction of a flow that the host cannot tell from the one being read");
    key = fresh_key(flow_hash);
    twin = flow_key(shard_of(flow_hash), index_of(flow_hash, 0), -1, -1, -1, twin_hash);
    fp_taken[shard_of(flow_hash) * 65536 + int'(fp_of(twin_hash))] = 1'b0;
    twin_hash[50:35] = fp_of(flow_hash);
    twin = key_for(twin_hash);
    expect_lookup(0, key, 0, 0, STATUS_READ, "first lookup");
    request_now(1, ING_INSERT, twin, 12'h555, hit, backend, status);
    /*verilator unroll_disable*/
    for (int number = 0; number < 8; number++) begin
      key_t filler;
      hash_t filler_hash;
      filler = flow_key(shard_of(twin_hash), index_of(twin_hash, 0), index_of(twin_hash, 1), index_of(twin_hash, 2),
                        index_of(twin_hash, 3), filler_hash);
      request_now(number % 2, ING_INSERT, filler, random_backend(), hit, backend, status);
      check(number < 7 ? status == STATUS_NONE : status == STATUS_EVICTED, "filler placement");
    end
    wait_cycles(100);
    u_host.answer_reads = 1;
    wait_idle(3000);
    u_host.answer_reads = 0;
    expect_lookup(1, key, 0, 0, STATUS_READ, "promotion after the eviction dropped");
    respond(flow_hash, 0, 0, 0);

    $display("found = 0 frees the entry");
    key = fresh_key(flow_hash);
    expect_lookup(0, key, 0, 0, STATUS_READ, "first lookup");
    respond(flow_hash, 0, 0, 0);
    expect_lookup(1, key, 0, 0, STATUS_READ, "second lookup");
    respond(flow_hash, 0, 0, 0);

    $display("two misses of one flow in one cycle");
    key = fresh_key(flow_hash);
    send(0, ING_LOOKUP, key, '0, cycle + 2, tag0);
    send(1, ING_LOOKUP, key, '0, cycle + 2, tag1);
    wait_result(0, tag0, hit0, backend, status0);
    wait_result(1, tag1, hit1, backend, status1);
    check(status0 + status1 == 1, $sformatf("two misses of one flow gave statuses %0d and %0d", status0, status1));
    respond(flow_hash, 1, 12'h888, 0);
    expect_lookup(0, key, 1, 12'h888, STATUS_NONE, "promoted flow");

    $display("responses that name no waiting read are dropped");
    key = fresh_key(flow_hash);
    expect_lookup(0, key, 0, 0, STATUS_READ, "first lookup");
    respond(flow_hash, 0, 0, 0);
    respond(flow_hash, 1, 12'h999, 0, 1);
    expect_lookup(1, key, 0, 0, STATUS_READ, "after a repeated response");
    respond(flow_hash, 1, 12'haaa, 8'd1);
    expect_lookup(1, key, 0, 0, STATUS_NONE, "after a response of another generation");
    respond(flow_hash, 0, 0, 0, 1);
    wait_idle(2000);

    $display("promotion on shard 5 while both pipes stream deletes to shards 0 to 4");
    key = flow_key(5, -1, -1, -1, -1, flow_hash);
    expect_lookup(0, key, 0, 0, STATUS_READ, "first lookup");
    /*verilator unroll_disable*/
    for (int number = 0; number < 160; number++) begin
      key_t other;
      hash_t other_hash;
      other = flow_key(number % 5, -1, -1, -1, -1, other_hash);
      send(number % 2, ING_DELETE, other, '0, cycle, tag0);
    end
    respond(flow_hash, 1, 12'h6b6, 0);
    wait_idle(4000);
    expect_lookup(1, key, 1, 12'h6b6, STATUS_NONE, "flow promoted between the deletes");

    $display("lookups one cycle behind a write of their sub-table 0 bucket on shard 0");
    u_host.answer_mode = 2;
    u_host.answer_reads = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) forwarded_lookups();
    wait_idle(2000);
    u_host.answer_reads = 0;
    u_host.answer_mode = 0;

    $display("random traffic with reads in flight on a small set of flows");
    u_host.answer_reads = 1;
    u_host.latency_min = 2;
    u_host.latency_max = 150;
    /*verilator unroll_disable*/
    for (int group = 0; group < 4; group++) begin
      hash_t base;
      key = flow_key(group, -1, -1, -1, -1, base);
      add_flow(key, base);
      add_flows(9, group, index_of(base, 0), index_of(base, 1), index_of(base, 2), index_of(base, 3));
      add_flows(4, group, index_of(base, 0), -1, -1, -1);
    end
    weight_lookup = 5;
    weight_insert = 3;
    weight_delete = 2;
    offer_percent = 60;
    traffic = '{1, 1};
    wait_cycles(8000);
    quiesce(6000);
    $display("%0d reads, %0d promotions", u_scoreboard.reads_started, u_scoreboard.promotions_applied);
  endtask

  // Waits for a record other than a read that carries this hash on dma_out and returns it, or 0
  task automatic wait_record(hash_t flow_hash, string step, output record_t record);
    longint start;
    bit seen;
    start = cycle;
    seen = 0;
    record = '0;
    while (!seen && cycle < start + 2000) begin
      foreach (dma_log[position]) begin
        if (!seen && dma_log[position][127:124] != DMA_READ && dma_log[position][62:12] == flow_hash) begin
          record = dma_log[position];
          seen = 1;
        end
      end
      if (!seen) @(posedge clk);
    end
    if (!seen) report_error($sformatf("%s: no record of %013x reached the host", step, flow_hash));
  endtask

  // Waits until the host has taken and answered every read that the queue still held
  task automatic wait_reads_answered(int limit);
    longint start;
    start = cycle;
    while (cycle < start + limit && (u_scoreboard.reads_expected() > 0 || !u_host.quiet())) @(posedge clk);
    if (cycle >= start + limit)
      report_error($sformatf("reads still unanswered after %0d cycles (%0d queued, %0d at the host)", limit,
                             u_scoreboard.reads_expected(), u_host.pending_reads()));
  endtask

  // Waits for the host's response to the read of a flow and returns it, or 0
  task automatic wait_answer(hash_t flow_hash, string step, output record_t response);
    logic [11:0] read_tag;
    bit have_tag;
    bit seen;
    longint start;
    start = cycle;
    have_tag = 0;
    seen = 0;
    read_tag = '0;
    response = '0;
    while (!seen && cycle < start + 2000) begin
      foreach (dma_log[position]) begin
        if (dma_log[position][127:124] == DMA_READ && dma_log[position][62:12] == flow_hash) begin
          read_tag = dma_log[position][11:0];
          have_tag = 1;
        end
      end
      foreach (answer_log[position]) begin
        if (have_tag && !seen && answer_log[position][11:0] == read_tag) begin
          response = answer_log[position];
          seen = 1;
        end
      end
      if (!seen) @(posedge clk);
    end
    if (!seen) report_error($sformatf("%s: no response to a read of %013x", step, flow_hash));
  endtask

  // Flow F is evicted from sub-table 0 with backend B1, promoted into sub-table 2, given B2 and
  // evicted from there after one aging sweep. Ages are equal until the sweep, and an eviction
  // then takes sub-table 0 slot 0, so only the sweep lets the second eviction leave sub-table 2.
  // Writing B2 removes the host's copy of B1, so only the copy of B2 can come back.
  task automatic test_demote2();
    localparam int SHARD = 6;
    localparam logic [BACKEND_BITS-1:0] FIRST_BACKEND = 12'h1b1;
    localparam logic [BACKEND_BITS-1:0] SECOND_BACKEND = 12'h2b2;
    key_t flow;
    hash_t flow_hash;
    hash_t member_hash;
    key_t members [9];
    logic [BACKEND_BITS-1:0] member_backends [9];
    record_t record;
    record_t response;
    logic [28:0] place;
    int first_sub;
    int second_sub;
    longint boundary;
    logic [TAG_BITS-1:0] tag;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;

    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    send(0, ING_CONFIG, config_key(CFG_EPOCH, EPOCH_MIN), '0, cycle, tag);
    wait_result(0, tag, hit, backend, status);
    boundary = result_at[0][tag] - RESULT_DELAY + longint'(EPOCH_MIN);
    log_dma = 1;

    // fill the set: F in sub-table 0 slot 0, members 0 to 2 in slot 0 of sub-tables 1 to 3, members 3 to 6 in slot 1
    $display("flow F with backend %03x and seven more flows on one set of shard %0d buckets", FIRST_BACKEND, SHARD);
    flow = flow_key(SHARD, -1, -1, -1, -1, flow_hash);
    request_now(0, ING_INSERT, flow, FIRST_BACKEND, hit, backend, status);
    /*verilator unroll_disable*/
    for (int number = 0; number < 9; number++) begin
      members[number] = flow_key(SHARD, index_of(flow_hash, 0), index_of(flow_hash, 1), index_of(flow_hash, 2),
                                 index_of(flow_hash, 3), member_hash);
      member_backends[number] = random_backend();
    end
    /*verilator unroll_disable*/
    for (int number = 0; number < 7; number++) begin
      request_now(number % 2, ING_INSERT, members[number], member_backends[number], hit, backend, status);
      check(status == STATUS_NONE, $sformatf("member %0d evicted a flow from a set with free slots", number));
    end

    // evict F with member 7, which takes sub-table 0 slot 0
    $display("first eviction: member 7 evicts F");
    dma_log.delete();
    request_now(1, ING_INSERT, members[7], member_backends[7], hit, backend, status);
    check(status == STATUS_EVICTED, $sformatf("insert into the full set gave status %0d, not an eviction", status));
    member_hash = hash_key(members[7]);
    wait_record(member_hash, "first eviction", record);
    first_sub = int'(record[65:64]);
    check(record == '0 || record === replacement_record(member_hash, 0, FIRST_BACKEND, fp_of(flow_hash)),
          $sformatf("first eviction: %s, expected a replacement of sub-table 0 backend %03x", record_text(record),
                    FIRST_BACKEND));

    // free sub-table 2 slot 0, so that the promotion lands in the emptiest bucket
    $display("lookup of F after member 1 leaves sub-table 2: the host answers and F is promoted");
    request_now(0, ING_DELETE, members[1], '0, hit, backend, status);
    dma_log.delete();
    answer_log.delete();
    expect_lookup(1, flow, 0, 0, STATUS_READ, "lookup after the first demotion");
    wait_answer(flow_hash, "first promotion", response);
    check(response[12] === 1'b1 && response[24:13] === FIRST_BACKEND,
          $sformatf("first promotion: host answered found %0d backend %03x, expected %03x", response[12],
                    response[24:13], FIRST_BACKEND));
    wait_idle(3000);
    expect_lookup(0, flow, 1, FIRST_BACKEND, STATUS_NONE, "F promoted");

    // rewrite F in place with the second backend, which removes the host's copy
    $display("F written again with backend %03x", SECOND_BACKEND);
    dma_log.delete();
    request_now(1, ING_INSERT, flow, SECOND_BACKEND, hit, backend, status);
    check({hit, backend, status} === {1'b1, FIRST_BACKEND, STATUS_NONE},
          $sformatf("insert of F with %03x gave hit %0d backend %03x status %0d", SECOND_BACKEND, hit, backend, status));
    wait_record(flow_hash, "rewrite of F", record);
    check(record == '0 || record === delete_record(flow_hash),
          $sformatf("rewrite of F: %s, expected its delete record", record_text(record)));
    wait_cycles(20);
    check(!u_host.holds(flow_hash), "rewrite of F left the host's copy of the first backend");

    // age every entry of the set to 1
    $display("waiting for the aging sweep at cycle %0d", boundary);
    while (cycle < boundary + 1500) @(posedge clk);
    u_scoreboard.sweep_now();

    // write sub-tables 0 and 1 again, which leaves F in sub-table 2 slot 0 first among the oldest
    $display("second eviction: sub-tables 0 and 1 written again, member 8 evicts F");
    request_now(0, ING_INSERT, members[7], member_backends[7], hit, backend, status);
    request_now(1, ING_INSERT, members[3], member_backends[3], hit, backend, status);
    request_now(0, ING_INSERT, members[0], member_backends[0], hit, backend, status);
    request_now(1, ING_INSERT, members[4], member_backends[4], hit, backend, status);
    dma_log.delete();
    request_now(0, ING_INSERT, members[8], member_backends[8], hit, backend, status);
    check(status == STATUS_EVICTED, $sformatf("insert into the aged set gave status %0d, not an eviction", status));
    member_hash = hash_key(members[8]);
    wait_record(member_hash, "second eviction", record);
    second_sub = int'(record[65:64]);
    check(record == '0 || record === replacement_record(member_hash, 2, SECOND_BACKEND, fp_of(flow_hash)),
          $sformatf("second eviction: %s, expected a replacement of sub-table 2 backend %03x", record_text(record),
                    SECOND_BACKEND));
    check(second_sub != first_sub, $sformatf("both evictions of F left sub-table %0d", first_sub));
    $display("F evicted from sub-table %0d, then from sub-table %0d", first_sub, second_sub);

    // look F up again: only the copy of the second backend is left
    $display("lookup of F after the second eviction");
    dma_log.delete();
    answer_log.delete();
    expect_lookup(0, flow, 0, 0, STATUS_READ, "lookup after the second eviction");
    wait_answer(flow_hash, "second promotion", response);
    check(response[12] === 1'b1 && response[24:13] === SECOND_BACKEND,
          $sformatf("second promotion: host answered found %0d backend %03x, its only copy holds %03x",
                    response[12], response[24:13], SECOND_BACKEND));
    wait_idle(3000);
    expect_lookup(1, flow, 1, SECOND_BACKEND, STATUS_NONE, "F promoted from the second copy");

    // the host keeps the second copy alone
    place = u_host.location(SHARD, first_sub, index_of(flow_hash, first_sub), fp_of(flow_hash));
    check(!u_host.flows.exists(place), $sformatf("host copy in sub-table %0d outlived the rewrite of F", first_sub));
    place = u_host.location(SHARD, second_sub, index_of(flow_hash, second_sub), fp_of(flow_hash));
    check(u_host.flows.exists(place) && u_host.flows[place] === SECOND_BACKEND,
          $sformatf("host copy in sub-table %0d lost or changed", second_sub));
    log_dma = 0;
    wait_idle(2000);
  endtask

  task automatic test_dmastall();
    key_t key;
    hash_t flow_hash;
    hash_t bases [4];
    logic [TAG_BITS-1:0] tags [$];
    longint pipe1_before;
    longint pipe0_before;
    int low_cycles;

    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.answer_mode = 2;

    $display("filling four bucket sets");
    /*verilator unroll_disable*/
    for (int set = 0; set < 4; set++) begin
      key = flow_key(set * 2, -1, -1, -1, -1, bases[set]);
      add_flow(key, bases[set]);
      add_flows(7, set * 2, index_of(bases[set], 0), index_of(bases[set], 1), index_of(bases[set], 2),
                index_of(bases[set], 3));
    end
    fill_universe(4000);

    $display("dma_out_ready held low while inserts evict and lookups miss");
    u_host.ready_low = 1;
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int number = 0; number < 40; number++) begin
      logic [TAG_BITS-1:0] tag;
      int set;
      set = number % 4;
      key = flow_key(set * 2, index_of(bases[set], 0), index_of(bases[set], 1), index_of(bases[set], 2),
                     index_of(bases[set], 3), flow_hash);
      add_flow(key, flow_hash);
      send(0, ING_INSERT, key, random_backend(), cycle, tag);
    end
    weight_lookup = 1;
    fresh_percent = 50;
    traffic[1] = 1;
    pipe0_before = pipe_results[0];
    wait_cycles(1000);
    pipe1_before = pipe_results[1];
    low_cycles = 0;
    /*verilator unroll_disable*/
    for (int number = 0; number < 1000; number++) begin
      @(posedge clk);
      if (!ing_ready[0]) low_cycles++;
    end
    check(pipe_results[0] - pipe0_before == VICTIM_SLOTS,
          $sformatf("%0d evicting inserts completed with dma_out stalled, the victim slots allow %0d",
                    pipe_results[0] - pipe0_before, VICTIM_SLOTS));
    check(pipe_results[1] - pipe1_before > 900,
          $sformatf("only %0d lookups on pipe 1 in 1000 stalled cycles", pipe_results[1] - pipe1_before));
    check(low_cycles == 1000, $sformatf("ing0_ready high in %0d of 1000 cycles with its pipe full", 1000 - low_cycles));
    $display("stalled: pipe 0 %0d results, pipe 1 %0d lookups in 1000 cycles, %0d reads waiting",
             pipe_results[0] - pipe0_before, pipe_results[1] - pipe1_before, u_scoreboard.waiting_reads());

    $display("dma_out_ready released");
    u_host.ready_low = 0;
    u_host.ready_percent = 30;
    traffic[1] = 0;
    wait_idle(8000);
    check(pipe_results[0] - pipe0_before == 40, "not every stalled insert completed");

    $display("deletes and inserts with dma_out_ready low, then in bursts");
    weight_lookup = 3;
    weight_insert = 2;
    weight_delete = 2;
    fresh_percent = 20;
    u_host.ready_low = 1;
    traffic = '{1, 1};
    wait_cycles(600);
    u_host.ready_low = 0;
    wait_cycles(2000);
    quiesce(8000);
  endtask

  task automatic random_traffic_setup(int shards, int flows_per_set);
    /*verilator unroll_disable*/
    for (int shard = 0; shard < shards; shard++) begin
      hash_t base;
      key_t key;
      key = flow_key(shard, -1, -1, -1, -1, base);
      add_flow(key, base);
      add_flows(flows_per_set, shard, index_of(base, 0), index_of(base, 1), index_of(base, 2), index_of(base, 3));
      add_flows(flows_per_set, shard, index_of(base, 0), -1, -1, -1);
      add_flows(flows_per_set, shard, -1, -1, -1, -1);
    end
    weight_lookup = 5;
    weight_insert = 3;
    weight_delete = 1;
  endtask

  task automatic test_corereset();
    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.latency_min = 10;
    u_host.latency_max = 200;
    random_traffic_setup(8, 10);
    fresh_percent = 10;
    traffic = '{1, 1};

    /*verilator unroll_disable*/
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      wait_cycles(2500);
      $display("%s in mid-traffic with %0d reads waiting", round == 2 ? "reset of both domains" : "core reset",
               u_scoreboard.waiting_reads());
      if (round == 2) reset_joint(10);
      else reset_core(round == 0 ? 6 : 24);
      check(first_handshake[0] == first_ready[0] && first_handshake[1] == first_ready[1],
            $sformatf("first requests after the core reset not taken in the first ready cycle (%0d/%0d, %0d/%0d)",
                      first_handshake[0], first_ready[0], first_handshake[1], first_ready[1]));
      wait_cycles(600);
      wait_reads_answered(3000);
      config_write(0, CFG_CONTROL, 32'd1);
    end
    wait_cycles(2500);
    quiesce(8000);
  endtask

  logic [7:0] last_generation;

  task automatic test_hostreset();
    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.latency_min = 10;
    u_host.latency_max = 120;
    u_host.ready_percent = 40;
    random_traffic_setup(8, 8);
    fresh_percent = 15;
    traffic = '{1, 1};

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      wait_cycles(2000);
      u_host.found_allowed = 0;
      wait_cycles(600);
      u_host.answer_reads = 0;

      // Round 0 takes records up to the reset, so that acceptances are still on their way back.
      // Round 1 holds them back, so that the queue is full of unaccepted records.
      if (round == 0) u_host.ready_percent = 100;
      else u_host.ready_low = 1;
      wait_cycles(100);
      $display("host reset in mid-traffic with %0d reads waiting and %0d records expected",
               u_scoreboard.waiting_reads(), u_scoreboard.expected.size());
      fork
        reset_host(round == 0 ? 8 : 20);
        begin
          record_t late;
          repeat (3) @(posedge host_clk);
          late = '0;
          late[11:0] = u_host.last_read_tag;
          late[12] = 1'b1;
          late[24:13] = 12'h5a5;
          u_host.force_response(late);
          u_host.answer_mode = 1;
          u_host.answer_reads = 1;
        end
      join
      u_host.ready_low = 0;
      u_host.ready_percent = 40;
      begin
        longint start;
        start = cycle;
        while (u_host.first_ready < 0 && cycle < start + 400) @(posedge clk);
        wait_cycles(4);
      end
      check(u_host.first_taken == u_host.first_ready && u_host.first_ready >= 0,
            $sformatf("first response after the host reset not taken in the first cycle dma_in_ready was high (%0d, %0d)",
                      u_host.first_taken, u_host.first_ready));
      wait_cycles(400);
      u_host.answer_mode = 0;
      u_host.found_allowed = 1;
    end
    wait_cycles(2000);
    quiesce(8000);

    // Each round also offers a response whose generation differs from the read's in one bit, which
    // must be dropped, ahead of the true response, whose backend the flow must then carry.
    $display("130 host resets, each followed by a read: every generation bit toggles");
    u_host.answer_reads = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 130; round++) begin
      logic [BACKEND_BITS-1:0] backend;
      logic [11:0] read_tag;
      record_t forged;
      key_t key;
      hash_t flow_hash;
      longint start;
      reset_host(4);
      wait_cycles(60);
      key = fresh_key(flow_hash);
      expect_lookup(round % 2, key, 0, 0, STATUS_READ, $sformatf("read after host reset %0d", round));
      start = cycle;
      while (!u_host.has_tag(flow_hash) && cycle < start + 2000) @(posedge clk);
      if (!u_host.has_tag(flow_hash)) begin
        report_error($sformatf("no read of %013x reached the host after host reset %0d", flow_hash, round));
        continue;
      end
      read_tag = u_host.tag(flow_hash);
      if (round > 0)
        check(read_tag[11:4] == last_generation + 8'd1,
              $sformatf("read after host reset %0d carries generation %02x, the previous read %02x", round,
                        read_tag[11:4], last_generation));
      last_generation = read_tag[11:4];
      backend = random_backend();
      forged = '0;
      forged[11:0] = read_tag ^ (12'h010 << (round % 8));
      forged[12] = 1'b1;
      forged[24:13] = ~backend;
      u_host.force_response(forged);
      respond(flow_hash, 1, backend, 0);
      expect_lookup(1 - round % 2, key, 1, backend, STATUS_NONE, $sformatf("promotion after host reset %0d", round));
      wait_cycles(20);
    end
    wait_idle(2000);
  endtask

  // Age probes: full candidate sets in every shard, on bucket index 0, index 255 and indices 1 to 28
  localparam int CANDIDATES = SLOTS * SUBTABLES;
  localparam int PAIRS = CANDIDATES * (CANDIDATES - 1) / 2;
  localparam int PROBES_PER_SHARD = 2 + PAIRS;
  localparam int PROBE_SETS = SHARDS * PROBES_PER_SHARD;
  key_t probe_keys [PROBE_SETS][CANDIDATES];
  logic [FP_BITS-1:0] probe_fp [PROBE_SETS][CANDIDATES];
  logic [BACKEND_BITS-1:0] probe_backend [PROBE_SETS][CANDIDATES];

  function automatic int probe_shard(int set);
    return set % SHARDS;
  endfunction

  function automatic int probe_index(int set);
    int local_set;
    local_set = set / SHARDS;
    return local_set == 0 ? 0 : (local_set == 1 ? 255 : local_set - 1);
  endfunction

  function automatic key_t probe_key(int set, output hash_t flow_hash);
    int index;
    index = probe_index(set);
    return flow_key(probe_shard(set), index, index, index, index, flow_hash);
  endfunction

  // Insert eight flows per set on one pipe, so that they land in sub-tables 0 to 3 slot 0, then 0 to 3 slot 1
  task automatic fill_age_probes();
    logic [TAG_BITS-1:0] tag;
    /*verilator unroll_disable*/
    for (int set = 0; set < PROBE_SETS; set++) begin
      /*verilator unroll_disable*/
      for (int number = 0; number < CANDIDATES; number++) begin
        hash_t flow_hash;
        int candidate;
        candidate = (number % SUBTABLES) * SLOTS + number / SUBTABLES;
        probe_keys[set][candidate] = probe_key(set, flow_hash);
        probe_fp[set][candidate] = fp_of(flow_hash);
        probe_backend[set][candidate] = random_backend();
        send(0, ING_INSERT, probe_keys[set][candidate], probe_backend[set][candidate], cycle, tag);
      end
    end
    wait_idle(20000);
  endtask

  // Inserts a new flow into a probe set and checks that it evicts the given candidate
  task automatic evict_probe(int set, int candidate, string step);
    hash_t flow_hash;
    key_t key;
    record_t expected;
    record_t record;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    key = probe_key(set, flow_hash);
    dma_log.delete();
    request_now(candidate % 2, ING_INSERT, key, random_backend(), hit, backend, status);
    check(status == STATUS_EVICTED, $sformatf("shard %0d index %0d %s: insert gave status %0d, not an eviction",
                                              probe_shard(set), probe_index(set), step, status));
    expected = replacement_record(flow_hash, candidate / SLOTS, probe_backend[set][candidate],
                                  probe_fp[set][candidate]);
    wait_record(flow_hash, $sformatf("shard %0d index %0d %s", probe_shard(set), probe_index(set), step), record);
    if (record != '0 && record !== expected)
      report_error($sformatf("shard %0d index %0d %s: %s, expected %s", probe_shard(set), probe_index(set), step,
                             record_text(record), record_text(expected)));
  endtask

  // After one sweep all eight entries of a set are of age 1, and a new flow evicts the first entry
  // of age 1 in candidate order. On indices 0 and 255, step n evicts candidate n, and a bucket that
  // the sweep missed breaks the order. On the other indices, all but one pair of entries are written
  // again first (age 0), so that the pair is evicted in order, the second one as the single oldest.
  task automatic walk_age_probes();
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    $display("evicting inserts on every probe set, each pair of candidates left oldest once");
    log_dma = 1;
    /*verilator unroll_disable*/
    for (int set = 0; set < PROBE_SETS; set++) begin
      int pair;
      int older;
      int younger;
      if (set < 2 * SHARDS) begin
        /*verilator unroll_disable*/
        for (int candidate = 0; candidate < CANDIDATES; candidate++)
          evict_probe(set, candidate, $sformatf("step %0d", candidate));
        continue;
      end

      // find the pair of this set
      pair = set / SHARDS - 2;
      older = 0;
      younger = 1;
      /*verilator unroll_disable*/
      repeat (pair) begin
        younger++;
        if (younger == CANDIDATES) begin
          older++;
          younger = older + 1;
        end
      end

      /*verilator unroll_disable*/
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (candidate == older || candidate == younger) continue;
        request_now(candidate % 2, ING_INSERT, probe_keys[set][candidate], probe_backend[set][candidate], hit, backend,
                    status);
      end
      evict_probe(set, older, $sformatf("pair %0d and %0d, first", older, younger));
      evict_probe(set, younger, $sformatf("pair %0d and %0d, second", older, younger));
    end
    log_dma = 0;
    dma_log.delete();
    wait_idle(4000);
  endtask

  task automatic test_epochs();
    logic [TAG_BITS-1:0] tag0;
    logic [TAG_BITS-1:0] tag1;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    longint written;
    reset_both();
    watchdog_cycles = 260000;

    // write EPOCH from both pipes in one cycle, so that pipe 1's value remains, raised to the minimum
    send(0, ING_CONFIG, config_key(CFG_EPOCH, 32'd200000), '0, cycle + 2, tag0);
    send(1, ING_CONFIG, config_key(CFG_EPOCH, 32'd100), '0, cycle + 2, tag1);
    wait_result(0, tag0, hit, backend, status);
    wait_result(1, tag1, hit, backend, status);
    written = result_at[1][tag1] - RESULT_DELAY;
    check(result_at[0][tag0] == result_at[1][tag1], "configuration writes of both pipes not admitted together");

    // Random sets keep off the bucket indices that the age probes own.
    /*verilator unroll_disable*/
    for (int set = 0; set < 12; set++) begin
      hash_t base;
      key_t key;
      bit probe_owned;
      do begin
        key = flow_key(set % SHARDS, -1, -1, -1, -1, base);
        probe_owned = 0;
        for (int sub = 0; sub < SUBTABLES; sub++)
          if (index_of(base, sub) <= PAIRS || index_of(base, sub) == 255) probe_owned = 1;
      end while (probe_owned);
      add_flow(key, base);
      add_flows(11, set % SHARDS, index_of(base, 0), index_of(base, 1), index_of(base, 2), index_of(base, 3));
    end

    $display("filling probe buckets 0 to 28 and 255 of every shard before the first sweep");
    fill_age_probes();

    weight_lookup = 3;
    weight_insert = 4;
    weight_delete = 1;
    offer_percent = 4;

    /*verilator unroll_disable*/
    for (int epoch = 1; epoch <= 3; epoch++) begin
      longint boundary;
      boundary = written + longint'(epoch) * EPOCH_MIN;
      traffic = '{1, 1};
      while (cycle < boundary - 300) @(posedge clk);
      quiesce(200);
      while (cycle < boundary + 1500) @(posedge clk);
      u_scoreboard.sweep_now();
      $display("epoch %0d ended at cycle %0d: %0d evictions checked so far", epoch, boundary,
               u_scoreboard.evictions_seen);
      if (epoch == 1) walk_age_probes();
    end
    traffic = '{1, 1};
    wait_cycles(2000);
    quiesce(4000);
  endtask

  task automatic test_config();
    logic [TAG_BITS-1:0] tag0;
    logic [TAG_BITS-1:0] tag1;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    key_t key;
    hash_t flow_hash;
    reset_both();

    $display("CONTROL from both pipes in one cycle: pipe 1's value remains");
    /*verilator unroll_disable*/
    for (int combination = 0; combination < 4; combination++) begin
      send(0, ING_CONFIG, config_key(CFG_CONTROL, 32'(combination & 1)), '0, cycle + 2, tag0);
      send(1, ING_CONFIG, config_key(CFG_CONTROL, 32'(combination >> 1)), '0, cycle + 2, tag1);
      wait_result(0, tag0, hit, backend, status);
      wait_result(1, tag1, hit, backend, status);
      check(result_at[0][tag0] == result_at[1][tag1], "configuration writes of both pipes not admitted together");
      key = fresh_key(flow_hash);
      expect_lookup(combination % 2, key, 0, 0, (combination >> 1) ? STATUS_READ : STATUS_NONE, "read enable");
      wait_idle(2000);
    end

    $display("other addresses and bits are ignored");
    config_write(0, CFG_CONTROL, 32'hFFFF_FFFE);
    expect_lookup(0, fresh_key(flow_hash), 0, 0, STATUS_NONE, "CONTROL bit 0 clear");
    config_write(1, CFG_CONTROL, 32'h0000_0001);
    config_write(0, 8'h02, 32'h0000_0000);
    config_write(1, 8'hFF, 32'h0000_0000);
    expect_lookup(1, fresh_key(flow_hash), 0, 0, STATUS_READ, "other addresses");
    wait_idle(2000);

    $display("random traffic with configuration writes on both pipes");
    random_traffic_setup(4, 6);
    weight_config = 1;
    fresh_percent = 10;
    traffic = '{1, 1};
    wait_cycles(6000);
    quiesce(6000);
  endtask

  // Flow F is written again and flow G deleted while the host holds older copies of both, and
  // the delete record of G still waits in the queue when a core reset comes. Neither older copy
  // may come back after the reset.
  task automatic test_resetstale();
    localparam logic [BACKEND_BITS-1:0] OLD_F = 12'h0b1;
    localparam logic [BACKEND_BITS-1:0] NEW_F = 12'h0b2;
    localparam logic [BACKEND_BITS-1:0] OLD_G = 12'h0c1;
    key_t flow_f;
    key_t flow_g;
    hash_t hash_f;
    hash_t hash_g;
    record_t record;
    record_t response;
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;

    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    log_dma = 1;

    // file F under sub-table 0 and G under sub-table 1, in the host table only
    flow_f = flow_key(2, -1, -1, -1, -1, hash_f);
    flow_g = flow_key(5, -1, -1, -1, -1, hash_g);
    $display("host holds F %013x with backend %03x and G %013x with backend %03x", hash_f, OLD_F, hash_g, OLD_G);
    u_host.file_flow(shard_of(hash_f), 0, index_of(hash_f, 0), fp_of(hash_f), OLD_F);
    u_host.file_flow(shard_of(hash_g), 1, index_of(hash_g, 1), fp_of(hash_g), OLD_G);
    u_scoreboard.note_host_copy(hash_f, OLD_F);
    u_scoreboard.note_host_copy(hash_g, OLD_G);

    // promote F and G from the host
    $display("lookups of F and G miss and promote the host's copies");
    answer_log.delete();
    expect_lookup(0, flow_f, 0, 0, STATUS_READ, "first lookup of F");
    wait_answer(hash_f, "promotion of F", response);
    check(response[12] === 1'b1 && response[24:13] === OLD_F,
          $sformatf("promotion of F: host answered found %0d backend %03x, expected %03x", response[12],
                    response[24:13], OLD_F));
    wait_idle(3000);
    dma_log.delete();
    answer_log.delete();
    expect_lookup(0, flow_g, 0, 0, STATUS_READ, "first lookup of G");
    wait_answer(hash_g, "promotion of G", response);
    check(response[12] === 1'b1 && response[24:13] === OLD_G,
          $sformatf("promotion of G: host answered found %0d backend %03x, expected %03x", response[12],
                    response[24:13], OLD_G));
    wait_idle(3000);
    expect_lookup(0, flow_f, 1, OLD_F, STATUS_NONE, "F promoted");

    // write F again, which must remove the host's copy
    $display("insert of F with backend %03x", NEW_F);
    dma_log.delete();
    request_now(0, ING_INSERT, flow_f, NEW_F, hit, backend, status);
    check({hit, backend, status} === {1'b1, OLD_F, STATUS_NONE},
          $sformatf("insert of F gave hit %0d backend %03x status %0d, expected 1 %03x 0", hit, backend, status, OLD_F));
    wait_record(hash_f, "insert of F", record);
    check(record == '0 || record === delete_record(hash_f), $sformatf("insert of F sent %s, expected its delete record",
                                                      record_text(record)));

    // delete G while dma_out_ready is low, so that its record stays queued
    $display("dma_out_ready low, delete of G");
    u_host.ready_low = 1;
    wait_cycles(4);
    request_now(1, ING_DELETE, flow_g, '0, hit, backend, status);
    check({hit, backend, status} === {1'b1, OLD_G, STATUS_NONE},
          $sformatf("delete of G gave hit %0d backend %03x status %0d, expected 1 %03x 0", hit, backend, status, OLD_G));

    // reset the core alone ten cycles later
    wait_cycles(9);
    @(posedge clk);
    $display("core reset for 6 cycles at cycle %0d, %0d records queued", cycle, u_scoreboard.expected_count());
    rst_n <= 1'b0;
    wait_cycles(6);
    rst_n <= 1'b1;
    core_release = cycle;
    u_host.ready_low = 0;
    wait_ready();
    wait_record(hash_g, "delete of G after the core reset", record);
    check(record == '0 || record === delete_record(hash_g), $sformatf("delete of G sent %s, expected its delete record",
                                                      record_text(record)));

    // enable reads once the host has answered every earlier one
    wait_reads_answered(2000);
    config_write(0, CFG_CONTROL, 32'd1);

    // look both up, the host answering from its table
    $display("lookups of F and G after the core reset");
    expect_lookup(0, flow_f, 0, 0, STATUS_READ, "F after the core reset");
    expect_lookup(1, flow_g, 0, 0, STATUS_READ, "G after the core reset");
    wait_idle(3000);

    // check that no older copy came back
    $display("lookups of F and G once the host has answered");
    request_now(0, ING_LOOKUP, flow_f, '0, hit, backend, status);
    check(!hit || backend === NEW_F,
          $sformatf("F after the core reset: hit with backend %03x, written last with %03x", backend, NEW_F));
    $display("F: hit %0d backend %03x", hit, backend);
    request_now(1, ING_LOOKUP, flow_g, '0, hit, backend, status);
    check(!hit, $sformatf("G after the core reset: hit with backend %03x, though its delete was acknowledged", backend));
    $display("G: hit %0d backend %03x", hit, backend);
    log_dma = 0;
    dma_log.delete();
    answer_log.delete();
    wait_idle(3000);
  endtask

  // Looks every flow of the universe up in groups, then again once the host has answered
  task automatic lookup_universe(output int hits, output int wrong);
    logic [TAG_BITS-1:0] tags [$];
    logic hit;
    logic [BACKEND_BITS-1:0] backend;
    logic [1:0] status;
    hits = 0;
    wrong = 0;
    /*verilator unroll_disable*/
    for (int first = 0; first < universe_key.size(); first += 8) begin
      /*verilator unroll_disable*/
      for (int round = 0; round < 2; round++) begin
        tags.delete();
        /*verilator unroll_disable*/
        for (int number = first; number < first + 8 && number < universe_key.size(); number++) begin
          logic [TAG_BITS-1:0] tag;
          send(number % 2, ING_LOOKUP, universe_key[number], '0, cycle, tag);
          tags.push_back(tag);
        end
        foreach (tags[position]) begin
          int number;
          number = first + position;
          wait_result(number % 2, tags[position], hit, backend, status);
          if (round == 0) continue;
          hits += hit;
          if (!u_scoreboard.written_allows(universe_hash[number], hit, backend)) begin
            wrong++;
            $display("flow %013x: hit with backend %03x, but it is %s", universe_hash[number], backend,
                     u_scoreboard.written_text(universe_hash[number]));
          end
        end
        wait_reads_answered(2000);
        wait_cycles(40);
      end
    end
  endtask

  task automatic test_resettraffic();
    int hits;
    int wrong;
    reset_both();
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.latency_min = 10;
    u_host.latency_max = 120;

    // place twelve flows on one set of buckets in each of four shards, so that inserts evict
    /*verilator unroll_disable*/
    for (int shard = 0; shard < 4; shard++) begin
      hash_t base;
      key_t key;
      key = flow_key(shard, -1, -1, -1, -1, base);
      add_flow(key, base);
      add_flows(11, shard, index_of(base, 0), index_of(base, 1), index_of(base, 2), index_of(base, 3));
      add_flows(6, shard, index_of(base, 0), -1, -1, -1);
      add_flows(6, shard, -1, -1, -1, -1);
    end
    $display("filling the table with %0d flows", universe_hash.size());
    fill_universe(4000);

    // add cold flows that only the host holds
    /*verilator unroll_disable*/
    for (int number = 0; number < 16; number++) begin
      hash_t flow_hash;
      key_t key;
      logic [BACKEND_BITS-1:0] backend;
      int sub;
      key = fresh_key(flow_hash);
      add_flow(key, flow_hash);
      backend = random_backend();
      sub = int'($urandom_range(SUBTABLES - 1, 0));
      u_host.file_flow(shard_of(flow_hash), sub, index_of(flow_hash, sub), fp_of(flow_hash), backend);
      u_scoreboard.note_host_copy(flow_hash, backend);
    end

    $display("random traffic on %0d flows with dma_out_ready held low at times", universe_hash.size());
    weight_lookup = 5;
    weight_insert = 3;
    weight_delete = 2;
    fresh_percent = 10;
    traffic = '{1, 1};
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      wait_cycles(200);
      u_host.ready_low = 1;
      wait_cycles(int'($urandom_range(250, 50)));
      u_host.ready_low = 0;
      $display("cycle %0d: %0d results, %0d records, %0d promotions, %0d evictions", cycle,
               pipe_results[0] + pipe_results[1], u_host.records_taken, u_scoreboard.promotions_applied,
               u_scoreboard.evictions_seen);
    end

    // reset the core while records pile up, and keep the traffic going after it
    u_host.ready_low = 1;
    wait_cycles(150);
    $display("%0d records queued and %0d reads waiting", u_scoreboard.expected_count(), u_scoreboard.waiting_reads());
    reset_core(int'($urandom_range(20, 4)));
    wait_cycles(200);
    u_host.ready_low = 0;
    quiesce(8000);

    // enable reads once the host has answered every earlier one, and look every flow up
    wait_reads_answered(3000);
    config_write(0, CFG_CONTROL, 32'd1);
    u_host.latency_min = 4;
    u_host.latency_max = 24;
    $display("looking up all %0d flows twice", universe_hash.size());
    lookup_universe(hits, wrong);
    $display("%0d hits and %0d misses on the second lookup, %0d results checked against the last writes",
             hits, universe_hash.size() - hits, u_scoreboard.written_checked);
    check(wrong == 0, $sformatf("%0d flows came back with a backend other than their last written one", wrong));
    wait_idle(4000);
  endtask

  task automatic test_cases();
    string path;
    path = "tests/cases/serial.hex";
    void'($value$plusargs("vectors=%s", path));
    reset_both();
    u_host.ready_percent = 70;
    run_vectors(path);
    wait_idle(3000);
  endtask

  task automatic run_test(string name);
    $display("test %s", name);
    case (name)
      "workload": test_workload();
      "allmiss": test_allmiss();
      "bucket": test_bucket();
      "tracker": test_tracker();
      "demote2": test_demote2();
      "dmastall": test_dmastall();
      "corereset": test_corereset();
      "hostreset": test_hostreset();
      "epochs": test_epochs();
      "config": test_config();
      "cases": test_cases();
      "resetstale": test_resetstale();
      "resettraffic": test_resettraffic();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Test selection
  // A comma-separated list runs its tests in turn, each from a reset of both domains.
  initial begin
    int start;
    void'($value$plusargs("test=%s", test_name));
    solver_init();
    foreach (fp_taken[position]) fp_taken[position] = 1'b0;
    start = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name[position] == ",") begin
        run_test(test_name.substr(start, position - 1));
        start = position + 1;
      end
    end
    finish_test();
  end

endmodule
