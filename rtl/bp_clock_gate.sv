// ============================================================================
// bp_clock_gate.sv    Integrated clock gate wrapper
// ============================================================================

module bp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (clk_gated)
  );

endmodule
