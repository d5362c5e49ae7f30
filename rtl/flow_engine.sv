// Flow-table lookup engine
module flow_engine
  import flow_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_clk,
  input  logic                    host_rst_n,
  input  logic                    ing0_valid,
  output logic                    ing0_ready,
  input  logic [1:0]              ing0_op,
  input  logic [KEY_BITS-1:0]     ing0_key,
  input  logic [BACKEND_BITS-1:0] ing0_backend,
  input  logic [TAG_BITS-1:0]     ing0_tag,
  input  logic                    ing1_valid,
  output logic                    ing1_ready,
  input  logic [1:0]              ing1_op,
  input  logic [KEY_BITS-1:0]     ing1_key,
  input  logic [BACKEND_BITS-1:0] ing1_backend,
  input  logic [TAG_BITS-1:0]     ing1_tag,
  output logic                    res0_valid,
  output logic [TAG_BITS-1:0]     res0_tag,
  output logic                    res0_hit,
  output logic [BACKEND_BITS-1:0] res0_backend,
  output logic [1:0]              res0_status,
  output logic                    res1_valid,
  output logic [TAG_BITS-1:0]     res1_tag,
  output logic                    res1_hit,
  output logic [BACKEND_BITS-1:0] res1_backend,
  output logic [1:0]              res1_status,
  output logic                    dma_out_valid,
  input  logic                    dma_out_ready,
  output logic [DMA_BITS-1:0]     dma_out_data,
  input  logic                    dma_in_valid,
  output logic                    dma_in_ready,
  input  logic [DMA_BITS-1:0]     dma_in_data,
  input  logic                    scan_en,
  input  logic [36:0]             scan_in,
  output logic [36:0]             scan_out
);

  localparam int INDEX_FIELD = HASH_FP_LSB - HASH_INDEX_LSB;
  localparam int TOP_CHAINS = 5;
  localparam int CONFIG_BITS = 40;

  // Resets
  logic                    pin_rst_n;
  logic                    west_rst_n;
  logic                    spine_rst_n;
  logic                    east_rst_n;
  logic [SHARDS-1:0]       shard_rst_n;
  logic                    queue_rst_n;
  logic                    ingress_enable;

  // Pipe heads
  logic [1:0]                    head_valid;
  logic [1:0][1:0]               head_op;
  logic [1:0][HASH_BITS-1:0]     head_hash;
  logic [1:0][BACKEND_BITS-1:0]  head_backend;
  logic [1:0][TAG_BITS-1:0]      head_tag;
  logic [1:0]                    grant;

  // Arbitration
  logic                          slot_free;
  logic                          prom_valid;
  logic [HASH_BITS-1:0]          prom_hash;
  logic [BACKEND_BITS-1:0]       prom_backend;
  logic                          prom_take;
  logic [SHARDS-1:0]             age_take;
  logic [1:0][SHARDS-1:0]        select_pipe;
  logic [SHARDS-1:0]             select_prom;
  logic                          adm_valid;
  logic [1:0]                    adm_kind;
  logic [HASH_BITS-1:0]          adm_hash;

  // Configuration and sweep
  logic                          read_enable;
  logic                          epoch_tick;
  logic [1:0]                    config_write;
  logic [1:0]                    cut_grant;
  logic [1:0][CONFIG_BITS-1:0]   config_bus;
  logic [SHARDS-1:0]             sweep_active;
  logic [SHARDS-1:0]             wanted;
  logic [SHARDS-1:0][INDEX_BITS-1:0] age_index;

  // Shard requests and responses
  logic [SHARDS-1:0]                   req_valid;
  logic [SHARDS-1:0][2:0]              req_op;
  logic [SHARDS-1:0][INDEX_FIELD-1:0]  req_index;
  logic [SHARDS-1:0][FP_BITS-1:0]      req_fp;
  logic [SHARDS-1:0][BACKEND_BITS-1:0] req_backend;
  logic [SHARDS-1:0]                   rsp_valid;
  logic [SHARDS-1:0]                   rsp_hit;
  logic [SHARDS-1:0][BACKEND_BITS-1:0] rsp_backend;
  logic [SHARDS-1:0]                   vic_valid;
  logic [SHARDS-1:0]                   vic_delete;
  logic [SHARDS-1:0][1:0]              vic_sub;
  logic [SHARDS-1:0][INDEX_FIELD-1:0]  vic_index;
  logic [SHARDS-1:0][FP_BITS-1:0]      vic_fp;
  logic [SHARDS-1:0][BACKEND_BITS-1:0] vic_backend;

  // Host tracker traffic
  logic [1:0]                    look_valid;
  logic [1:0][HASH_BITS-1:0]     look_hash;
  logic [1:0]                    miss;
  logic [1:0]                    read_started;
  logic                          done_valid;
  logic                          record_valid;
  logic [DMA_BITS-1:0]           record;

  // Distribute the core reset
  engine_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pin_rst_n      (pin_rst_n),
    .west_rst_n     (west_rst_n),
    .spine_rst_n    (spine_rst_n),
    .east_rst_n     (east_rst_n),
    .shard_rst_n    (shard_rst_n),
    .ingress_enable (ingress_enable)
  );

  // Accept and hash requests
  engine_ingress u_ingress0 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .port_rst_n   (pin_rst_n),
    .enable       (ingress_enable),
    .scan_en      (scan_en),
    .in_valid     (ing0_valid),
    .in_ready     (ing0_ready),
    .in_op        (ing0_op),
    .in_key       (ing0_key),
    .in_backend   (ing0_backend),
    .in_tag       (ing0_tag),
    .grant        (grant[0]),
    .head_valid   (head_valid[0]),
    .head_op      (head_op[0]),
    .head_hash    (head_hash[0]),
    .head_backend (head_backend[0]),
    .head_tag     (head_tag[0])
  );

  engine_ingress u_ingress1 (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .port_rst_n   (pin_rst_n),
    .enable       (ingress_enable),
    .scan_en      (scan_en),
    .in_valid     (ing1_valid),
    .in_ready     (ing1_ready),
    .in_op        (ing1_op),
    .in_key       (ing1_key),
    .in_backend   (ing1_backend),
    .in_tag       (ing1_tag),
    .grant        (grant[1]),
    .head_valid   (head_valid[1]),
    .head_op      (head_op[1]),
    .head_hash    (head_hash[1]),
    .head_backend (head_backend[1]),
    .head_tag     (head_tag[1])
  );

  // Arbitrate at the west end
  engine_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_hash    (head_hash),
    .slot_free    (slot_free),
    .prom_valid   (prom_valid),
    .prom_hash    (prom_hash),
    .sweep_active (sweep_active),
    .grant        (grant),
    .prom_take    (prom_take),
    .age_take     (age_take),
    .wanted       (wanted),
    .select_pipe  (select_pipe),
    .select_prom  (select_prom),
    .adm_valid    (adm_valid),
    .adm_kind     (adm_kind),
    .adm_hash     (adm_hash)
  );

  // Decode configuration writes and granted cuts
  for (genvar p = 0; p < 2; p++) begin : g_config
    assign config_write[p] = grant[p] & (head_op[p] == ING_CONFIG);
    assign cut_grant[p] = grant[p] & ((head_op[p] == ING_INSERT) | (head_op[p] == ING_DELETE));
    assign config_bus[p] = head_hash[p][CONFIG_BITS-1:0];
  end

  engine_config u_config (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .write       (config_write),
    .write_bus   (config_bus),
    .read_enable (read_enable),
    .epoch_tick  (epoch_tick)
  );

  // Schedule the aging sweep
  engine_sweep u_sweep (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .epoch_tick   (epoch_tick),
    .age_take     (age_take),
    .sweep_active (sweep_active),
    .age_index    (age_index)
  );

  // Register requests beside the shards
  engine_request u_request0 (
    .clk          (clk),
    .rst_n        (shard_rst_n[0]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][0], select_pipe[0][0]}),
    .select_prom  (select_prom[0]),
    .select_age   (age_take[0]),
    .want         (wanted[0] | sweep_active[0]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[0]),
    .req_valid    (req_valid[0]),
    .req_op       (req_op[0]),
    .req_index    (req_index[0]),
    .req_fp       (req_fp[0]),
    .req_backend  (req_backend[0])
  );

  engine_request u_request1 (
    .clk          (clk),
    .rst_n        (shard_rst_n[1]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][1], select_pipe[0][1]}),
    .select_prom  (select_prom[1]),
    .select_age   (age_take[1]),
    .want         (wanted[1] | sweep_active[1]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[1]),
    .req_valid    (req_valid[1]),
    .req_op       (req_op[1]),
    .req_index    (req_index[1]),
    .req_fp       (req_fp[1]),
    .req_backend  (req_backend[1])
  );

  engine_request u_request2 (
    .clk          (clk),
    .rst_n        (shard_rst_n[2]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][2], select_pipe[0][2]}),
    .select_prom  (select_prom[2]),
    .select_age   (age_take[2]),
    .want         (wanted[2] | sweep_active[2]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[2]),
    .req_valid    (req_valid[2]),
    .req_op       (req_op[2]),
    .req_index    (req_index[2]),
    .req_fp       (req_fp[2]),
    .req_backend  (req_backend[2])
  );

  engine_request u_request3 (
    .clk          (clk),
    .rst_n        (shard_rst_n[3]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][3], select_pipe[0][3]}),
    .select_prom  (select_prom[3]),
    .select_age   (age_take[3]),
    .want         (wanted[3] | sweep_active[3]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[3]),
    .req_valid    (req_valid[3]),
    .req_op       (req_op[3]),
    .req_index    (req_index[3]),
    .req_fp       (req_fp[3]),
    .req_backend  (req_backend[3])
  );

  engine_request u_request4 (
    .clk          (clk),
    .rst_n        (shard_rst_n[4]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][4], select_pipe[0][4]}),
    .select_prom  (select_prom[4]),
    .select_age   (age_take[4]),
    .want         (wanted[4] | sweep_active[4]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[4]),
    .req_valid    (req_valid[4]),
    .req_op       (req_op[4]),
    .req_index    (req_index[4]),
    .req_fp       (req_fp[4]),
    .req_backend  (req_backend[4])
  );

  engine_request u_request5 (
    .clk          (clk),
    .rst_n        (shard_rst_n[5]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][5], select_pipe[0][5]}),
    .select_prom  (select_prom[5]),
    .select_age   (age_take[5]),
    .want         (wanted[5] | sweep_active[5]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[5]),
    .req_valid    (req_valid[5]),
    .req_op       (req_op[5]),
    .req_index    (req_index[5]),
    .req_fp       (req_fp[5]),
    .req_backend  (req_backend[5])
  );

  engine_request u_request6 (
    .clk          (clk),
    .rst_n        (shard_rst_n[6]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][6], select_pipe[0][6]}),
    .select_prom  (select_prom[6]),
    .select_age   (age_take[6]),
    .want         (wanted[6] | sweep_active[6]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[6]),
    .req_valid    (req_valid[6]),
    .req_op       (req_op[6]),
    .req_index    (req_index[6]),
    .req_fp       (req_fp[6]),
    .req_backend  (req_backend[6])
  );

  engine_request u_request7 (
    .clk          (clk),
    .rst_n        (shard_rst_n[7]),
    .scan_en      (scan_en),
    .select_pipe  ({select_pipe[1][7], select_pipe[0][7]}),
    .select_prom  (select_prom[7]),
    .select_age   (age_take[7]),
    .want         (wanted[7] | sweep_active[7]),
    .pipe_op      (head_op),
    .pipe_hash    ({head_hash[1][HASH_BITS-1:HASH_INDEX_LSB], head_hash[0][HASH_BITS-1:HASH_INDEX_LSB]}),
    .pipe_backend (head_backend),
    .prom_hash    (prom_hash[HASH_BITS-1:HASH_INDEX_LSB]),
    .prom_backend (prom_backend),
    .age_index    (age_index[7]),
    .req_valid    (req_valid[7]),
    .req_op       (req_op[7]),
    .req_index    (req_index[7]),
    .req_fp       (req_fp[7]),
    .req_backend  (req_backend[7])
  );

  // Place the table shards
  flow_shard u_shard0 (
    .clk         (clk),
    .rst_n       (shard_rst_n[0]),
    .req_valid   (req_valid[0]),
    .req_op      (req_op[0]),
    .req_index   (req_index[0]),
    .req_fp      (req_fp[0]),
    .req_backend (req_backend[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_hit     (rsp_hit[0]),
    .rsp_backend (rsp_backend[0]),
    .vic_valid   (vic_valid[0]),
    .vic_delete  (vic_delete[0]),
    .vic_sub     (vic_sub[0]),
    .vic_index   (vic_index[0]),
    .vic_fp      (vic_fp[0]),
    .vic_backend (vic_backend[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8:5]),
    .scan_out    (scan_out[8:5])
  );

  flow_shard u_shard1 (
    .clk         (clk),
    .rst_n       (shard_rst_n[1]),
    .req_valid   (req_valid[1]),
    .req_op      (req_op[1]),
    .req_index   (req_index[1]),
    .req_fp      (req_fp[1]),
    .req_backend (req_backend[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_hit     (rsp_hit[1]),
    .rsp_backend (rsp_backend[1]),
    .vic_valid   (vic_valid[1]),
    .vic_delete  (vic_delete[1]),
    .vic_sub     (vic_sub[1]),
    .vic_index   (vic_index[1]),
    .vic_fp      (vic_fp[1]),
    .vic_backend (vic_backend[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:9]),
    .scan_out    (scan_out[12:9])
  );

  flow_shard u_shard2 (
    .clk         (clk),
    .rst_n       (shard_rst_n[2]),
    .req_valid   (req_valid[2]),
    .req_op      (req_op[2]),
    .req_index   (req_index[2]),
    .req_fp      (req_fp[2]),
    .req_backend (req_backend[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_hit     (rsp_hit[2]),
    .rsp_backend (rsp_backend[2]),
    .vic_valid   (vic_valid[2]),
    .vic_delete  (vic_delete[2]),
    .vic_sub     (vic_sub[2]),
    .vic_index   (vic_index[2]),
    .vic_fp      (vic_fp[2]),
    .vic_backend (vic_backend[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[16:13]),
    .scan_out    (scan_out[16:13])
  );

  flow_shard u_shard3 (
    .clk         (clk),
    .rst_n       (shard_rst_n[3]),
    .req_valid   (req_valid[3]),
    .req_op      (req_op[3]),
    .req_index   (req_index[3]),
    .req_fp      (req_fp[3]),
    .req_backend (req_backend[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_hit     (rsp_hit[3]),
    .rsp_backend (rsp_backend[3]),
    .vic_valid   (vic_valid[3]),
    .vic_delete  (vic_delete[3]),
    .vic_sub     (vic_sub[3]),
    .vic_index   (vic_index[3]),
    .vic_fp      (vic_fp[3]),
    .vic_backend (vic_backend[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20:17]),
    .scan_out    (scan_out[20:17])
  );

  flow_shard u_shard4 (
    .clk         (clk),
    .rst_n       (shard_rst_n[4]),
    .req_valid   (req_valid[4]),
    .req_op      (req_op[4]),
    .req_index   (req_index[4]),
    .req_fp      (req_fp[4]),
    .req_backend (req_backend[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_hit     (rsp_hit[4]),
    .rsp_backend (rsp_backend[4]),
    .vic_valid   (vic_valid[4]),
    .vic_delete  (vic_delete[4]),
    .vic_sub     (vic_sub[4]),
    .vic_index   (vic_index[4]),
    .vic_fp      (vic_fp[4]),
    .vic_backend (vic_backend[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[24:21]),
    .scan_out    (scan_out[24:21])
  );

  flow_shard u_shard5 (
    .clk         (clk),
    .rst_n       (shard_rst_n[5]),
    .req_valid   (req_valid[5]),
    .req_op      (req_op[5]),
    .req_index   (req_index[5]),
    .req_fp      (req_fp[5]),
    .req_backend (req_backend[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_hit     (rsp_hit[5]),
    .rsp_backend (rsp_backend[5]),
    .vic_valid   (vic_valid[5]),
    .vic_delete  (vic_delete[5]),
    .vic_sub     (vic_sub[5]),
    .vic_index   (vic_index[5]),
    .vic_fp      (vic_fp[5]),
    .vic_backend (vic_backend[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[28:25]),
    .scan_out    (scan_out[28:25])
  );

  flow_shard u_shard6 (
    .clk         (clk),
    .rst_n       (shard_rst_n[6]),
    .req_valid   (req_valid[6]),
    .req_op      (req_op[6]),
    .req_index   (req_index[6]),
    .req_fp      (req_fp[6]),
    .req_backend (req_backend[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_hit     (rsp_hit[6]),
    .rsp_backend (rsp_backend[6]),
    .vic_valid   (vic_valid[6]),
    .vic_delete  (vic_delete[6]),
    .vic_sub     (vic_sub[6]),
    .vic_index   (vic_index[6]),
    .vic_fp      (vic_fp[6]),
    .vic_backend (vic_backend[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[32:29]),
    .scan_out    (scan_out[32:29])
  );

  flow_shard u_shard7 (
    .clk         (clk),
    .rst_n       (shard_rst_n[7]),
    .req_valid   (req_valid[7]),
    .req_op      (req_op[7]),
    .req_index   (req_index[7]),
    .req_fp      (req_fp[7]),
    .req_backend (req_backend[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_hit     (rsp_hit[7]),
    .rsp_backend (rsp_backend[7]),
    .vic_valid   (vic_valid[7]),
    .vic_delete  (vic_delete[7]),
    .vic_sub     (vic_sub[7]),
    .vic_index   (vic_index[7]),
    .vic_fp      (vic_fp[7]),
    .vic_backend (vic_backend[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[36:33]),
    .scan_out    (scan_out[36:33])
  );

  // Tie off the top's own chains
  // Chains are stitched in the layout, so the RTL leaves scan_in[4:0] unused.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Return results at the east end
  engine_result u_result0 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .admit        (grant[0]),
    .admit_op     (head_op[0]),
    .admit_hash   (head_hash[0]),
    .admit_tag    (head_tag[0]),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_backend  (rsp_backend),
    .vic_valid    (vic_valid),
    .vic_delete   (vic_delete),
    .read_started (read_started[0]),
    .look_valid   (look_valid[0]),
    .look_hash    (look_hash[0]),
    .miss         (miss[0]),
    .res_valid    (res0_valid),
    .res_tag      (res0_tag),
    .res_hit      (res0_hit),
    .res_backend  (res0_backend),
    .res_status   (res0_status)
  );

  engine_result u_result1 (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .admit        (grant[1]),
    .admit_op     (head_op[1]),
    .admit_hash   (head_hash[1]),
    .admit_tag    (head_tag[1]),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_backend  (rsp_backend),
    .vic_valid    (vic_valid),
    .vic_delete   (vic_delete),
    .read_started (read_started[1]),
    .look_valid   (look_valid[1]),
    .look_hash    (look_hash[1]),
    .miss         (miss[1]),
    .res_valid    (res1_valid),
    .res_tag      (res1_tag),
    .res_hit      (res1_hit),
    .res_backend  (res1_backend),
    .res_status   (res1_status)
  );

  // Format records for the host
  engine_victim u_victim (
    .clk          (clk),
    .rst_n        (queue_rst_n),
    .adm_valid    (adm_valid),
    .adm_kind     (adm_kind),
    .adm_shard    (adm_hash[HASH_INDEX_LSB-1:0]),
    .adm_fp       (adm_hash[HASH_BITS-1:HASH_FP_LSB]),
    .rsp_valid    (rsp_valid),
    .vic_valid    (vic_valid),
    .vic_delete   (vic_delete),
    .vic_sub      (vic_sub),
    .vic_index    (vic_index),
    .vic_fp       (vic_fp),
    .vic_backend  (vic_backend),
    .done_valid   (done_valid),
    .record_valid (record_valid),
    .record       (record)
  );

  // Check that no shard answers unasked
  // A shard's rsp_valid follows a lookup, insert or delete admitted to it six cycles before. The check waits for a
  // first reset and for six cycles out of each reset, because a shard sees the reset a few cycles after the top and
  // holds random state before it.
  logic                   answer_reset_seen;
  logic [5:0]             answer_live;
  logic [5:0][SHARDS-1:0] answer_due;

  initial answer_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      answer_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    answer_live <= {answer_live[4:0], west_rst_n};
    answer_due <= {answer_due[4:0], select_pipe[0] | select_pipe[1]};
  end

  always_ff @(posedge clk) begin
    if (answer_reset_seen && west_rst_n && &answer_live) begin
      for (int shard = 0; shard < SHARDS; shard++) begin
        if (rsp_valid[shard]) begin
          assert (answer_due[5][shard]);
        end
      end
    end
  end

  // Connect the host subsystem
  // host_ready gates host reads inside flow_host and has no other load.
  flow_host u_host (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .queue_rst_n   (queue_rst_n),
    .slot_free     (slot_free),
    .adm_valid     (adm_valid),
    .adm_kind      (adm_kind),
    .adm_hash      (adm_hash),
    .cut_grant     (cut_grant),
    .cut_hash0     (head_hash[0]),
    .cut_hash1     (head_hash[1]),
    .done_valid    (done_valid),
    .record_valid  (record_valid),
    .record        (record),
    .look_valid    (look_valid),
    .look_hash0    (look_hash[0]),
    .look_hash1    (look_hash[1]),
    .miss          (miss),
    .read_started  (read_started),
    .prom_valid    (prom_valid),
    .prom_hash     (prom_hash),
    .prom_backend  (prom_backend),
    .prom_take     (prom_take),
    .host_ready    (),
    .dma_out_valid (dma_out_valid),
    .dma_out_ready (dma_out_ready),
    .dma_out_data  (dma_out_data),
    .dma_in_valid  (dma_in_valid),
    .dma_in_ready  (dma_in_ready),
    .dma_in_data   (dma_in_data)
  );

endmodule
