// Scan clock gate model

// The enable is latched while CLK is low, as the cell's state table gives it.
// Liberty import leaves this cell out, because it has no output function.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
