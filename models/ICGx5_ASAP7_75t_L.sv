// Clock gate simulation model
// Behavioural model of the kit's ICGx5 cell for the scan shift simulation, the drive of the shard's clock gate copies;
// the kit ships no model of its LVT flavour.
module ICGx5_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
