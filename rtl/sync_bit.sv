// Two-flop synchronizer

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
