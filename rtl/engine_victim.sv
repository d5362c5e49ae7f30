// Host record formatter
module engine_victim
  import flow_pkg::*;
#(
  localparam int INDEX_FIELD = HASH_FP_LSB - HASH_INDEX_LSB,
  localparam int SHARD_BITS = HASH_INDEX_LSB - HASH_SHARD_LSB
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      adm_valid,
  input  logic [1:0]                                adm_kind,
  input  logic [SHARD_BITS-1:0]                     adm_shard,
  input  logic [FP_BITS-1:0]                        adm_fp,
  input  logic [SHARDS-1:0]                         rsp_valid,
  input  logic [SHARDS-1:0]                         vic_valid,
  input  logic [SHARDS-1:0]                         vic_delete,
  input  logic [SHARDS-1:0][1:0]                    vic_sub,
  input  logic [SHARDS-1:0][INDEX_FIELD-1:0]        vic_index,
  input  logic [SHARDS-1:0][FP_BITS-1:0]            vic_fp,
  input  logic [SHARDS-1:0][BACKEND_BITS-1:0]       vic_backend,
  output logic                                      done_valid,
  output logic                                      record_valid,
  output logic [DMA_BITS-1:0]                       record
);

  localparam int DONE_STAGE = 6;
  localparam int TYPE_LSB = 124;
  localparam int HASH_LSB = 12;
  localparam int SUB_LSB = 64;
  localparam int BACKEND_LSB = 66;
  localparam int EVICTED_FP_LSB = 78;

  logic [DONE_STAGE:1]                 stage_valid;
  logic [DONE_STAGE:1]                 stage_insert;
  logic [DONE_STAGE:1][SHARD_BITS-1:0] stage_shard;
  logic [DONE_STAGE:1][FP_BITS-1:0]    stage_fp;
  logic [SHARD_BITS-1:0]               shard;
  logic                                is_insert;
  logic                                evicted;
  logic [1:0]                          sub;
  logic [INDEX_FIELD-1:0]              index;
  logic [INDEX_FIELD-1:0]              evicting_index;
  logic [HASH_BITS-1:0]                flow_hash;

  // Delay the admission to the shard's output stage
  // rst_n here is the outbound queue's reset, so that an operation caught by a core reset still
  // settles its victim slot and sends the record of a result that was given.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DONE_STAGE-1:1], adm_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_insert <= {stage_insert[DONE_STAGE-1:1], adm_kind == ING_INSERT};
    stage_shard <= {stage_shard[DONE_STAGE-1:1], adm_shard};
    stage_fp <= {stage_fp[DONE_STAGE-1:1], adm_fp};
  end

  assign shard = stage_shard[DONE_STAGE];
  assign is_insert = stage_insert[DONE_STAGE];
  assign evicted = vic_valid[shard] & ~vic_delete[shard];
  assign sub = vic_sub[shard];
  assign index = vic_index[shard];
  assign flow_hash = {stage_fp[DONE_STAGE], index, shard};
  assign done_valid = stage_valid[DONE_STAGE];

  // Send a record for every delete and eviction, and for every insert that the shard answered
  assign record_valid = done_valid & (vic_valid[shard] | (is_insert & rsp_valid[shard]));

  // Keep only the evicting sub-table's index in a demotion
  always_comb begin
    for (int t = 0; t < INDEX_FIELD / INDEX_BITS; t++) begin
      evicting_index[t*INDEX_BITS +: INDEX_BITS] = (sub == 2'(t)) ? index[t*INDEX_BITS +: INDEX_BITS] : '0;
    end
  end

  // Format the record
  // An insert removes the host's copy of its flow, which may be older than the one just written. The evicted
  // fingerprint goes with every record, for the tracker's demotion check, and dma_out clears it outside a replacement.
  always_comb begin
    record = '0;
    record[EVICTED_FP_LSB +: FP_BITS] = vic_fp[shard];
    if (is_insert && evicted) begin
      record[TYPE_LSB +: 4] = DMA_REPLACE;
      record[HASH_LSB +: HASH_BITS] = flow_hash;
      record[SUB_LSB +: 2] = sub;
      record[BACKEND_LSB +: BACKEND_BITS] = vic_backend[shard];
    end else if (is_insert || vic_delete[shard]) begin
      record[TYPE_LSB +: 4] = DMA_DELETE;
      record[HASH_LSB +: HASH_BITS] = flow_hash;
    end else begin
      record[TYPE_LSB +: 4] = DMA_DEMOTE;
      record[HASH_LSB +: HASH_BITS] = {vic_fp[shard], evicting_index, shard};
      record[SUB_LSB +: 2] = sub;
      record[BACKEND_LSB +: BACKEND_BITS] = vic_backend[shard];
    end
  end

endmodule
