// Flow engine package
package flow_pkg;

  // table geometry
  localparam int SUBTABLES = 4;
  localparam int SHARDS = 8;
  localparam int INDEX_BITS = 8;
  localparam int ROW_BITS = 7;
  localparam int SLOTS = 2;

  // key, hash and entry widths
  localparam int KEY_BITS = 104;
  localparam int HASH_BITS = 51;
  localparam int FP_BITS = 16;
  localparam int BACKEND_BITS = 12;
  localparam int AGE_BITS = 3;
  localparam int ENTRY_BITS = 32;
  localparam int BUCKET_BITS = 64;
  localparam int TAG_BITS = 8;

  // hash fields
  localparam int HASH_SHARD_LSB = 0;
  localparam int HASH_INDEX_LSB = 3;
  localparam int HASH_FP_LSB = 35;

  // entry fields
  localparam int ENTRY_AGE_LSB = 0;
  localparam int ENTRY_BACKEND_LSB = 3;
  localparam int ENTRY_FP_LSB = 15;
  localparam int ENTRY_VALID_BIT = 31;
  localparam logic [AGE_BITS-1:0] AGE_MAX = 3'd7;

  // ingress operations
  localparam logic [1:0] ING_LOOKUP = 2'd0;
  localparam logic [1:0] ING_INSERT = 2'd1;
  localparam logic [1:0] ING_DELETE = 2'd2;
  localparam logic [1:0] ING_CONFIG = 2'd3;

  // result status
  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_READ = 2'd1;
  localparam logic [1:0] STATUS_EVICTED = 2'd2;

  // shard request operations
  localparam logic [2:0] REQ_LOOKUP = 3'd0;
  localparam logic [2:0] REQ_INSERT = 3'd1;
  localparam logic [2:0] REQ_DELETE = 3'd2;
  localparam logic [2:0] REQ_PROMOTE = 3'd3;
  localparam logic [2:0] REQ_AGE = 3'd4;

  // configuration registers
  localparam logic [7:0] CFG_EPOCH = 8'h00;
  localparam logic [7:0] CFG_CONTROL = 8'h01;
  localparam logic [31:0] EPOCH_MIN = 32'd65536;

  // host records
  localparam logic [3:0] DMA_READ = 4'd1;
  localparam logic [3:0] DMA_DEMOTE = 4'd2;
  localparam logic [3:0] DMA_DELETE = 4'd3;
  localparam logic [3:0] DMA_REPLACE = 4'd4;

  // tracker and queues
  localparam int TRACKER_ENTRIES = 16;
  localparam int GEN_BITS = 8;
  localparam int READ_TAG_BITS = 12;
  localparam int VICTIM_SLOTS = 16;
  localparam int OUT_QUEUE_ENTRIES = 32;
  localparam int DMA_BITS = 128;

  // latency and reset
  localparam int LOOKUP_LATENCY = 9;
  localparam int CLEAR_ROWS = 128;

endpackage
