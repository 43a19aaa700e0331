// ============================================================================
// bp_divider.sv    Rounded division of the weighted sum
// ============================================================================

module bp_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [35:0] sum,
  input  logic [19:0] weight_sum,
  input  logic        sum_valid,
  input  logic        sum_last,
  output logic [15:0] quotient,
  output logic        quotient_valid,
  output logic        quotient_last,
  output logic        busy
);

  localparam int STAGES = 8;

  logic clk_divide;

  bp_clock_gate u_gate_divide (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .clk_gated (clk_divide)
  );

  // ==========================================================================
  // Numerator and divisor multiples
  // ==========================================================================

  // The numerator is 2|S| + W and the divisor 2W. For a negative S,
  // 2|S| is formed as 2(~S) + 2 to fold the negation into one adder.
  logic        negative;
  logic [36:0] numerator;
  logic [22:0] weight_six;

  assign negative   = sum[35];
  assign numerator  = {sum ^ {36{negative}}, negative} + 37'(weight_sum) + 37'(negative);
  assign weight_six = (23'(weight_sum) << 2) + (23'(weight_sum) << 1);

  // ==========================================================================
  // Division pipeline
  // ==========================================================================

  // Each stage holds the partial remainder below 2W, and a shift register
  // whose upper bits are numerator bits still to enter and whose lower bits
  // are quotient digits.
  logic [STAGES-1:0][20:0] remainder;
  logic [STAGES:0][15:0]   shift;
  logic [STAGES-1:0][19:0] weight;
  logic [STAGES-1:0][22:0] weight_triple;
  logic [STAGES:0]       stage_negative;
  logic [STAGES:0]       stage_zero;
  logic [STAGES:0]       stage_valid;
  logic [STAGES:0]       stage_last;

  always_ff @(posedge clk_divide) begin
    remainder[0]      <= numerator[36:16];
    shift[0]          <= numerator[15:0];
    weight[0]         <= weight_sum;
    weight_triple[0]  <= weight_six;
    stage_negative[0] <= negative;
    stage_zero[0]     <= (weight_sum == 20'd0);
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [22:0] partial;
    logic [23:0] less_one;
    logic [23:0] less_two;
    logic [23:0] less_three;
    logic [1:0]  digit;
    logic [20:0] next_remainder;

    assign partial    = {remainder[k], shift[k][15:14]};
    assign less_one   = {1'b0, partial} - {3'd0, weight[k], 1'b0};
    assign less_two   = {1'b0, partial} - {2'd0, weight[k], 2'b0};
    assign less_three = {1'b0, partial} - {1'b0, weight_triple[k]};

    always_comb begin
      if (!less_three[23]) begin
        digit          = 2'd3;
        next_remainder = less_three[20:0];
      end
      else if (!less_two[23]) begin
        digit          = 2'd2;
        next_remainder = less_two[20:0];
      end
      else if (!less_one[23]) begin
        digit          = 2'd1;
        next_remainder = less_one[20:0];
      end
      else begin
        digit          = 2'd0;
        next_remainder = partial[20:0];
      end
    end

    always_ff @(posedge clk_divide) begin
      shift[k+1]          <= {shift[k][13:0], digit};
      stage_negative[k+1] <= stage_negative[k];
      stage_zero[k+1]     <= stage_zero[k];
    end

    if (k < STAGES - 1) begin : g_carry
      always_ff @(posedge clk_divide) begin
        remainder[k+1]     <= next_remainder;
        weight[k+1]        <= weight[k];
        weight_triple[k+1] <= weight_triple[k];
      end
    end

    always_ff @(posedge clk_divide) begin
      if (!reset && stage_valid[k] && !stage_zero[k])
        assert (remainder[k] < {weight[k], 1'b0});
    end
  end

  always_ff @(posedge clk_divide) begin
    if (reset) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-1:0], sum_valid};
      stage_last  <= {stage_last[STAGES-1:0], sum_last};
    end
  end

  // ==========================================================================
  // Sign
  // ==========================================================================

  logic [15:0] magnitude;

  assign magnitude      = shift[STAGES];
  assign quotient       = stage_zero[STAGES] ? 16'd0 : stage_negative[STAGES] ? 16'd0 - magnitude : magnitude;
  assign quotient_valid = stage_valid[STAGES];
  assign quotient_last  = stage_last[STAGES];
  assign busy           = |stage_valid;

endmodule
