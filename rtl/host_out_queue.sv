// Outbound record queue

module host_out_queue
  import flow_pkg::*;
#(
  localparam int WORD_BITS = 2 + 2 + BACKEND_BITS + HASH_BITS + FP_BITS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     link,

  // reservations and records from the shard output stage
  input  logic                     adm_valid,
  input  logic                     done_valid,
  input  logic                     record_valid,
  input  logic [1:0]               record_kind,
  input  logic [HASH_BITS-1:0]     record_hash,
  input  logic [1:0]               record_sub,
  input  logic [BACKEND_BITS-1:0]  record_backend,
  input  logic [FP_BITS-1:0]       record_fp,
  output logic                     slot_free,

  // read requests
  input  logic                     read_valid,
  input  logic [READ_TAG_BITS-1:0] read_tag,
  input  logic [HASH_BITS-1:0]     read_hash,
  output logic                     read_slot_free,

  // outbound crossing
  output logic                     send_valid,
  input  logic                     send_ready,
  output logic [WORD_BITS-1:0]     send_data,
  input  logic                     send_release
);

  localparam int ENTRIES = OUT_QUEUE_ENTRIES;
  localparam int QUEUE_INDEX_BITS = 5;
  localparam int POINTER_BITS = QUEUE_INDEX_BITS + 1;
  localparam int COUNT_BITS = 5;
  localparam int READ_SLOTS = OUT_QUEUE_ENTRIES - VICTIM_SLOTS;
  localparam int TAG_LSB = 0;
  localparam int HASH_LSB = TAG_LSB + FP_BITS;
  localparam int BACKEND_LSB = HASH_LSB + HASH_BITS;
  localparam int SUB_LSB = BACKEND_LSB + BACKEND_BITS;
  localparam int KIND_LSB = SUB_LSB + 2;
  localparam logic [1:0] KIND_READ = DMA_READ[1:0];

  logic                              staged_valid;
  logic [READ_TAG_BITS-1:0]          staged_tag;
  logic [HASH_BITS-1:0]              staged_hash;
  logic                              staged_record_valid;
  logic [1:0]                        staged_record_kind;
  logic [HASH_BITS-1:0]              staged_record_hash;
  logic [1:0]                        staged_record_sub;
  logic [BACKEND_BITS-1:0]           staged_record_backend;
  logic [FP_BITS-1:0]                staged_record_fp;

  logic [POINTER_BITS-1:0]           head;
  logic [POINTER_BITS-1:0]           send;
  logic [POINTER_BITS-1:0]           tail;
  logic [QUEUE_INDEX_BITS-1:0]       tail_after;
  logic                              first_valid;
  logic                              second_valid;
  logic [1:0]                        first_kind;
  logic [HASH_BITS-1:0]              first_hash;
  logic [FP_BITS-1:0]                first_tag;
  logic [FP_BITS-1:0]                read_word_tag;
  logic [1:0]                        bank_kind [2];
  logic [HASH_BITS-1:0]              bank_hash [2];
  logic [FP_BITS-1:0]                bank_tag [2];
  logic [WORD_BITS-1:0]              entry_word [ENTRIES];
  logic [WORD_BITS-1:0]              send_word;
  logic                              head_is_read;
  logic                              send_push;
  logic                              send_load;
  logic                              send_clk;
  logic [POINTER_BITS-1:0]           send_after;
  logic [ENTRIES-1:0]                send_select;

  logic [COUNT_BITS-1:0]             victims;
  logic [COUNT_BITS-1:0]             victims_kept;
  logic [COUNT_BITS-1:0]             victims_next;
  logic [COUNT_BITS-1:0]             reads;
  logic [COUNT_BITS-1:0]             reads_kept;
  logic [COUNT_BITS-1:0]             reads_next;
  logic [POINTER_BITS-1:0]           tail_staged;
  logic [POINTER_BITS-1:0]           tail_next;
  logic                              release_read;
  logic                              release_victim;

  // Stage read requests and records for a cycle to keep the late miss and the shard's late record away from the
  // entry enables. A record goes ahead of a read that was staged with it, as the outbound order puts the record first
  // within a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_record_valid <= 1'b0;
    end else begin
      staged_valid <= read_valid;
      staged_record_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_tag <= read_tag;
    staged_hash <= read_hash;
    staged_record_kind <= record_kind;
    staged_record_hash <= record_hash;
    staged_record_sub <= record_sub;
    staged_record_backend <= record_backend;
    staged_record_fp <= record_fp;
  end

  // Write the staged record, then the read
  assign tail_after = tail[QUEUE_INDEX_BITS-1:0] + QUEUE_INDEX_BITS'(1);
  assign first_valid = staged_valid || staged_record_valid;
  assign second_valid = staged_valid && staged_record_valid;
  assign first_kind = staged_record_valid ? staged_record_kind : KIND_READ;
  assign first_hash = staged_record_valid ? staged_record_hash : staged_hash;
  assign read_word_tag = FP_BITS'(staged_tag);
  assign first_tag = staged_record_valid ? staged_record_fp : read_word_tag;

  // Steer the two writes by the parity of the tail, as they always land in entries of opposite parity
  assign bank_kind[0] = tail[0] ? KIND_READ : first_kind;
  assign bank_hash[0] = tail[0] ? staged_hash : first_hash;
  assign bank_kind[1] = tail[0] ? first_kind : KIND_READ;
  assign bank_hash[1] = tail[0] ? first_hash : staged_hash;
  assign bank_tag[0] = tail[0] ? read_word_tag : first_tag;
  assign bank_tag[1] = tail[0] ? first_tag : read_word_tag;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 write;
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    assign write = (first_valid && tail[QUEUE_INDEX_BITS-1:0] == QUEUE_INDEX_BITS'(entry))
                || (second_valid && tail_after == QUEUE_INDEX_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word[KIND_LSB +: 2] <= bank_kind[entry % 2];
      word[SUB_LSB +: 2] <= staged_record_sub;
      word[BACKEND_LSB +: BACKEND_BITS] <= staged_record_backend;
      word[HASH_LSB +: HASH_BITS] <= bank_hash[entry % 2];
      word[TAG_LSB +: FP_BITS] <= bank_tag[entry % 2];
    end

    assign entry_word[entry] = word;
  end

  // Take entries in order through a one-hot select, which keeps the select fanout to one word
  always_comb begin
    send_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_word = send_word | ({WORD_BITS{send_select[entry]}} & entry_word[entry]);
    end
  end

  // Register the next word, so that the entry select and the crossing write take separate cycles
  assign send_push = send_valid && send_ready;
  assign send_load = send != tail && (!send_valid || send_push);
  assign send_after = link ? send + POINTER_BITS'(send_load) : head;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_data <= send_word;
  end

  // Release the oldest entry once the host has taken it
  assign head_is_read = entry_word[head[QUEUE_INDEX_BITS-1:0]][KIND_LSB +: 2] == KIND_READ;
  assign release_read = send_release && head_is_read;
  assign release_victim = send_release && !head_is_read;

  // Count victim slots and read slots. The late adm, record and read inputs only select
  // between counts worked out from registers.
  assign victims_kept = victims - COUNT_BITS'(release_victim);
  assign reads_kept = reads - COUNT_BITS'(release_read);
  assign tail_staged = tail + POINTER_BITS'(staged_valid);

  always_comb begin
    case ({adm_valid, done_valid && !record_valid})
      2'b10:   victims_next = victims_kept + COUNT_BITS'(1);
      2'b01:   victims_next = victims_kept - COUNT_BITS'(1);
      default: victims_next = victims_kept;
    endcase
  end

  assign reads_next = read_valid ? reads_kept + COUNT_BITS'(1) : reads_kept;
  assign tail_next = staged_record_valid ? tail_staged + POINTER_BITS'(1) : tail_staged;
  assign read_slot_free = reads < COUNT_BITS'(READ_SLOTS);

  // Rewind to the oldest entry while the crossing is down, so unaccepted entries go again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      send <= '0;
      send_select <= ENTRIES'(1);
      send_valid <= 1'b0;
      tail <= '0;
      victims <= '0;
      reads <= '0;
      slot_free <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head + POINTER_BITS'(send_release);
      send <= send_after;
      send_select <= ENTRIES'(1) << send_after[QUEUE_INDEX_BITS-1:0];
      send_valid <= link && (send_load || (send_valid && !send_push));
      victims <= victims_next;
      reads <= reads_next;
      slot_free <= victims_next < COUNT_BITS'(VICTIM_SLOTS);
    end
  end

endmodule
