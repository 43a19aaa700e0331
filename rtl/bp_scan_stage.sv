// ============================================================================
// bp_scan_stage.sv    Pipeline register on an engine scan chain
// ============================================================================

module bp_scan_stage #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
