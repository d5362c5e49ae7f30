// Flow table shard

module flow_shard
  import flow_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [31:0] req_index,
  input  logic [15:0] req_fp,
  input  logic [11:0] req_backend,
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [11:0] rsp_backend,
  output logic        vic_valid,
  output logic        vic_delete,
  output logic [1:0]  vic_sub,
  output logic [31:0] vic_index,
  output logic [15:0] vic_fp,
  output logic [11:0] vic_backend,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                                  local_rst_n;
  logic                                  in_valid;
  logic [2:0]                            in_op;
  logic [31:0]                           in_index;
  logic [FP_BITS-1:0]                    in_fp;
  logic [BACKEND_BITS-1:0]               in_backend;
  logic                                  clear_active;
  logic [ROW_BITS-1:0]                   clear_row;
  logic                                  clear_write;
  logic                                  access_valid;
  logic [2:0]                            access_op;
  logic [31:0]                           access_index;
  logic [FP_BITS-1:0]                    access_fp;
  logic [BACKEND_BITS-1:0]               access_backend;
  logic [SUBTABLES-1:0]                  access_forward_out;
  logic [SUBTABLES-1:0]                  access_forward_held;
  logic                                  access_clk;
  logic                                  read_valid;
  logic [2:0]                            read_op;
  logic [31:0]                           read_index;
  logic [FP_BITS-1:0]                    read_fp;
  logic [BACKEND_BITS-1:0]               read_backend;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] read_bucket;
  logic [SUBTABLES-1:0]                  read_forward_out;
  logic [SUBTABLES-1:0]                  read_forward_held;
  logic                                  read_clk;
  logic                                  compare_valid;
  logic [2:0]                            compare_op;
  logic [31:0]                           compare_index;
  logic [FP_BITS-1:0]                    compare_fp;
  logic [BACKEND_BITS-1:0]               compare_backend;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] compare_bucket;
  logic [SLOTS*SUBTABLES-1:0]            compare_match;
  logic [SLOTS*SUBTABLES-1:0]            compare_first;
  logic [SLOTS*SUBTABLES-1:0]            compare_place;
  logic                                  compare_full;
  logic [SUBTABLES-1:0]                  compare_forward;
  logic [SUBTABLES-1:0]                  write_enable;
  logic [31:0]                           out_index;
  logic [SUBTABLES-1:0]                  out_write_enable;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] out_bucket;
  logic [SUBTABLES-1:0][BUCKET_BITS-1:0] held_bucket;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Register the request at the pins
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op <= req_op;
    in_index <= req_index;
    in_fp <= req_fp;
    in_backend <= req_backend;
  end

  // Sweep every row after reset
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_active <= ~&clear_row;
      clear_row <= clear_row + 1'b1;
    end
  end

  assign clear_write = clear_active & local_rst_n;

  // Follow the request through the macro access
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= in_valid;
      read_valid <= access_valid;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_op <= in_op;
    access_index <= in_index;
    access_fp <= in_fp;
    access_backend <= in_backend;
  end

  // Find buckets that the operations two and three ahead write
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      access_forward_out[s] = write_enable[s] && access_index[s*INDEX_BITS +: INDEX_BITS] == compare_index[s*INDEX_BITS +: INDEX_BITS];
      access_forward_held[s] = out_write_enable[s] && access_index[s*INDEX_BITS +: INDEX_BITS] == out_index[s*INDEX_BITS +: INDEX_BITS];
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_op <= access_op;
    read_index <= access_index;
    read_fp <= access_fp;
    read_backend <= access_backend;
    read_forward_out <= access_forward_out;
    read_forward_held <= access_forward_held;
  end

  // Instantiate the sub-tables
  for (genvar s = 0; s < SUBTABLES; s++) begin : g_subtable
    shard_subtable u_subtable (
      .clk          (clk),
      .scan_en      (scan_en),
      .clear_write  (clear_write),
      .clear_row    (clear_row),
      .in_valid     (in_valid),
      .in_index     (in_index[s*INDEX_BITS +: INDEX_BITS]),
      .access_valid (access_valid),
      .write_enable (out_write_enable[s]),
      .write_index  (out_index[s*INDEX_BITS +: INDEX_BITS]),
      .write_bucket (out_bucket[s]),
      .read_bucket  (read_bucket[s])
    );
  end

  // Compare the candidates
  shard_compare u_compare (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_op           (read_op),
    .read_index        (read_index),
    .read_fp           (read_fp),
    .read_backend      (read_backend),
    .read_bucket       (read_bucket),
    .read_forward_out  (read_forward_out),
    .read_forward_held (read_forward_held),
    .write_enable      (write_enable),
    .out_bucket        (out_bucket),
    .held_bucket       (held_bucket),
    .compare_valid     (compare_valid),
    .compare_op        (compare_op),
    .compare_index     (compare_index),
    .compare_fp        (compare_fp),
    .compare_backend   (compare_backend),
    .compare_bucket    (compare_bucket),
    .compare_match     (compare_match),
    .compare_first     (compare_first),
    .compare_place     (compare_place),
    .compare_full      (compare_full),
    .compare_forward   (compare_forward)
  );

  // Decide, respond and write back
  shard_output u_output (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .compare_valid     (compare_valid),
    .compare_op        (compare_op),
    .compare_index     (compare_index),
    .compare_fp        (compare_fp),
    .compare_backend   (compare_backend),
    .compare_bucket    (compare_bucket),
    .compare_match     (compare_match),
    .compare_first     (compare_first),
    .compare_place     (compare_place),
    .compare_full      (compare_full),
    .compare_forward   (compare_forward),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_backend       (rsp_backend),
    .vic_valid         (vic_valid),
    .vic_delete        (vic_delete),
    .vic_sub           (vic_sub),
    .vic_fp            (vic_fp),
    .vic_backend       (vic_backend),
    .write_enable      (write_enable),
    .out_index         (out_index),
    .out_write_enable  (out_write_enable),
    .out_bucket        (out_bucket),
    .held_bucket       (held_bucket)
  );

  assign vic_index = out_index;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
