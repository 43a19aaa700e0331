// ============================================================================
// bp_weighted_sum.sv    Weighted sum of the kept samples
// ============================================================================

module bp_weighted_sum (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [8:0][15:0] sample,
  input  logic [8:0][15:0] view_weight,
  input  logic [8:0]       keep,
  input  logic [1:0]       keep_trim,
  input  logic             keep_valid,
  input  logic             keep_last,
  output logic [35:0]      sum,
  output logic [19:0]      weight_sum,
  output logic             sum_valid,
  output logic             sum_last,
  output logic             busy
);

  logic clk_sum;

  bp_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_sum)
  );

  // ==========================================================================
  // Sample delay
  // ==========================================================================

  // The products start one cycle after the samples arrive, so that their
  // carry-save rows meet the keep mask of the rank network.
  logic [8:0][15:0] delayed_sample;

  always_ff @(posedge clk_sum)
    delayed_sample <= sample;

  // ==========================================================================
  // Products in carry-save form
  // ==========================================================================

  // The signed sample enters each row with its sign bit inverted, so that
  // the rows need no sign extension. Each product then carries an offset of
  // 2^31 - 2^15, which is taken back once for all kept views below.
  logic [8:0][31:0] product_sum;
  logic [8:0][31:0] product_carry;

  for (genvar v = 0; v < 9; v++) begin : g_product
    logic [15:0][31:0] rows;
    logic [31:0]       row_sum;
    logic [31:0]       row_carry;

    always_comb begin
      for (int j = 0; j < 16; j++)
        rows[j] = 32'({!(view_weight[v][j] && delayed_sample[v][15]),
                       view_weight[v][j] ? delayed_sample[v][14:0] : 15'd0}) << j;
    end

    bp_carry_save_tree #(
      .ROWS  (16),
      .WIDTH (32)
    ) u_tree (
      .rows  (rows),
      .sum   (row_sum),
      .carry (row_carry)
    );

    always_ff @(posedge clk_sum) begin
      product_sum[v]   <= row_sum;
      product_carry[v] <= row_carry;
    end
  end

  // ==========================================================================
  // Masked sums in carry-save form
  // ==========================================================================

  // Ranks are a permutation, so exactly 9 - 2 * trim views are kept and
  // the offset to take back depends on trim alone.
  localparam logic [35:0] PRODUCT_OFFSET = 36'h0_7FFF_8000;

  logic [18:0][35:0] sum_rows;
  logic [8:0][19:0]  weight_rows;
  logic [35:0]       offset_correction;
  logic [35:0]       sum_partial;
  logic [35:0]       sum_carry;
  logic [19:0]       weight_partial;
  logic [19:0]       weight_carry;

  always_comb begin
    case (keep_trim)
      2'd1:    offset_correction = 36'd0 - 36'd7 * PRODUCT_OFFSET;
      2'd2:    offset_correction = 36'd0 - 36'd5 * PRODUCT_OFFSET;
      2'd3:    offset_correction = 36'd0 - 36'd3 * PRODUCT_OFFSET;
      default: offset_correction = 36'd0 - 36'd9 * PRODUCT_OFFSET;
    endcase
  end

  always_comb begin
    for (int v = 0; v < 9; v++) begin
      sum_rows[2*v]   = keep[v] ? 36'(product_sum[v]) : 36'd0;
      sum_rows[2*v+1] = keep[v] ? 36'(product_carry[v]) : 36'd0;
      weight_rows[v]  = keep[v] ? 20'(view_weight[v]) : 20'd0;
    end
    sum_rows[18] = offset_correction;
  end

  bp_carry_save_tree #(
    .ROWS  (19),
    .WIDTH (36)
  ) u_sum_tree (
    .rows  (sum_rows),
    .sum   (sum_partial),
    .carry (sum_carry)
  );

  bp_carry_save_tree #(
    .ROWS  (9),
    .WIDTH (20)
  ) u_weight_tree (
    .rows  (weight_rows),
    .sum   (weight_partial),
    .carry (weight_carry)
  );

  logic [35:0] tree_partial;
  logic [35:0] tree_carry;
  logic [19:0] tree_weight_partial;
  logic [19:0] tree_weight_carry;
  logic        tree_valid;
  logic        tree_last;

  always_ff @(posedge clk_sum) begin
    tree_partial        <= sum_partial;
    tree_carry          <= sum_carry;
    tree_weight_partial <= weight_partial;
    tree_weight_carry   <= weight_carry;
  end

  // ==========================================================================
  // Final adders
  // ==========================================================================

  always_ff @(posedge clk_sum) begin
    sum        <= tree_partial + tree_carry;
    weight_sum <= tree_weight_partial + tree_weight_carry;
  end

  always_ff @(posedge clk_sum) begin
    if (reset) begin
      tree_valid <= 1'b0;
      tree_last  <= 1'b0;
      sum_valid  <= 1'b0;
      sum_last   <= 1'b0;
    end
    else begin
      tree_valid <= keep_valid;
      tree_last  <= keep_last;
      sum_valid  <= tree_valid;
      sum_last   <= tree_last;
    end
  end

  assign busy = tree_valid || sum_valid;

endmodule
