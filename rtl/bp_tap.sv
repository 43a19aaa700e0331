// ============================================================================
// bp_tap.sv    Tile bus and result taps under one engine
// ============================================================================

module bp_tap (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_in_n,

  // From the loader and collector
  input  logic         tile_select,
  input  logic [1:0]   tile_kind,
  input  logic [2:0]   tile_engine,
  input  logic [11:0]  tile_index,
  input  logic [255:0] tile_data,
  input  logic         hold_in,

  // To the engine
  output logic         engine_rst_n,
  output logic         engine_tile_valid,
  output logic [1:0]   engine_tile_kind,
  output logic [2:0]   engine_tile_engine,
  output logic [11:0]  engine_tile_index,
  output logic [255:0] engine_tile_data,
  output logic         engine_vox_hold,

  // From the engine
  input  logic         engine_vox_valid,
  input  logic [15:0]  engine_vox_data,
  input  logic         engine_vox_last,
  input  logic         engine_stat_busy,
  input  logic         engine_stat_hdr_taken,

  // To the collector and loader
  output logic         vox_valid,
  output logic [15:0]  vox_data,
  output logic         vox_last,
  output logic         stat_busy,
  output logic         stat_hdr_taken
);

  logic tile_clock;
  logic result_clock;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // The tap clears its own valid bits with the reset it hands to the engine,
  // so an abort flushes the taps together with the engine.
  always_ff @(posedge clk) begin
    engine_rst_n <= reset_in_n;
  end

  // ---------------------------------------------------------------------------
  // Tile bus
  // ---------------------------------------------------------------------------

  bp_clock_gate tile_gate (
    .clk       (clk),
    .enable    (tile_select || !engine_rst_n),
    .scan_en   (scan_en),
    .clk_gated (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    engine_tile_kind   <= tile_kind;
    engine_tile_engine <= tile_engine;
    engine_tile_index  <= tile_index;
    engine_tile_data   <= tile_data;
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      engine_tile_valid <= 1'b0;
      engine_vox_hold   <= 1'b0;
    end else begin
      engine_tile_valid <= tile_select;
      engine_vox_hold   <= hold_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  bp_clock_gate result_gate (
    .clk       (clk),
    .enable    (engine_vox_valid || !engine_rst_n),
    .scan_en   (scan_en),
    .clk_gated (result_clock)
  );

  always_ff @(posedge result_clock) begin
    vox_data <= engine_vox_data;
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      vox_valid      <= 1'b0;
      vox_last       <= 1'b0;
      stat_busy      <= 1'b0;
      stat_hdr_taken <= 1'b0;
    end else begin
      vox_valid      <= engine_vox_valid;
      vox_last       <= engine_vox_valid && engine_vox_last;
      stat_busy      <= engine_stat_busy;
      stat_hdr_taken <= engine_stat_hdr_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic select_seen;

  always_ff @(posedge clk) begin
    select_seen <= engine_rst_n && reset_in_n && tile_select;
    if (select_seen)
      assert (engine_tile_valid);
  end

endmodule
