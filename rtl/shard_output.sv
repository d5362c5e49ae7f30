// Shard output and write stage

module shard_output
  import flow_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  compare_valid,
  input  logic [2:0]                            compare_op,
  input  logic [4*INDEX_BITS-1:0]               compare_index,
  input  logic [FP_BITS-1:0]                    compare_fp,
  input  logic [BACKEND_BITS-1:0]               compare_backend,
  input  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] compare_bucket,
  input  logic [SLOTS*SUBTABLES-1:0]            compare_match,
  input  logic [SLOTS*SUBTABLES-1:0]            compare_first,
  input  logic [SLOTS*SUBTABLES-1:0]            compare_place,
  input  logic                                  compare_full,
  input  logic [SUBTABLES-1:0]                  compare_forward,
  output logic                                  rsp_valid,
  output logic                                  rsp_hit,
  output logic [BACKEND_BITS-1:0]               rsp_backend,
  output logic                                  vic_valid,
  output logic                                  vic_delete,
  output logic [1:0]                            vic_sub,
  output logic [FP_BITS-1:0]                    vic_fp,
  output logic [BACKEND_BITS-1:0]               vic_backend,
  output logic [SUBTABLES-1:0]                  write_enable,
  output logic [4*INDEX_BITS-1:0]               out_index,
  output logic [SUBTABLES-1:0]                  out_write_enable,
  output logic [SUBTABLES-1:0][BUCKET_BITS-1:0] out_bucket,
  output logic [SUBTABLES-1:0][BUCKET_BITS-1:0] held_bucket
);

  localparam int ENTRIES = SLOTS * SUBTABLES;

  logic                                  is_lookup;
  logic                                  is_insert;
  logic                                  is_delete;
  logic                                  is_promote;
  logic                                  is_age;
  logic                                  hit;
  logic                                  place_flow;
  logic                                  remove_flow;
  logic                                  evict;
  logic [ENTRIES-1:0]                    target;
  logic [ENTRY_BITS-1:0]                 new_entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    aged_entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    write_entry;
  logic [ENTRIES-1:0][ENTRY_BITS-1:0]    out_entry;
  logic [ENTRIES-1:0]                    result_match;
  logic [ENTRIES-1:0][BACKEND_BITS-1:0]  result_backend;
  logic                                  result_hit;
  logic [BACKEND_BITS-1:0]               result_first_backend;
  logic [ENTRY_BITS-1:0]                 victim;
  logic [1:0]                            victim_sub;
  logic                                  result_clk;
  logic                                  write_clk;
  logic                                  held_clk;

  assign entry = compare_bucket;
  assign out_entry = out_bucket;

  // Decode the operation
  assign is_lookup = compare_op == REQ_LOOKUP;
  assign is_insert = compare_op == REQ_INSERT;
  assign is_delete = compare_op == REQ_DELETE;
  assign is_promote = compare_op == REQ_PROMOTE;
  assign is_age = compare_op == REQ_AGE;

  // Decide the change
  assign hit = |compare_match;
  assign place_flow = is_insert | (is_promote & ~hit);
  assign remove_flow = is_delete & hit;
  assign evict = place_flow & ~hit & compare_full;
  assign target = hit ? compare_first : compare_place;
  assign new_entry = {1'b1, compare_fp, compare_backend, {AGE_BITS{1'b0}}};

  // Advance valid ages, saturating
  for (genvar e = 0; e < ENTRIES; e++) begin : g_age
    logic [AGE_BITS-1:0] age;
    assign age = entry[e][ENTRY_AGE_LSB +: AGE_BITS];
    assign aged_entry[e][ENTRY_BITS-1:AGE_BITS] = entry[e][ENTRY_BITS-1:AGE_BITS];
    assign aged_entry[e][ENTRY_AGE_LSB +: AGE_BITS] = entry[e][ENTRY_VALID_BIT] && age != AGE_MAX ? age + 1'b1 : age;
  end

  // Build the buckets to write
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (is_age) begin
        write_entry[e] = aged_entry[e];
      end else if (place_flow && target[e]) begin
        write_entry[e] = new_entry;
      end else if (remove_flow && compare_first[e]) begin
        write_entry[e] = '0;
      end else begin
        write_entry[e] = entry[e];
      end
    end
  end

  // Enable the changed sub-tables
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      write_enable[s] = compare_valid & (is_age | (place_flow & |target[SLOTS*s +: SLOTS]) | (remove_flow & |compare_first[SLOTS*s +: SLOTS]));
    end
  end

  // Match again behind the write one ahead. A lookup admitted in the cycle after a
  // read-modify-write compared the old bucket, so it takes the written one here.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_result
    assign result_match[e] = compare_forward[e/SLOTS] ? out_entry[e][ENTRY_VALID_BIT] && out_entry[e][ENTRY_FP_LSB +: FP_BITS] == compare_fp : compare_match[e];
    assign result_backend[e] = compare_forward[e/SLOTS] ? out_entry[e][ENTRY_BACKEND_LSB +: BACKEND_BITS] : entry[e][ENTRY_BACKEND_LSB +: BACKEND_BITS];
  end

  // Select the first result
  always_comb begin
    result_hit = 1'b0;
    result_first_backend = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (result_match[e] && !result_hit) begin
        result_first_backend = result_backend[e];
      end
      result_hit = result_hit | result_match[e];
    end
  end

  // Select the victim
  always_comb begin
    victim = '0;
    victim_sub = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (compare_place[e]) begin
        victim = victim | entry[e];
        victim_sub = victim_sub | 2'(e / SLOTS);
      end
    end
  end

  // Register valids and write enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      vic_valid <= 1'b0;
      out_write_enable <= '0;
    end else begin
      rsp_valid <= compare_valid & (is_lookup | is_insert | is_delete);
      vic_valid <= compare_valid & (is_delete | evict);
      out_write_enable <= write_enable;
    end
  end

  // Register the result and the victim
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rsp_hit <= result_hit;
    rsp_backend <= result_first_backend;
    vic_delete <= is_delete;
    vic_sub <= is_delete ? 2'd0 : victim_sub;
    vic_fp <= is_delete ? compare_fp : victim[ENTRY_FP_LSB +: FP_BITS];
    vic_backend <= is_delete ? '0 : victim[ENTRY_BACKEND_LSB +: BACKEND_BITS];
    out_index <= compare_index;
  end

  // Register the write data
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (compare_valid & ~is_lookup),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    out_bucket <= write_entry;
  end

  // Hold the last write for operations three behind
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (|out_write_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_bucket <= out_bucket;
  end

endmodule
