// ============================================================================
// bp_view_lane.sv    Stepper, tile SRAM and interpolator of one view
// ============================================================================

module bp_view_lane #(
  parameter int VIEW = 0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Issue
  input  logic               issue_enable,
  input  logic               take,
  input  logic [23:0]        start,
  input  logic [23:0]        step,
  input  logic               slot_valid,

  // Tile write
  input  logic               write_strobe,
  input  logic [11:0]        write_index,
  input  logic [255:0]       write_data,

  // Stages after the SRAM
  input  logic               post_enable,
  input  logic               read_valid,
  output logic        [15:0] sample
);

  logic clk_issue;
  logic clk_post;

  bp_clock_gate u_gate_issue (
    .clk       (clk),
    .enable    (issue_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_issue)
  );

  bp_clock_gate u_gate_post (
    .clk       (clk),
    .enable    (post_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_post)
  );

  // ==========================================================================
  // Coordinate stepper
  // ==========================================================================

  logic [23:0] coordinate;

  always_ff @(posedge clk_issue) begin
    if (take)
      coordinate <= start;
    else
      coordinate <= coordinate + step;
  end

  // ==========================================================================
  // Word and lane split
  // ==========================================================================

  // i * 683 >> 11 equals i / 3 for every i below 1024.
  logic [9:0]  integer_part;
  logic [19:0] third;
  logic [7:0]  read_address;
  logic [1:0]  integer_low;
  logic [13:0] issue_fraction;
  logic        issue_outside;

  assign integer_part = coordinate[23:14];
  assign third        = integer_part * 10'd683;

  always_ff @(posedge clk_issue) begin
    read_address   <= third[18:11];
    integer_low    <= integer_part[1:0];
    issue_fraction <= coordinate[13:0];
    issue_outside  <= integer_part[9] && integer_part[8];
  end

  // ==========================================================================
  // Tile write port
  // ==========================================================================

  logic [3:0]  write_view;
  logic [7:0]  write_base;
  logic [3:0]  word_offset;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  assign write_view  = write_index[11:8];
  assign write_base  = write_index[7:0];
  assign word_offset = (VIEW >= write_view) ? 4'(VIEW - write_view) : 4'(VIEW + 9 - write_view);

  assign write_enable  = write_strobe && (word_offset < 4'd4);
  assign write_address = (VIEW < write_view) ? write_base + 8'd1 : write_base;
  assign write_word    = write_data[64 * word_offset[1:0] +: 64];

  // ==========================================================================
  // View SRAM
  // ==========================================================================

  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [63:0] ram_data;

  assign ram_enable  = write_enable || slot_valid;
  assign ram_address = write_enable ? write_address : read_address;

  bp_view_ram u_ram (
    .clk   (clk),
    .ce    (ram_enable),
    .we    (write_enable),
    .addr  (ram_address),
    .wdata (write_word),
    .rdata (ram_data)
  );

  // ==========================================================================
  // Access mirror
  // ==========================================================================

  // (i + word) mod 4 equals i mod 3, since 3 * word is -word modulo 4.
  logic [1:0]  access_lane;
  logic [13:0] access_fraction;
  logic        access_outside;
  logic        access_enable;
  logic        access_write;

  always_ff @(posedge clk) begin
    access_lane     <= integer_low + read_address[1:0];
    access_fraction <= issue_fraction;
    access_outside  <= issue_outside;
    access_enable   <= ram_enable;
    access_write    <= write_enable;
  end

  // ==========================================================================
  // SRAM output register
  // ==========================================================================

  logic [63:0] word;
  logic [1:0]  word_lane;
  logic [13:0] word_fraction;
  logic        word_outside;

  always_ff @(posedge clk_post) begin
    word          <= ram_data;
    word_lane     <= access_lane;
    word_fraction <= access_fraction;
    word_outside  <= access_outside;
  end

  // ==========================================================================
  // Lane select
  // ==========================================================================

  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [15:0] base_sample;
  logic signed [16:0] difference;
  logic        [13:0] select_fraction;

  assign near = word_outside        ? 16'sd0 :
                (word_lane == 2'd2) ? word[47:32] :
                (word_lane == 2'd1) ? word[31:16] :
                                      word[15:0];
  assign far  = word_outside        ? 16'sd0 :
                (word_lane == 2'd2) ? word[63:48] :
                (word_lane == 2'd1) ? word[47:32] :
                                      word[31:16];

  always_ff @(posedge clk_post) begin
    base_sample     <= near;
    difference      <= 17'(far) - 17'(near);
    select_fraction <= word_fraction;
  end

  // ==========================================================================
  // Fraction multiply
  // ==========================================================================

  // The sum s0 * 2^14 + (s1 - s0) * f + 8192 is reduced to two rows here and
  // added in the next stage, modulo 2^30, which keeps the voxel bits 29:14.
  // Sign bits enter inverted and the constant row takes back their weights,
  // so no row is sign-extended. The rounding constant fills bit 13 of the
  // s0 row, which is otherwise zero.
  localparam logic [29:0] SIGN_CORRECTION = 30'h2001_0000;

  logic [15:0][29:0] multiply_rows;
  logic [29:0]       multiply_sum;
  logic [29:0]       multiply_carry;

  always_comb begin
    for (int j = 0; j < 14; j++)
      multiply_rows[j] = 30'({!(select_fraction[j] && difference[16]),
                              select_fraction[j] ? difference[15:0] : 16'd0}) << j;
    multiply_rows[14] = {!base_sample[15], base_sample[14:0], 14'h2000};
    multiply_rows[15] = SIGN_CORRECTION;
  end

  bp_carry_save_tree #(
    .ROWS  (16),
    .WIDTH (30)
  ) u_multiply_tree (
    .rows  (multiply_rows),
    .sum   (multiply_sum),
    .carry (multiply_carry)
  );

  logic [29:0] product_sum;
  logic [29:0] product_carry;

  always_ff @(posedge clk_post) begin
    product_sum   <= multiply_sum;
    product_carry <= multiply_carry;
  end

  // ==========================================================================
  // Round and add
  // ==========================================================================

  logic [29:0] interpolated;

  assign interpolated = product_sum + product_carry;

  always_ff @(posedge clk_post)
    sample <= interpolated[29:14];

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk_post) begin
    if (!reset && read_valid)
      assert (access_enable && !access_write);
  end

endmodule
