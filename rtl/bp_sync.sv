// ============================================================================
// bp_sync.sv    Two-flop synchronizer
// ============================================================================

module bp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  always_ff @(posedge clk) begin
    first <= d;
    q     <= first;
  end

endmodule
