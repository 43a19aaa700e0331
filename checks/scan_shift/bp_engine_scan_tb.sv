// ============================================================================
// bp_engine_scan_tb.sv    Scan shift through every engine chain
// ============================================================================

`timescale 1ns/1ps

module bp_engine_scan_tb #(
  parameter int CHAINS = 4
);

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              vox_valid;
  logic [15:0]       vox_data;
  logic              vox_last;
  logic              stat_busy;
  logic              stat_hdr_taken;

  // ---------------------------------------------------------------------------
  // Netlist in shift mode
  // ---------------------------------------------------------------------------

  bp_engine dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .engine_id      (3'd0),
    .tile_valid     (1'b0),
    .tile_kind      (2'd0),
    .tile_engine    (3'd0),
    .tile_index     (12'd0),
    .tile_data      (256'd0),
    .vox_hold       (1'b0),
    .vox_valid      (vox_valid),
    .vox_data       (vox_data),
    .vox_last       (vox_last),
    .stat_busy      (stat_busy),
    .stat_hdr_taken (stat_hdr_taken),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(
    .CHAINS (CHAINS)
  ) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
