// Core reset tree
module engine_reset
  import flow_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  output logic              pin_rst_n,
  output logic              west_rst_n,
  output logic              spine_rst_n,
  output logic              east_rst_n,
  output logic [SHARDS-1:0] shard_rst_n,
  output logic              ingress_enable
);

  // Hold the ingress closed for the shards' row clear plus margin
  // Each shard starts its clear two cycles after the west end leaves reset.
  localparam int CLEAR_WAIT = CLEAR_ROWS + 12;
  localparam int COUNT_BITS = 8;

  logic [COUNT_BITS-1:0] clear_count;

  // Register the pin and fan out by region
  // Stages with the same input are separate instances, and synthesis keeps engine_reset_stage as hierarchy so that they are not merged into one flop.
  engine_reset_stage u_pin_stage (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (pin_rst_n)
  );

  engine_reset_stage u_west_stage (
    .clk       (clk),
    .rst_in_n  (pin_rst_n),
    .rst_out_n (west_rst_n)
  );

  engine_reset_stage u_spine_stage (
    .clk       (clk),
    .rst_in_n  (pin_rst_n),
    .rst_out_n (spine_rst_n)
  );

  engine_reset_stage u_east_stage (
    .clk       (clk),
    .rst_in_n  (spine_rst_n),
    .rst_out_n (east_rst_n)
  );

  for (genvar k = 0; k < SHARDS; k++) begin : g_shard
    engine_reset_stage u_shard_stage (
      .clk       (clk),
      .rst_in_n  (spine_rst_n),
      .rst_out_n (shard_rst_n[k])
    );
  end

  // Count out the table clear
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      clear_count <= '0;
      ingress_enable <= 1'b0;
    end else if (!ingress_enable) begin
      clear_count <= clear_count + 1'b1;
      ingress_enable <= clear_count == COUNT_BITS'(CLEAR_WAIT - 1);
    end
  end

endmodule
