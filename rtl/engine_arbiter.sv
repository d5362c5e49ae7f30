// Shard arbiter
module engine_arbiter
  import flow_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       head_valid,
  input  logic [1:0][1:0]                  head_op,
  input  logic [1:0][HASH_BITS-1:0]        head_hash,
  input  logic                             slot_free,
  input  logic                             prom_valid,
  input  logic [HASH_BITS-1:0]             prom_hash,
  input  logic [SHARDS-1:0]                sweep_active,
  output logic [1:0]                       grant,
  output logic                             prom_take,
  output logic [SHARDS-1:0]                age_take,
  output logic [SHARDS-1:0]                wanted,
  output logic [1:0][SHARDS-1:0]           select_pipe,
  output logic [SHARDS-1:0]                select_prom,
  output logic                             adm_valid,
  output logic [1:0]                       adm_kind,
  output logic [HASH_BITS-1:0]             adm_hash
);

  localparam int SHARD_BITS = HASH_INDEX_LSB - HASH_SHARD_LSB;
  localparam int HISTORY = 4;
  localparam int WAIT_BITS = 4;
  localparam logic [WAIT_BITS-1:0] WAIT_URGENT = 4'd8;
  localparam logic [1:0] PROMOTE_GAP = 2'd3;
  localparam logic [1:0] KIND_PROMOTE = 2'd3;

  logic [SHARDS-1:0][HISTORY-1:0] history;
  logic [SHARDS-1:0]              busy;
  logic [SHARDS-1:0]              rmw_recent;
  logic [SHARDS-1:0]              rmw_admit;
  logic [1:0][SHARDS-1:0]         pipe_target;
  logic [SHARDS-1:0]              prom_target;
  logic [1:0]                     pipe_on_prom;
  logic [WAIT_BITS-1:0]           prom_wait;
  logic [1:0]                     prom_gap;
  logic                           priority_pipe;
  logic [SHARD_BITS-1:0]          prom_shard;
  logic                           prom_allowed;
  logic                           prom_first;
  logic [1:0][SHARD_BITS-1:0]     shard;
  logic [1:0]                     is_config;
  logic [1:0]                     is_rmw;
  logic [1:0]                     shard_open;
  logic [1:0]                     rmw_open;
  logic [1:0]                     eligible;
  logic                           conflict;
  logic [1:0]                     rmw_grant;
  logic                           prom_blocked;

  // Read the shard schedule
  // An RMW admitted at cycle a writes its shard's macros in the macro cycle of a request admitted at a + 4,
  // so that shard takes nothing at a + 4, and no second RMW at a + 1 so that each RMW sees the last write from a register.
  for (genvar s = 0; s < SHARDS; s++) begin : g_schedule
    assign busy[s] = history[s][HISTORY-1];
    assign rmw_recent[s] = history[s][0];
  end

  // Put a promotion that has waited 8 cycles ahead of the pipes
  assign prom_shard = prom_hash[SHARD_BITS-1:0];
  assign prom_allowed = prom_valid & (prom_gap == 2'd0) & slot_free & ~busy[prom_shard] & ~rmw_recent[prom_shard];
  assign prom_first = prom_allowed & (prom_wait == WAIT_URGENT);

  // Qualify each pipe
  for (genvar p = 0; p < 2; p++) begin : g_pipe
    assign shard[p] = head_hash[p][SHARD_BITS-1:0];
    assign is_config[p] = head_op[p] == ING_CONFIG;
    assign is_rmw[p] = (head_op[p] == ING_INSERT) | (head_op[p] == ING_DELETE);
    assign pipe_on_prom[p] = ~is_config[p] & (shard[p] == prom_shard);
    assign shard_open[p] = ~busy[shard[p]] & ~(prom_first & pipe_on_prom[p]);
    assign rmw_open[p] = ~rmw_recent[shard[p]] & slot_free & ~prom_first;
    assign eligible[p] = head_valid[p] & (is_config[p] | (shard_open[p] & (~is_rmw[p] | rmw_open[p])));
  end

  // Resolve the pipes round-robin
  assign conflict = eligible[0] & eligible[1] & ~is_config[0] & ~is_config[1] & ((shard[0] == shard[1]) | (is_rmw[0] & is_rmw[1]));
  assign grant[0] = eligible[0] & ~(conflict & priority_pipe);
  assign grant[1] = eligible[1] & ~(conflict & ~priority_pipe);
  assign rmw_grant = grant & is_rmw;

  // Give a waiting promotion the leftover slot
  assign prom_blocked = (|rmw_grant) | (|(grant & pipe_on_prom));
  assign prom_take = prom_first | (prom_allowed & ~prom_blocked);

  // Decode the shard each request wants
  for (genvar s = 0; s < SHARDS; s++) begin : g_target
    assign pipe_target[0][s] = head_valid[0] & ~is_config[0] & (shard[0] == SHARD_BITS'(s));
    assign pipe_target[1][s] = head_valid[1] & ~is_config[1] & (shard[1] == SHARD_BITS'(s));
    assign prom_target[s] = prom_valid & (prom_shard == SHARD_BITS'(s));
  end

  // Route grants to the request registers
  assign select_pipe[0] = {SHARDS{grant[0]}} & pipe_target[0];
  assign select_pipe[1] = {SHARDS{grant[1]}} & pipe_target[1];
  assign select_prom = {SHARDS{prom_take}} & prom_target;

  // Sweep where no request wants the shard
  assign wanted = pipe_target[0] | pipe_target[1] | prom_target;
  assign age_take = sweep_active & ~wanted & ~busy & ~rmw_recent;

  // Mark every RMW in the schedule
  assign rmw_admit = (select_pipe[0] & {SHARDS{is_rmw[0]}}) | (select_pipe[1] & {SHARDS{is_rmw[1]}}) | select_prom | age_take;

  // Report the admitted insert, delete or promotion
  always_comb begin
    adm_valid = prom_take | (|rmw_grant);
    if (prom_take) begin
      adm_kind = KIND_PROMOTE;
      adm_hash = prom_hash;
    end else if (rmw_grant[0]) begin
      adm_kind = head_op[0];
      adm_hash = head_hash[0];
    end else begin
      adm_kind = head_op[1];
      adm_hash = head_hash[1];
    end
  end

  // Shift the shard schedule
  for (genvar s = 0; s < SHARDS; s++) begin : g_history
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history[s] <= '0;
      end else begin
        history[s] <= {history[s][HISTORY-2:0], rmw_admit[s]};
      end
    end
  end

  // Update the pipe priority and the promotion timers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_pipe <= 1'b0;
      prom_wait <= '0;
      prom_gap <= '0;
    end else begin
      if (conflict) begin
        priority_pipe <= ~priority_pipe;
      end
      if (prom_take || !prom_valid) begin
        prom_wait <= '0;
      end else if (prom_wait != WAIT_URGENT) begin
        prom_wait <= prom_wait + 1'b1;
      end
      if (prom_take) begin
        prom_gap <= PROMOTE_GAP;
      end else if (prom_gap != 2'd0) begin
        prom_gap <= prom_gap - 1'b1;
      end
    end
  end

endmodule
