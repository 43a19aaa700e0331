// ============================================================================
// fakeram_256x64.sv    View SRAM model with replacing writes
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  // A cycle without chip enable returns arbitrary data, as the macro leaves its output undefined then.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
