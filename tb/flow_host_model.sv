// Host memory model
module flow_host_model
  import flow_pkg::*;
  import flow_tb_pkg::*;
(
  input logic host_clk,
  input logic host_rst_n,
  input logic dma_out_valid,
  output logic dma_out_ready,
  input record_t dma_out_data,
  output logic dma_in_valid,
  input logic dma_in_ready,
  output record_t dma_in_data
);

  localparam int ANSWER_TABLE = 0;
  localparam int ANSWER_ALL = 1;
  localparam int ANSWER_NONE = 2;

  typedef struct {
    logic [11:0] read_tag;
    hash_t flow_hash;
    longint due;
  } read_t;

  // Settings that the tests change
  int ready_percent = 100;
  bit ready_low = 0;
  int latency_min = 4;
  int latency_max = 24;
  int answer_mode = ANSWER_TABLE;
  bit found_allowed = 1;
  bit answer_reads = 1;

  // Cold flows, filed by {shard, sub-table, index, fingerprint}
  logic [BACKEND_BITS-1:0] flows [logic [28:0]];
  longint filed_at [logic [28:0]];
  longint filings = 0;
  read_t reads [$];
  record_t forced [$];
  logic [11:0] tag_of [hash_t];
  longint host_cycle = 0;
  logic [11:0] last_read_tag = '0;
  longint reads_seen = 0;
  longint responses_sent = 0;
  longint found_sent = 0;
  longint records_taken = 0;
  longint first_ready = -1;
  longint first_taken = -1;
  bit in_reset = 0;

  function automatic logic [28:0] location(int shard, int sub, int index, logic [FP_BITS-1:0] fp);
    return {3'(shard), 2'(sub), 8'(index), fp};
  endfunction

  function automatic logic [BACKEND_BITS-1:0] backend_of(hash_t flow_hash);
    return flow_hash[46:35] ^ flow_hash[14:3];
  endfunction

  // Four-location search, newest copy first
  function automatic bit answer(hash_t flow_hash, output logic [BACKEND_BITS-1:0] backend);
    logic [28:0] place;
    longint newest;
    bit found;
    backend = '0;
    newest = -1;
    found = 0;
    if (answer_mode == ANSWER_ALL) begin
      backend = backend_of(flow_hash);
      return 1;
    end
    if (answer_mode == ANSWER_NONE) return 0;
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      place = location(shard_of(flow_hash), sub, index_of(flow_hash, sub), fp_of(flow_hash));
      if (flows.exists(place) && filed_at[place] > newest) begin
        backend = flows[place];
        newest = filed_at[place];
        found = 1;
      end
    end
    return found;
  endfunction

  // Files a copy as a demotion does, replacing the one at that location
  function automatic void file_flow(int shard, int sub, int index, logic [FP_BITS-1:0] fp,
                                    logic [BACKEND_BITS-1:0] backend);
    logic [28:0] place;
    place = location(shard, sub, index, fp);
    flows[place] = backend;
    filings++;
    filed_at[place] = filings;
  endfunction

  function automatic void remove_flow(hash_t flow_hash);
    logic [28:0] place;
    for (int sub = 0; sub < SUBTABLES; sub++) begin
      place = location(shard_of(flow_hash), sub, index_of(flow_hash, sub), fp_of(flow_hash));
      flows.delete(place);
      filed_at.delete(place);
    end
  endfunction

  function automatic bit holds(hash_t flow_hash);
    for (int sub = 0; sub < SUBTABLES; sub++)
      if (flows.exists(location(shard_of(flow_hash), sub, index_of(flow_hash, sub), fp_of(flow_hash)))) return 1;
    return 0;
  endfunction

  function automatic void apply_record(record_t record);
    hash_t flow_hash;
    read_t read;
    int sub;
    flow_hash = record[62:12];
    records_taken++;
    case (record[127:124])
      DMA_DEMOTE: begin
        sub = int'(record[65:64]);
        file_flow(shard_of(flow_hash), sub, index_of(flow_hash, sub), fp_of(flow_hash), record[77:66]);
      end
      DMA_DELETE: remove_flow(flow_hash);

      // drop the inserted flow, then file the evicted entry under the inserted flow's bucket
      RECORD_REPLACEMENT: begin
        sub = int'(record[65:64]);
        remove_flow(flow_hash);
        file_flow(shard_of(flow_hash), sub, index_of(flow_hash, sub), record[93:78], record[77:66]);
      end
      DMA_READ: begin
        reads_seen++;
        tag_of[flow_hash] = record[11:0];
        last_read_tag = record[11:0];
        read.read_tag = record[11:0];
        read.flow_hash = flow_hash;
        read.due = host_cycle + longint'($urandom_range(latency_max, latency_min));
        reads.push_back(read);
      end
      default: report_error($sformatf("record of unknown kind: %032x", record));
    endcase
  endfunction

  // Response to send now, if any
  function automatic bit next_response(output record_t response);
    logic [BACKEND_BITS-1:0] backend;
    bit found;
    response = '0;
    if (forced.size() > 0) begin
      response = forced.pop_front();
      return 1;
    end
    if (!answer_reads) return 0;
    foreach (reads[position]) begin
      if (reads[position].due > host_cycle) continue;
      found = answer(reads[position].flow_hash, backend);
      if (found && !found_allowed) continue;
      if (found && !flow_engine_tb.u_scoreboard.reserve(reads[position].flow_hash)) continue;
      response[11:0] = reads[position].read_tag;
      response[12] = found;
      response[24:13] = backend;
      found_sent += found;
      if (tag_of.exists(reads[position].flow_hash) && tag_of[reads[position].flow_hash] == reads[position].read_tag)
        tag_of.delete(reads[position].flow_hash);
      reads.delete(position);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit has_tag(hash_t flow_hash);
    return tag_of.exists(flow_hash);
  endfunction

  function automatic logic [11:0] tag(hash_t flow_hash);
    return tag_of[flow_hash];
  endfunction

  function automatic void forget_tag(hash_t flow_hash);
    tag_of.delete(flow_hash);
  endfunction

  // A response given by the test replaces the host's own answer to that read
  function automatic void force_response(record_t response);
    forced.push_back(response);
    for (int position = reads.size() - 1; position >= 0; position--)
      if (reads[position].read_tag == response[11:0]) reads.delete(position);
  endfunction

  function automatic int pending_reads();
    return reads.size();
  endfunction

  function automatic bit quiet();
    return (reads.size() == 0 || !answer_reads) && forced.size() == 0 && !dma_in_valid;
  endfunction

  initial begin
    dma_out_ready = 1'b0;
    dma_in_valid = 1'b0;
    dma_in_data = '0;
  end

  always @(posedge host_clk) begin
    record_t response;
    host_cycle++;

    // first cycle that dma_in_ready is high after a host reset, and the first response taken
    if (!host_rst_n) begin
      in_reset = 1;
      first_ready = -1;
      first_taken = -1;
    end
    else if (in_reset) begin
      if (dma_in_ready && first_ready < 0) first_ready = host_cycle;
      if (dma_in_valid && dma_in_ready && first_taken < 0) first_taken = host_cycle;
      if (first_ready >= 0) in_reset = 0;
    end

    // records from the engine, in arrival order
    if (dma_out_valid && dma_out_ready) apply_record(dma_out_data);
    dma_out_ready <= !ready_low && ($urandom_range(99, 0) < ready_percent);

    // one response at a time, held until it is taken
    if (dma_in_valid && dma_in_ready) begin
      dma_in_valid <= 1'b0;
      responses_sent++;
    end
    if (!dma_in_valid || dma_in_ready) begin
      if (next_response(response)) begin
        dma_in_valid <= 1'b1;
        dma_in_data <= response;
      end
    end
  end

endmodule
