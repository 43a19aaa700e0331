// ============================================================================
// bp_station.sv    Mid-strip station for the far engines
// ============================================================================

module bp_station #(
  parameter int ENGINES = 3
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  main_reset_n,

  // Tile bus from the loader
  input  logic [ENGINES-1:0]    tile_select,
  input  logic [1:0]            tile_kind,
  input  logic [2:0]            tile_engine,
  input  logic [11:0]           tile_index,
  input  logic [255:0]          tile_data,

  // Tile bus to the far taps
  output logic [ENGINES-1:0]    station_select,
  output logic [1:0]            station_kind,
  output logic [2:0]            station_engine,
  output logic [11:0]           station_index,
  output logic [255:0]          station_data,

  // Results and status from the far taps
  input  logic [ENGINES-1:0]    tap_vox_valid,
  input  logic [16*ENGINES-1:0] tap_vox_data,
  input  logic [ENGINES-1:0]    tap_vox_last,
  input  logic [ENGINES-1:0]    tap_stat_busy,
  input  logic [ENGINES-1:0]    tap_stat_hdr_taken,

  // Results and status to the collector and loader
  output logic [ENGINES-1:0]    vox_valid,
  output logic [16*ENGINES-1:0] vox_data,
  output logic [ENGINES-1:0]    vox_last,
  output logic [ENGINES-1:0]    stat_busy,
  output logic [ENGINES-1:0]    stat_hdr_taken
);

  // ---------------------------------------------------------------------------
  // Tile bus
  // ---------------------------------------------------------------------------

  logic tile_clock;

  bp_clock_gate tile_gate (
    .clk       (clk),
    .enable    ((|tile_select) || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    station_kind   <= tile_kind;
    station_engine <= tile_engine;
    station_index  <= tile_index;
    station_data   <= tile_data;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      station_select <= '0;
    else
      station_select <= tile_select;
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  for (genvar engine = 0; engine < ENGINES; engine++) begin : result
    logic result_clock;

    bp_clock_gate result_gate (
      .clk       (clk),
      .enable    (tap_vox_valid[engine] || !main_reset_n),
      .scan_en   (scan_en),
      .clk_gated (result_clock)
    );

    always_ff @(posedge result_clock) begin
      vox_data[16*engine +: 16] <= tap_vox_data[16*engine +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      vox_valid      <= '0;
      vox_last       <= '0;
      stat_busy      <= '0;
      stat_hdr_taken <= '0;
    end else begin
      vox_valid      <= tap_vox_valid;
      vox_last       <= tap_vox_last;
      stat_busy      <= tap_stat_busy;
      stat_hdr_taken <= tap_stat_hdr_taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [ENGINES-1:0] select_seen;
  logic [ENGINES-1:0] result_seen;

  always_ff @(posedge clk) begin
    select_seen <= main_reset_n ? tile_select : '0;
    result_seen <= main_reset_n ? tap_vox_valid : '0;
    if (main_reset_n) begin
      assert (station_select == select_seen);
      assert (vox_valid == result_seen);
    end
  end

endmodule
