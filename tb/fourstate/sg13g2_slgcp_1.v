// Clock gate cell model for Icarus
// Icarus cannot read the kit's model of this cell (edge-sensitive ifnone paths and delayed
// timing-check nets), so the four-state run uses this one. Its latch starts unknown.

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  // Open the latch while CLK is low
  always @(*) begin
    if (CLK == 1'b0) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
