// ============================================================================
// bp_engine.sv    Backprojection engine
// ============================================================================

module bp_engine #(
  parameter int ENGINE_CHAINS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               engine_id,
  input  logic                     tile_valid,
  input  logic [1:0]               tile_kind,
  input  logic [2:0]               tile_engine,
  input  logic [11:0]              tile_index,
  input  logic [255:0]             tile_data,
  output logic                     vox_valid,
  output logic [15:0]              vox_data,
  output logic                     vox_last,
  input  logic                     vox_hold,
  output logic                     stat_busy,
  output logic                     stat_hdr_taken,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         reset_n_pin;
  logic         reset;
  logic [2:0]   engine_id_pin;
  logic         tile_valid_pin;
  logic [1:0]   tile_kind_pin;
  logic [2:0]   tile_engine_pin;
  logic [11:0]  tile_index_pin;
  logic [255:0] tile_data_pin;
  logic         vox_hold_pin;

  always_ff @(posedge clk)
    reset_n_pin <= rst_n;

  assign reset = !reset_n_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid_pin <= 1'b0;
      vox_hold_pin   <= 1'b0;
    end
    else begin
      tile_valid_pin <= tile_valid;
      vox_hold_pin   <= vox_hold;
    end
  end

  always_ff @(posedge clk) begin
    engine_id_pin   <= engine_id;
    tile_kind_pin   <= tile_kind;
    tile_engine_pin <= tile_engine;
    tile_index_pin  <= tile_index;
    tile_data_pin   <= tile_data;
  end

  // ==========================================================================
  // Row control
  // ==========================================================================

  logic [8:0][23:0] view_step;
  logic [8:0][15:0] view_weight;
  logic [1:0]       trim;
  logic             write_strobe;
  logic [8:0][23:0] row_start;
  logic [8:0]       lane_take;
  logic [8:0]       lane_issue_enable;
  logic             slot_valid;
  logic             read_valid;
  logic [8:0]       lane_post_enable;
  logic             rank_enable;
  logic             sum_enable;
  logic             divide_enable;
  logic             sample_valid;
  logic             sample_last;
  logic             output_enable;
  logic             header_pulse;
  logic             row_busy;

  // The row control also reads the reset, the tile bus control and the hold
  // at the pins, to load its clock gate enables a cycle ahead.
  bp_row_control u_row_control (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .incoming_reset    (!rst_n),
    .incoming_valid    (tile_valid),
    .incoming_kind     (tile_kind),
    .incoming_engine   (tile_engine),
    .incoming_hold     (vox_hold),
    .beat_valid        (tile_valid_pin),
    .beat_kind         (tile_kind_pin),
    .beat_engine       (tile_engine_pin),
    .engine_id         (engine_id_pin),
    .beat_data         (tile_data_pin),
    .hold              (vox_hold_pin),
    .view_step         (view_step),
    .view_weight       (view_weight),
    .trim              (trim),
    .write_strobe      (write_strobe),
    .row_start         (row_start),
    .lane_take         (lane_take),
    .lane_issue_enable (lane_issue_enable),
    .slot_valid        (slot_valid),
    .read_valid        (read_valid),
    .lane_post_enable  (lane_post_enable),
    .rank_enable       (rank_enable),
    .sum_enable        (sum_enable),
    .divide_enable     (divide_enable),
    .sample_valid      (sample_valid),
    .sample_last       (sample_last),
    .output_enable     (output_enable),
    .header_pulse      (header_pulse),
    .busy              (row_busy)
  );

  // ==========================================================================
  // View lanes
  // ==========================================================================

  logic [8:0][15:0] sample;

  for (genvar v = 0; v < 9; v++) begin : g_view
    bp_view_lane #(
      .VIEW (v)
    ) u_lane (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .issue_enable (lane_issue_enable[v]),
      .take         (lane_take[v]),
      .start        (row_start[v]),
      .step         (view_step[v]),
      .slot_valid   (slot_valid),
      .write_strobe (write_strobe),
      .write_index  (tile_index_pin),
      .write_data   (tile_data_pin),
      .post_enable  (lane_post_enable[v]),
      .read_valid   (read_valid),
      .sample       (sample[v])
    );
  end

  // ==========================================================================
  // Rank and trim
  // ==========================================================================

  logic [8:0] keep;
  logic [1:0] keep_trim;
  logic       keep_valid;
  logic       keep_last;
  logic       rank_busy;

  bp_rank_select u_rank_select (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (rank_enable),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .trim         (trim),
    .keep         (keep),
    .keep_trim    (keep_trim),
    .keep_valid   (keep_valid),
    .keep_last    (keep_last),
    .busy         (rank_busy)
  );

  // ==========================================================================
  // Weighted sum
  // ==========================================================================

  logic [35:0] sum;
  logic [19:0] weight_sum;
  logic        sum_valid;
  logic        sum_last;
  logic        sum_busy;

  bp_weighted_sum u_weighted_sum (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .enable      (sum_enable),
    .sample      (sample),
    .view_weight (view_weight),
    .keep        (keep),
    .keep_trim   (keep_trim),
    .keep_valid  (keep_valid),
    .keep_last   (keep_last),
    .sum         (sum),
    .weight_sum  (weight_sum),
    .sum_valid   (sum_valid),
    .sum_last    (sum_last),
    .busy        (sum_busy)
  );

  // ==========================================================================
  // Divider
  // ==========================================================================

  logic [15:0] quotient;
  logic        quotient_valid;
  logic        quotient_last;
  logic        divide_busy;

  bp_divider u_divider (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .enable         (divide_enable),
    .sum            (sum),
    .weight_sum     (weight_sum),
    .sum_valid      (sum_valid),
    .sum_last       (sum_last),
    .quotient       (quotient),
    .quotient_valid (quotient_valid),
    .quotient_last  (quotient_last),
    .busy           (divide_busy)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // The divider's last stage holds its voxel while frozen, so a voxel is
  // presented only in the cycle after that stage was loaded.
  logic presented;

  assign presented = quotient_valid && output_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      vox_valid      <= 1'b0;
      vox_last       <= 1'b0;
      stat_busy      <= 1'b0;
      stat_hdr_taken <= 1'b0;
    end
    else begin
      vox_valid      <= presented;
      vox_last       <= presented && quotient_last;
      stat_busy      <= row_busy || rank_busy || sum_busy || divide_busy;
      stat_hdr_taken <= header_pulse;
    end
  end

  always_ff @(posedge clk)
    vox_data <= presented ? quotient : 16'd0;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
