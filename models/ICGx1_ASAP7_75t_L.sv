// Clock gate simulation model
// Behavioural model of the kit's ICG cell for the four-state check, since the kit ships no model of its LVT flavour.
module ICGx1_ASAP7_75t_L (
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
