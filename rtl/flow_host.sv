// Host subsystem

module flow_host
  import flow_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         scan_en,
  input  logic         read_enable,
  output logic         queue_rst_n,

  // victim slots
  output logic         slot_free,

  // admitted insert, delete or promote
  input  logic         adm_valid,
  input  logic [1:0]   adm_kind,
  input  logic [50:0]  adm_hash,
  input  logic [1:0]   cut_grant,
  input  logic [50:0]  cut_hash0,
  input  logic [50:0]  cut_hash1,

  // operation at the shard output stage
  input  logic         done_valid,
  input  logic         record_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] record,
  // verilator lint_on UNUSEDSIGNAL

  // lookups and misses
  input  logic [1:0]   look_valid,
  input  logic [50:0]  look_hash0,
  input  logic [50:0]  look_hash1,
  input  logic [1:0]   miss,
  output logic [1:0]   read_started,

  // promotion candidate
  output logic         prom_valid,
  output logic [50:0]  prom_hash,
  output logic [11:0]  prom_backend,
  input  logic         prom_take,
  output logic         host_ready,

  // host DMA
  output logic         dma_out_valid,
  input  logic         dma_out_ready,
  output logic [127:0] dma_out_data,
  input  logic         dma_in_valid,
  output logic         dma_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] dma_in_data
  // verilator lint_on UNUSEDSIGNAL
);

  // Eight words per crossing cover the pointer round trip at one word per host cycle
  localparam int FIFO_ADDRESS_BITS = 3;

  // record fields
  localparam int TAG_LSB = 0;
  localparam int HASH_LSB = 12;
  localparam int SUB_LSB = 64;
  localparam int BACKEND_LSB = 66;
  localparam int KIND_LSB = 124;
  localparam int KIND_BITS = 4;
  localparam int EVICTED_FP_LSB = 78;

  // response fields
  localparam int FOUND_BIT = READ_TAG_BITS;
  localparam int RESPONSE_BITS = READ_TAG_BITS + 1 + BACKEND_BITS;

  localparam int WORD_BITS = 2 + 2 + BACKEND_BITS + HASH_BITS + FP_BITS;
  localparam logic [1:0] WORD_REPLACE = DMA_REPLACE[1:0];

  logic                     core_clear;
  logic [GEN_BITS-1:0]      generation;
  logic                     host_run;
  logic                     host_clear;

  logic                     read_slot_free;
  logic [READ_TAG_BITS-1:0] read_tag;
  logic [HASH_BITS-1:0]     read_hash;
  logic                     demote_valid;
  logic [HASH_BITS-1:0]     demote_hash;
  logic [1:0]               out_kind;

  logic                     send_valid;
  logic                     send_ready;
  logic [WORD_BITS-1:0]     send_data;
  logic                     send_release;
  logic [WORD_BITS-1:0]     out_word;
  logic                     out_is_read;

  logic                     response_valid;
  logic [RESPONSE_BITS-1:0] response;

  // Link the two halves
  host_link u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .link       (host_ready),
    .core_clear (core_clear),
    .generation (generation),
    .queue_rst_n (queue_rst_n),
    .host_run   (host_run),
    .host_clear (host_clear)
  );

  // Track host reads
  // Check demotions and replacements against the tracker by the evicted fingerprint
  assign demote_valid = record_valid
                     && (record[KIND_LSB +: KIND_BITS] == DMA_DEMOTE || record[KIND_LSB +: KIND_BITS] == DMA_REPLACE);
  assign demote_hash = {record[EVICTED_FP_LSB +: FP_BITS], record[HASH_LSB +: HASH_FP_LSB]};

  host_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .host_ready       (host_ready),
    .read_enable      (read_enable),
    .read_slot_free   (read_slot_free),
    .generation       (generation),
    .adm_valid        (adm_valid),
    .adm_kind         (adm_kind),
    .adm_hash         (adm_hash),
    .cut_grant        (cut_grant),
    .cut_hash0        (cut_hash0),
    .cut_hash1        (cut_hash1),
    .demote_valid     (demote_valid),
    .demote_sub       (record[SUB_LSB +: 2]),
    .demote_hash      (demote_hash),
    .look_valid       (look_valid),
    .look_hash0       (look_hash0),
    .look_hash1       (look_hash1),
    .miss             (miss),
    .read_started     (read_started),
    .read_tag         (read_tag),
    .read_hash        (read_hash),
    .response_valid   (response_valid),
    .response_tag     (response[TAG_LSB +: READ_TAG_BITS]),
    .response_found   (response[FOUND_BIT]),
    .response_backend (response[FOUND_BIT + 1 +: BACKEND_BITS]),
    .prom_valid       (prom_valid),
    .prom_hash        (prom_hash),
    .prom_backend     (prom_backend),
    .prom_take        (prom_take)
  );

  // Queue records and read requests
  // The queue keeps its records through a reset of either domain alone, so that none is lost before the host takes it.
  host_out_queue u_queue (
    .clk            (clk),
    .rst_n          (queue_rst_n),
    .scan_en        (scan_en),
    .link           (host_ready),
    .adm_valid      (adm_valid),
    .done_valid     (done_valid),
    .record_valid   (record_valid),
    .record_kind    (record[KIND_LSB +: 2]),
    .record_hash    (record[HASH_LSB +: HASH_BITS]),
    .record_sub     (record[SUB_LSB +: 2]),
    .record_backend (record[BACKEND_LSB +: BACKEND_BITS]),
    .record_fp      (record[EVICTED_FP_LSB +: FP_BITS]),
    .slot_free      (slot_free),
    .read_valid     (|read_started),
    .read_tag       (read_tag),
    .read_hash      (read_hash),
    .read_slot_free (read_slot_free),
    .send_valid     (send_valid),
    .send_ready     (send_ready),
    .send_data      (send_data),
    .send_release   (send_release)
  );

  // Cross to the host side and send
  host_cdc_fifo #(
    .WIDTH        (WORD_BITS),
    .ADDRESS_BITS (FIFO_ADDRESS_BITS)
  ) u_out_fifo (
    .scan_en       (scan_en),
    .write_clk     (clk),
    .write_clear   (core_clear),
    .write_run     (host_ready),
    .write_valid   (send_valid),
    .write_ready   (send_ready),
    .write_data    (send_data),
    .write_release (send_release),
    .read_clk      (host_clk),
    .read_clear    (host_clear),
    .read_run      (host_run),
    .read_valid    (dma_out_valid),
    .read_ready    (dma_out_ready),
    .read_data     (out_word)
  );

  // Clear the fields that the record kind does not use
  assign out_kind = out_word[WORD_BITS - 2 +: 2];
  assign out_is_read = out_kind == DMA_READ[1:0];

  always_comb begin
    dma_out_data = '0;
    dma_out_data[HASH_LSB +: HASH_BITS] = out_word[FP_BITS +: HASH_BITS];
    dma_out_data[KIND_LSB +: KIND_BITS] = out_kind == WORD_REPLACE ? DMA_REPLACE : KIND_BITS'(out_kind);
    if (out_is_read) begin
      dma_out_data[TAG_LSB +: READ_TAG_BITS] = out_word[0 +: READ_TAG_BITS];
    end else begin
      dma_out_data[BACKEND_LSB +: BACKEND_BITS] = out_word[FP_BITS + HASH_BITS +: BACKEND_BITS];
      dma_out_data[SUB_LSB +: 2] = out_word[FP_BITS + HASH_BITS + BACKEND_BITS +: 2];
    end
    if (out_kind == WORD_REPLACE) begin
      dma_out_data[EVICTED_FP_LSB +: FP_BITS] = out_word[0 +: FP_BITS];
    end
  end

  // Receive responses and drain them every core cycle
  host_cdc_fifo #(
    .WIDTH        (RESPONSE_BITS),
    .ADDRESS_BITS (FIFO_ADDRESS_BITS)
  ) u_in_fifo (
    .scan_en       (scan_en),
    .write_clk     (host_clk),
    .write_clear   (host_clear),
    .write_run     (host_run),
    .write_valid   (dma_in_valid),
    .write_ready   (dma_in_ready),
    .write_data    (dma_in_data[RESPONSE_BITS-1:0]),
    // verilator lint_off PINCONNECTEMPTY
    .write_release (),
    // verilator lint_on PINCONNECTEMPTY
    .read_clk      (clk),
    .read_clear    (core_clear),
    .read_run      (host_ready),
    .read_valid    (response_valid),
    .read_ready    (1'b1),
    .read_data     (response)
  );

endmodule
