// ============================================================================
// bp_carry_save_tree.sv    Carry-save reduction of rows to two
// ============================================================================

module bp_carry_save_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 36
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of levels of three-to-two compressors
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];

      assign level_rows[level+1][2*group]   = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = rows_after(level + 1); row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
