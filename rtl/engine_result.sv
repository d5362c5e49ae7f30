// Result pipe
module engine_result
  import flow_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                admit,
  input  logic [1:0]                          admit_op,
  input  logic [HASH_BITS-1:0]                admit_hash,
  input  logic [TAG_BITS-1:0]                 admit_tag,
  input  logic [SHARDS-1:0]                   rsp_valid,
  input  logic [SHARDS-1:0]                   rsp_hit,
  input  logic [SHARDS-1:0][BACKEND_BITS-1:0] rsp_backend,
  input  logic [SHARDS-1:0]                   vic_valid,
  input  logic [SHARDS-1:0]                   vic_delete,
  input  logic                                read_started,
  output logic                                look_valid,
  output logic [HASH_BITS-1:0]                look_hash,
  output logic                                miss,
  output logic                                res_valid,
  output logic [TAG_BITS-1:0]                 res_tag,
  output logic                                res_hit,
  output logic [BACKEND_BITS-1:0]             res_backend,
  output logic [1:0]                          res_status
);

  localparam int SHARD_BITS = HASH_INDEX_LSB - HASH_SHARD_LSB;
  localparam int LOOK_STAGE = 5;
  localparam int RESULT_STAGE = 6;

  logic [RESULT_STAGE:1]                 stage_valid;
  logic [RESULT_STAGE:1][1:0]            stage_op;
  logic [RESULT_STAGE:1][SHARD_BITS-1:0] stage_shard;
  logic [RESULT_STAGE:1][TAG_BITS-1:0]   stage_tag;
  logic [LOOK_STAGE:1][HASH_BITS-1:0]    stage_hash;
  logic                    formed;
  logic [SHARD_BITS-1:0]   shard;
  logic                    is_lookup;
  logic                    is_insert;
  logic                    is_config;
  logic                    hit;
  logic                    evicted;

  // Delay the admitted request to its result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RESULT_STAGE-1:1], admit};
    end
  end

  always_ff @(posedge clk) begin
    stage_op <= {stage_op[RESULT_STAGE-1:1], admit_op};
    stage_shard <= {stage_shard[RESULT_STAGE-1:1], admit_hash[SHARD_BITS-1:0]};
    stage_tag <= {stage_tag[RESULT_STAGE-1:1], admit_tag};
    stage_hash <= {stage_hash[LOOK_STAGE-1:1], admit_hash};
  end

  // Announce lookups to the tracker
  assign look_valid = stage_valid[LOOK_STAGE] & (stage_op[LOOK_STAGE] == ING_LOOKUP);
  assign look_hash = stage_hash[LOOK_STAGE];

  // Select the shard's response
  assign formed = stage_valid[RESULT_STAGE];
  assign shard = stage_shard[RESULT_STAGE];
  assign is_lookup = stage_op[RESULT_STAGE] == ING_LOOKUP;
  assign is_insert = stage_op[RESULT_STAGE] == ING_INSERT;
  assign is_config = stage_op[RESULT_STAGE] == ING_CONFIG;
  assign hit = rsp_hit[shard] & ~is_config;
  assign evicted = vic_valid[shard] & ~vic_delete[shard];
  assign miss = formed & is_lookup & ~rsp_hit[shard];

  // Check that the shard answered
  // The check waits for a first reset, because the pipeline holds random state before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && formed && !is_config) begin
      assert (rsp_valid[shard]);
    end
  end

  // Register the result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_hit <= 1'b0;
      res_backend <= '0;
      res_status <= STATUS_NONE;
    end else begin
      res_valid <= formed;
      res_tag <= formed ? stage_tag[RESULT_STAGE] : '0;
      res_hit <= formed & hit;
      res_backend <= (formed & hit) ? rsp_backend[shard] : '0;
      if (formed && is_lookup && read_started) begin
        res_status <= STATUS_READ;
      end else if (formed && is_insert && evicted) begin
        res_status <= STATUS_EVICTED;
      end else begin
        res_status <= STATUS_NONE;
      end
    end
  end

endmodule
