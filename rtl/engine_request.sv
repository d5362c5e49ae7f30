// Shard request register
module engine_request
  import flow_pkg::*;
#(
  localparam int INDEX_FIELD = HASH_FP_LSB - HASH_INDEX_LSB
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [1:0]                                select_pipe,
  input  logic                                      select_prom,
  input  logic                                      select_age,
  input  logic                                      want,
  input  logic [1:0][1:0]                           pipe_op,
  input  logic [1:0][HASH_BITS-1:HASH_INDEX_LSB]    pipe_hash,
  input  logic [1:0][BACKEND_BITS-1:0]              pipe_backend,
  input  logic [HASH_BITS-1:HASH_INDEX_LSB]         prom_hash,
  input  logic [BACKEND_BITS-1:0]                   prom_backend,
  input  logic [INDEX_BITS-1:0]                     age_index,
  output logic                                      req_valid,
  output logic [2:0]                                req_op,
  output logic [INDEX_FIELD-1:0]                    req_index,
  output logic [FP_BITS-1:0]                        req_fp,
  output logic [BACKEND_BITS-1:0]                   req_backend
);

  logic load;
  logic request_clk;

  assign load = (|select_pipe) | select_prom | select_age;

  // Check that the gate is open for every grant
  always_ff @(posedge clk) begin
    if (rst_n && load) begin
      assert (want);
    end
  end

  // Mark a granted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= load;
    end
  end

  // Capture the granted request
  // The gate opens for any request that wants this shard, which is known before arbitration, so the late grant
  // reaches only the data. Data taken without a grant is never used, since req_valid qualifies it.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (want),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (select_pipe[0]) begin
      req_op <= {1'b0, pipe_op[0]};
      req_index <= pipe_hash[0][HASH_INDEX_LSB +: INDEX_FIELD];
      req_fp <= pipe_hash[0][HASH_FP_LSB +: FP_BITS];
      req_backend <= pipe_backend[0];
    end else if (select_pipe[1]) begin
      req_op <= {1'b0, pipe_op[1]};
      req_index <= pipe_hash[1][HASH_INDEX_LSB +: INDEX_FIELD];
      req_fp <= pipe_hash[1][HASH_FP_LSB +: FP_BITS];
      req_backend <= pipe_backend[1];
    end else if (select_prom) begin
      req_op <= REQ_PROMOTE;
      req_index <= prom_hash[HASH_INDEX_LSB +: INDEX_FIELD];
      req_fp <= prom_hash[HASH_FP_LSB +: FP_BITS];
      req_backend <= prom_backend;
    end else begin
      req_op <= REQ_AGE;
      req_index <= {(INDEX_FIELD/INDEX_BITS){age_index}};
      req_fp <= '0;
      req_backend <= '0;
    end
  end

endmodule
