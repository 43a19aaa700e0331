// ============================================================================
// clock_gate_cell.v    Latch-based clock gate cell model
// ============================================================================

// The wrapper picks the cell's flavor, so the runner passes its name in
// CLOCK_GATE_CELL.
module `CLOCK_GATE_CELL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
