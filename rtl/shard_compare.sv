// Shard compare stage

module shard_compare
  import flow_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  read_valid,
  input  logic [2:0]                            read_op,
  input  logic [4*INDEX_BITS-1:0]               read_index,
  input  logic [FP_BITS-1:0]                    read_fp,
  input  logic [BACKEND_BITS-1:0]               read_backend,
  input  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] read_bucket,
  input  logic [SUBTABLES-1:0]                  read_forward_out,
  input  logic [SUBTABLES-1:0]                  read_forward_held,
  input  logic [SUBTABLES-1:0]                  write_enable,
  input  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] out_bucket,
  input  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] held_bucket,
  output logic                                  compare_valid,
  output logic [2:0]                            compare_op,
  output logic [4*INDEX_BITS-1:0]               compare_index,
  output logic [FP_BITS-1:0]                    compare_fp,
  output logic [BACKEND_BITS-1:0]               compare_backend,
  output logic [SUBTABLES-1:0][BUCKET_BITS-1:0] compare_bucket,
  output logic [SLOTS*SUBTABLES-1:0]            compare_match,
  output logic [SLOTS*SUBTABLES-1:0]            compare_first,
  output logic [SLOTS*SUBTABLES-1:0]            compare_place,
  output logic                                  compare_full,
  output logic [SUBTABLES-1:0]                  compare_forward
);

  localparam int ENTRIES = SLOTS * SUBTABLES;

  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] bucket;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    entry;
  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0]                    match;
  logic [ENTRIES-1:0][AGE_BITS-1:0]      age;
  logic [ENTRIES-1:0]                    first;
  logic                                  seen;
  logic [SUBTABLES-1:0][1:0]             load;
  logic [SUBTABLES-1:0]                  lightest;
  logic [ENTRIES-1:0]                    free;
  logic [ENTRIES-1:0]                    oldest;
  logic                                  full;
  logic [SUBTABLES-1:0]                  forward;
  logic                                  compare_clk;

  // Take in-flight writes ahead of the memory data. Operations two and three cycles
  // behind a write read the macro before the write lands.
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      if (read_forward_out[s]) begin
        bucket[s] = out_bucket[s];
      end else if (read_forward_held[s]) begin
        bucket[s] = held_bucket[s];
      end else begin
        bucket[s] = read_bucket[s];
      end
    end
  end

  assign entry = bucket;

  // Match fingerprints
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign valid[e] = entry[e][ENTRY_VALID_BIT];
    assign match[e] = valid[e] && entry[e][ENTRY_FP_LSB +: FP_BITS] == read_fp;
    assign age[e] = entry[e][ENTRY_AGE_LSB +: AGE_BITS];
  end

  // Find the first match
  always_comb begin
    seen = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first[e] = match[e] & ~seen;
      seen = seen | match[e];
    end
  end

  // Count entries per bucket
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      load[s] = {valid[SLOTS*s] & valid[SLOTS*s+1], valid[SLOTS*s] ^ valid[SLOTS*s+1]};
    end
  end

  // Find the least loaded bucket, lowest on ties
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      lightest[s] = 1'b1;
      for (int t = 0; t < SUBTABLES; t++) begin
        if (t < s && load[t] <= load[s]) begin
          lightest[s] = 1'b0;
        end
        if (t > s && load[t] < load[s]) begin
          lightest[s] = 1'b0;
        end
      end
    end
  end

  // Take its lowest free slot
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      free[SLOTS*s] = lightest[s] & ~valid[SLOTS*s];
      free[SLOTS*s+1] = lightest[s] & valid[SLOTS*s];
    end
  end

  // Find the oldest entry, first on ties
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = 1'b1;
      for (int f = 0; f < ENTRIES; f++) begin
        if (f < e && age[f] >= age[e]) begin
          oldest[e] = 1'b0;
        end
        if (f > e && age[f] > age[e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
  end

  assign full = &valid;

  // Find buckets that the operation one ahead writes
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      forward[s] = write_enable[s] && read_index[s*INDEX_BITS +: INDEX_BITS] == compare_index[s*INDEX_BITS +: INDEX_BITS];
    end
  end

  // Register the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_op <= read_op;
    compare_index <= read_index;
    compare_fp <= read_fp;
    compare_backend <= read_backend;
    compare_bucket <= bucket;
    compare_match <= match;
    compare_first <= first;
    compare_place <= full ? oldest : free;
    compare_full <= full;
    compare_forward <= forward;
  end

endmodule
