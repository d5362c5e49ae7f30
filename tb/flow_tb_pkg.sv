// Flow engine testbench package
package flow_tb_pkg;

  import flow_pkg::*;
  import flow_h3_pkg::h3_mask;

  // Cycles from admission to the result port, and to the forming of a lookup's result
  localparam int RESULT_DELAY = 7;
  localparam int FORM_DELAY = 6;

  // Replacement record kind
  localparam logic [3:0] RECORD_REPLACEMENT = 4'd4;

  typedef logic [KEY_BITS-1:0] key_t;
  typedef logic [HASH_BITS-1:0] hash_t;
  typedef logic [DMA_BITS-1:0] record_t;

  // request as seen at an ingress port
  typedef struct packed {
    logic [1:0] op;
    key_t key;
    logic [BACKEND_BITS-1:0] backend;
    logic [TAG_BITS-1:0] tag;
  } request_t;

  // Error reporting

  int error_count = 0;
  int error_limit = 12;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR %0d: %s", error_count, text);
  endfunction

  // Matrix row of each key bit, filled from the generated package at start-up
  hash_t key_row [KEY_BITS];

  // Hash fields

  function automatic hash_t hash_key(key_t key);
    hash_t value;
    value = '0;
    for (int column = 0; column < KEY_BITS; column++) begin
      if (key[column]) value ^= key_row[column];
    end
    return value;
  endfunction

  function automatic int shard_of(hash_t flow_hash);
    return int'(flow_hash[2:0]);
  endfunction

  function automatic int index_of(hash_t flow_hash, int sub);
    return int'((flow_hash >> (HASH_INDEX_LSB + INDEX_BITS * sub)) & 51'hff);
  endfunction

  function automatic logic [FP_BITS-1:0] fp_of(hash_t flow_hash);
    return flow_hash[HASH_BITS-1:HASH_FP_LSB];
  endfunction

  function automatic hash_t make_hash(int shard, int index0, int index1, int index2, int index3,
                                      logic [FP_BITS-1:0] fp);
    hash_t value;
    value = '0;
    value[2:0] = 3'(shard);
    value[10:3] = 8'(index0);
    value[18:11] = 8'(index1);
    value[26:19] = 8'(index2);
    value[34:27] = 8'(index3);
    value[50:35] = fp;
    return value;
  endfunction

  function automatic bit share_bucket(hash_t first, hash_t second);
    if (first[2:0] != second[2:0]) return 0;
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      if (index_of(first, sub) == index_of(second, sub)) return 1;
    end
    return 0;
  endfunction

  // Keys with a chosen hash
  // H3 is linear over GF(2), so a random key is corrected on the pivot columns of the reduced matrix.

  hash_t solver_combo [HASH_BITS];
  int pivot_row [KEY_BITS];

  function automatic void solver_init();
    key_t rows [HASH_BITS];
    key_t swap_row;
    hash_t swap_combo;
    int rank;
    int found;
    for (int column = 0; column < KEY_BITS; column++) begin
      key_row[column] = '0;
      pivot_row[column] = -1;
    end
    for (int row = 0; row < HASH_BITS; row++) begin
      rows[row] = h3_mask(row);
      for (int column = 0; column < KEY_BITS; column++) key_row[column][row] = rows[row][column];
      solver_combo[row] = '0;
      solver_combo[row][row] = 1'b1;
    end
    rank = 0;
    for (int column = 0; column < KEY_BITS && rank < HASH_BITS; column++) begin
      found = -1;
      for (int row = rank; row < HASH_BITS; row++) begin
        if (found < 0 && rows[row][column]) found = row;
      end
      if (found < 0) continue;
      swap_row = rows[rank];
      rows[rank] = rows[found];
      rows[found] = swap_row;
      swap_combo = solver_combo[rank];
      solver_combo[rank] = solver_combo[found];
      solver_combo[found] = swap_combo;
      for (int row = 0; row < HASH_BITS; row++) begin
        if (row != rank && rows[row][column]) begin
          rows[row] ^= rows[rank];
          solver_combo[row] ^= solver_combo[rank];
        end
      end
      pivot_row[column] = rank;
      rank++;
    end
    if (rank != HASH_BITS) report_error("H3 matrix is not of full rank");
  endfunction

  function automatic key_t random_key();
    key_t key;
    for (int word = 0; word < 3; word++) key[word*32 +: 32] = $urandom();
    key[103:96] = 8'($urandom());
    return key;
  endfunction

  function automatic key_t key_for(hash_t flow_hash);
    key_t key;
    hash_t error;
    key = random_key();
    error = hash_key(key) ^ flow_hash;
    for (int column = 0; column < KEY_BITS; column++) begin
      if (pivot_row[column] >= 0 && ^(solver_combo[pivot_row[column]] & error)) key[column] = ~key[column];
    end
    return key;
  endfunction

  // Entries and records

  function automatic logic [31:0] make_entry(logic [FP_BITS-1:0] fp, logic [BACKEND_BITS-1:0] backend);
    return {1'b1, fp, backend, 3'd0};
  endfunction

  function automatic record_t read_record(logic [11:0] read_tag, hash_t flow_hash);
    record_t record;
    record = '0;
    record[127:124] = DMA_READ;
    record[62:12] = flow_hash;
    record[11:0] = read_tag;
    return record;
  endfunction

  function automatic record_t demotion_record(int shard, int sub, int index, logic [FP_BITS-1:0] fp,
                                              logic [BACKEND_BITS-1:0] backend);
    record_t record;
    hash_t partial;
    partial = '0;
    partial[2:0] = 3'(shard);
    partial[HASH_INDEX_LSB + INDEX_BITS*sub +: INDEX_BITS] = 8'(index);
    partial[50:35] = fp;
    record = '0;
    record[127:124] = DMA_DEMOTE;
    record[77:66] = backend;
    record[65:64] = 2'(sub);
    record[62:12] = partial;
    return record;
  endfunction

  function automatic record_t delete_record(hash_t flow_hash);
    record_t record;
    record = '0;
    record[127:124] = DMA_DELETE;
    record[62:12] = flow_hash;
    return record;
  endfunction

  function automatic record_t replacement_record(hash_t flow_hash, int sub, logic [BACKEND_BITS-1:0] backend,
                                                 logic [FP_BITS-1:0] fp);
    record_t record;
    record = '0;
    record[127:124] = RECORD_REPLACEMENT;
    record[93:78] = fp;
    record[77:66] = backend;
    record[65:64] = 2'(sub);
    record[62:12] = flow_hash;
    return record;
  endfunction

  function automatic string record_text(record_t record);
    case (record[127:124])
      DMA_READ: return $sformatf("read tag %03x hash %013x", record[11:0], record[62:12]);
      DMA_DEMOTE: return $sformatf("demotion hash %013x sub %0d backend %03x", record[62:12], record[65:64],
                                   record[77:66]);
      DMA_DELETE: return $sformatf("delete hash %013x", record[62:12]);
      RECORD_REPLACEMENT: return $sformatf("replacement hash %013x sub %0d backend %03x fingerprint %04x",
                                           record[62:12], record[65:64], record[77:66], record[93:78]);
      default: return $sformatf("record %032x", record);
    endcase
  endfunction

endpackage
