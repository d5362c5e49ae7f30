// Aging sweep
module engine_sweep
  import flow_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 epoch_tick,
  input  logic [SHARDS-1:0]                    age_take,
  output logic [SHARDS-1:0]                    sweep_active,
  output logic [SHARDS-1:0][INDEX_BITS-1:0]    age_index
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = '1;

  // Step each shard through its bucket indices
  // A sweep that is still running when the next epoch begins finishes, and that shard skips the new sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= '0;
      age_index <= '0;
    end else begin
      for (int s = 0; s < SHARDS; s++) begin
        if (epoch_tick && !sweep_active[s]) begin
          sweep_active[s] <= 1'b1;
        end else if (age_take[s] && age_index[s] == LAST_INDEX) begin
          sweep_active[s] <= 1'b0;
        end
        if (age_take[s]) begin
          age_index[s] <= age_index[s] + 1'b1;
        end
      end
    end
  end

endmodule
