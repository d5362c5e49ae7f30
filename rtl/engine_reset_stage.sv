// Reset tree stage
module engine_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Register the reset for the next region
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
