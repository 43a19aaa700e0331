// ============================================================================
// scan_flush.sv    Shift clock, patterns and judgement of every chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS         = 4,
  parameter int PATTERN_LENGTH = 256,
  parameter int MAX_CYCLES     = 8192
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // 100 MHz shift clock
  initial begin
    clk     = 1'b0;
    scan_in = '0;
  end

  always #5 clk = !clk;

  // ---------------------------------------------------------------------------
  // Expected chains
  // ---------------------------------------------------------------------------

  int lengths   [CHAINS];
  int inverters [CHAINS];
  int traced    [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    int    whole;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot read %s", path);
    for (int index = 0; index < CHAINS; index++)
      lengths[index] = -1;
    while ($fscanf(file, "%d %d %d %d", chain, length, inverted, whole) == 4) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "SCAN FAIL chain %0d in %s, the testbench has %0d", chain, path, CHAINS);
      lengths[chain]   = length;
      inverters[chain] = inverted;
      traced[chain]    = whole;
      longest          = (length > longest) ? length : longest;
    end
    $fclose(file);
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain gets its own pseudo-random sequence, so a chain that is
  // shorter, longer or crossed with another misses it.
  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  logic [30:0]       sequence_state [CHAINS];

  initial begin
    int   cycles;
    int   failures;
    int   errors;
    int   unknowns;
    int   first_error;
    logic expected;
    logic seen;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] < 0)
        $fatal(1, "SCAN FAIL chain %0d has no length", chain);
      sequence_state[chain] = 31'h1234567 + 31'(chain * 7919);
    end
    cycles = longest + PATTERN_LENGTH;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL chains of %0d flops exceed the testbench", longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = sequence_state[chain][30] ^ sequence_state[chain][27];
        sequence_state[chain] = {sequence_state[chain][29:0], pattern[cycle][chain]};
      end
      scan_in = pattern[cycle];
    end

    // Every flop inverts, since the scan flop has only QN.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors      = 0;
      unknowns    = 0;
      first_error = -1;
      for (int cycle = lengths[chain]; cycle < lengths[chain] + PATTERN_LENGTH; cycle++) begin
        expected = pattern[cycle - lengths[chain]][chain] ^ ((lengths[chain] + inverters[chain]) % 2 == 1);
        seen     = observed[cycle][chain];
        if ($isunknown(seen))
          unknowns++;
        else if (seen !== expected)
          errors++;
        if (seen !== expected && first_error < 0)
          first_error = cycle - lengths[chain];
      end
      if (errors == 0 && unknowns == 0 && traced[chain] == 1) begin
        $display("SCAN chain %0d PASS %0d flops, %0d bits shifted through", chain, lengths[chain], PATTERN_LENGTH);
      end else begin
        failures++;
        if (traced[chain] == 1)
          $display("SCAN chain %0d FAIL %0d flops, %0d wrong and %0d unknown of %0d bits, first at bit %0d",
                   chain, lengths[chain], errors, unknowns, PATTERN_LENGTH, first_error);
        else
          $display("SCAN chain %0d FAIL %0d flops expected, not whole in the database, %0d wrong and %0d unknown of %0d bits",
                   chain, lengths[chain], errors, unknowns, PATTERN_LENGTH);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "broken scan chains");
    end
  end

endmodule
