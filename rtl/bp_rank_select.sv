// ============================================================================
// bp_rank_select.sv    Sample ranks and trim keep mask
// ============================================================================

module bp_rank_select (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [8:0][15:0] sample,
  input  logic             sample_valid,
  input  logic             sample_last,
  input  logic [1:0]       trim,
  output logic [8:0]       keep,
  output logic [1:0]       keep_trim,
  output logic             keep_valid,
  output logic             keep_last,
  output logic             busy
);

  logic clk_rank;

  bp_clock_gate u_gate_rank (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_rank)
  );

  // ==========================================================================
  // Pair compare
  // ==========================================================================

  // Bit pair(u, v), for u below v, is set when view u comes first in the
  // order of value and then view.
  function automatic int pair(int u, int v);
    return u * (17 - u) / 2 + v - u - 1;
  endfunction

  logic [35:0] precedes;
  logic        compare_valid;
  logic        compare_last;

  always_ff @(posedge clk_rank) begin
    for (int u = 0; u < 9; u++)
      for (int v = 0; v < 9; v++)
        if (u < v)
          precedes[pair(u, v)] <= ($signed(sample[u]) <= $signed(sample[v]));
  end

  always_ff @(posedge clk_rank) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_last  <= 1'b0;
    end
    else begin
      compare_valid <= sample_valid;
      compare_last  <= sample_last;
    end
  end

  // ==========================================================================
  // Rank and keep mask
  // ==========================================================================

  logic [8:0][3:0] rank;
  logic [3:0]      upper;

  always_comb begin
    for (int v = 0; v < 9; v++) begin
      rank[v] = 4'd0;
      for (int u = 0; u < 9; u++) begin
        if (u < v)
          rank[v] = rank[v] + {3'd0, precedes[pair(u, v)]};
        else if (u > v)
          rank[v] = rank[v] + {3'd0, !precedes[pair(v, u)]};
      end
    end
  end

  assign upper = 4'd8 - {2'd0, trim};

  always_ff @(posedge clk_rank) begin
    for (int v = 0; v < 9; v++)
      keep[v] <= (rank[v] >= {2'd0, trim}) && (rank[v] <= upper);
    keep_trim <= trim;
  end

  always_ff @(posedge clk_rank) begin
    if (reset) begin
      keep_valid <= 1'b0;
      keep_last  <= 1'b0;
    end
    else begin
      keep_valid <= compare_valid;
      keep_last  <= compare_last;
    end
  end

  assign busy = compare_valid || keep_valid;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Ranks form a permutation, so their sum is 36.
  logic [5:0] rank_total;

  always_comb begin
    rank_total = 6'd0;
    for (int v = 0; v < 9; v++)
      rank_total = rank_total + {2'd0, rank[v]};
  end

  always_ff @(posedge clk_rank) begin
    if (!reset && compare_valid)
      assert (rank_total == 6'd36);
  end

endmodule
