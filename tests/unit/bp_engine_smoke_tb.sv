// ============================================================================
// bp_engine_smoke_tb.sv    Engine unit smoke testbench
// ============================================================================

module bp_engine_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] ENGINE = 3'd5;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tile_valid;
  logic [1:0]   tile_kind;
  logic [2:0]   tile_engine;
  logic [11:0]  tile_index;
  logic [255:0] tile_data;
  logic         vox_valid;
  logic [15:0]  vox_data;
  logic         vox_last;
  logic         vox_hold;
  logic         stat_busy;
  logic         stat_hdr_taken;
  logic [3:0]   scan_out;

  always #0.5 clk = !clk;

  bp_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .engine_id      (ENGINE),
    .tile_valid     (tile_valid),
    .tile_kind      (tile_kind),
    .tile_engine    (tile_engine),
    .tile_index     (tile_index),
    .tile_data      (tile_data),
    .vox_valid      (vox_valid),
    .vox_data       (vox_data),
    .vox_last       (vox_last),
    .vox_hold       (vox_hold),
    .stat_busy      (stat_busy),
    .stat_hdr_taken (stat_hdr_taken),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    int unsigned value;
    value = next_random();
    return (value >> 8) % limit;
  endfunction

  // ==========================================================================
  // Tile image and configuration
  // ==========================================================================

  int sample_table [9][769];
  int view_step    [9];
  int view_weight  [9];
  int trim;
  int row_length;

  function automatic logic [63:0] image_word(int view, int address);
    logic [63:0] word;
    for (int j = 0; j < 4; j++)
      word[16*j +: 16] = 16'(sample_table[view][3*address + j]);
    return word;
  endfunction

  // ==========================================================================
  // Reference voxel
  // ==========================================================================

  function automatic int reference_voxel(int start [9], int k);
    int          x [9];
    int          rank;
    longint      sum;
    longint      weight_sum;
    longint      magnitude;
    longint      quotient;
    int unsigned coordinate;
    int          integer_part;
    int          fraction;
    int          s0;
    int          s1;

    for (int v = 0; v < 9; v++) begin
      coordinate   = (start[v] + k * view_step[v]) & 32'hFF_FFFF;
      integer_part = int'(coordinate >> 14);
      fraction     = int'(coordinate & 32'h3FFF);
      if (integer_part >= 768) begin
        x[v] = 0;
      end
      else begin
        s0   = sample_table[v][integer_part];
        s1   = sample_table[v][integer_part + 1];
        x[v] = s0 + (((s1 - s0) * fraction + 8192) >>> 14);
      end
    end

    sum        = 0;
    weight_sum = 0;
    for (int v = 0; v < 9; v++) begin
      rank = 0;
      for (int u = 0; u < 9; u++)
        if (x[u] < x[v] || (x[u] == x[v] && u < v))
          rank++;
      if (rank >= trim && rank <= 8 - trim) begin
        sum        += longint'(view_weight[v]) * longint'(x[v]);
        weight_sum += longint'(view_weight[v]);
      end
    end

    if (weight_sum == 0)
      return 0;
    magnitude = (sum < 0) ? -sum : sum;
    quotient  = (2 * magnitude + weight_sum) / (2 * weight_sum);
    return (sum < 0) ? -int'(quotient) : int'(quotient);
  endfunction

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  task automatic send_beat(logic [1:0] kind, logic [2:0] engine, logic [11:0] index, logic [255:0] data);
    tile_valid  <= 1'b1;
    tile_kind   <= kind;
    tile_engine <= engine;
    tile_index  <= index;
    tile_data   <= data;
    @(posedge clk);
    tile_valid  <= 1'b0;
    tile_kind   <= 2'(next_random());
    tile_engine <= 3'(next_random());
    tile_data   <= {8{next_random()}};
  endtask

  task automatic send_tile_beat(int beat, logic [2:0] engine);
    logic [255:0] data;
    int           word;
    for (int j = 0; j < 4; j++) begin
      word = 4 * beat + j;
      data[64*j +: 64] = image_word(word % 9, word / 9);
    end
    send_beat(2'd0, engine, {4'((4 * beat) % 9), 8'((4 * beat) / 9)}, data);
  endtask

  task automatic send_steps();
    logic [255:0] data;
    data = '0;
    for (int v = 0; v < 9; v++)
      data[24*v +: 24] = 24'(view_step[v]);
    data[231:216] = 16'(row_length);
    send_beat(2'd2, 3'd0, 12'd0, data);
  endtask

  task automatic send_weights();
    logic [255:0] data;
    data = '0;
    for (int v = 0; v < 9; v++)
      data[16*v +: 16] = 16'(view_weight[v]);
    data[145:144] = 2'(trim);
    send_beat(2'd3, 3'd0, 12'd0, data);
  endtask

  // ==========================================================================
  // Rows and scoreboard
  // ==========================================================================

  int expected_value [$];
  bit expected_last  [$];
  int credit;
  int headers_sent;
  int pulses_seen;
  int voxels_seen;
  int errors;

  task automatic send_row(int start [9]);
    logic [255:0] data;
    while (credit == 0)
      @(posedge clk);
    credit--;
    for (int k = 0; k <= row_length; k++) begin
      expected_value.push_back(reference_voxel(start, k));
      expected_last.push_back(k == row_length);
    end
    data = '0;
    for (int v = 0; v < 9; v++)
      data[24*v +: 24] = 24'(start[v]);
    send_beat(2'd1, ENGINE, 12'd0, data);
    headers_sent++;
  endtask

  task automatic send_random_row();
    int start [9];
    for (int v = 0; v < 9; v++)
      start[v] = int'(next_random() & 32'hFF_FFFF);
    send_row(start);
  endtask

  // Sends a header in this cycle without waiting for the credit. The caller
  // sends it only when the waiting slot is free.
  task automatic send_scheduled_row();
    logic [255:0] data;
    int           start [9];
    credit--;
    data = '0;
    for (int v = 0; v < 9; v++) begin
      start[v]         = int'(next_random() & 32'hFF_FFFF);
      data[24*v +: 24] = 24'(start[v]);
    end
    for (int k = 0; k <= row_length; k++) begin
      expected_value.push_back(reference_voxel(start, k));
      expected_last.push_back(k == row_length);
    end
    send_beat(2'd1, ENGINE, 12'd0, data);
    headers_sent++;
  endtask

  always @(posedge clk) begin
    if (rst_n && stat_hdr_taken) begin
      pulses_seen++;
      credit++;
    end
    if (rst_n && vox_valid) begin
      voxels_seen++;
      if (expected_value.size() == 0) begin
        $display("SMOKE error: voxel %0d not expected", $signed(vox_data));
        errors++;
      end
      else begin
        if ($signed(vox_data) != expected_value[0] || vox_last != expected_last[0]) begin
          $display("SMOKE error: voxel %0d: got %0d last %0d, expected %0d last %0d", voxels_seen,
                   $signed(vox_data), vox_last, expected_value[0], expected_last[0]);
          errors++;
        end
        void'(expected_value.pop_front());
        void'(expected_last.pop_front());
      end
    end
  end

  // ==========================================================================
  // Hold generator and hold latency check
  // ==========================================================================

  // A voxel may follow the edge that samples vox_hold by at most three
  // cycles, so none is seen five edges after the testbench drove it. Each
  // tile write in that window delays the freeze by one more cycle.
  int         hold_percent;
  logic       hold_force;
  logic [4:0] hold_history;
  logic [5:0] write_history;

  always @(posedge clk) begin
    hold_history  <= {hold_history[3:0], vox_hold};
    write_history <= {write_history[4:0], tile_valid && tile_kind == 2'd0 && tile_engine == ENGINE};
    if (rst_n && hold_history[4] && write_history == '0 && vox_valid) begin
      $display("SMOKE error: voxel presented five cycles after hold");
      errors++;
    end
    vox_hold <= ((hold_percent > 0) && (random_below(100) < hold_percent)) || hold_force;
  end

  // ==========================================================================
  // Throughput monitor
  // ==========================================================================

  int  first_cycle;
  int  last_cycle;
  int  cycle;
  int  window_voxels;
  bit  window_open;

  always @(posedge clk) begin
    cycle++;
    if (window_open && vox_valid) begin
      if (window_voxels == 0)
        first_cycle = cycle;
      last_cycle = cycle;
      window_voxels++;
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = (stat_busy || expected_value.size() != 0) ? 0 : quiet + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int rows_sent;

  initial begin
    int start [9];

    rst_n        = 1'b0;
    tile_valid   = 1'b0;
    tile_kind    = 2'd0;
    tile_engine  = 3'd0;
    tile_index   = 12'd0;
    tile_data    = '0;
    vox_hold     = 1'b0;
    hold_percent = 0;
    hold_force   = 1'b0;
    hold_history = '0;
    write_history = '0;
    credit       = 1;
    errors       = 0;

    // Tile content with ties, extremes and a flat view
    for (int v = 0; v < 9; v++)
      for (int n = 0; n <= 768; n++) begin
        case (v)
          0, 1, 2: sample_table[v][n] = int'($signed(16'(next_random() >> 4)));
          3, 4:    sample_table[v][n] = int'(random_below(9)) - 4;
          5:       sample_table[v][n] = (n % 2 == 0) ? 32767 : -32768;
          6:       sample_table[v][n] = 2;
          default: sample_table[v][n] = int'(random_below(2001)) - 1000;
        endcase
      end

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Configuration and tile load, with beats for another engine between
    for (int v = 0; v < 9; v++) begin
      view_step[v]   = int'(random_below(1 << 16)) - (1 << 15);
      view_weight[v] = int'(random_below(65536));
    end
    view_step[8] = -(1 << 20);
    row_length   = 23;
    trim         = 1;
    send_steps();
    send_weights();
    for (int b = 0; b < 576; b++) begin
      send_tile_beat(b, ENGINE);
      if (b % 97 == 0)
        send_beat(2'd0, ENGINE + 3'd1, 12'(b), {8{next_random()}});
    end
    send_beat(2'd1, ENGINE - 3'd1, 12'd0, {8{next_random()}});

    // Back-to-back rows without hold, throughput measured
    window_open = 1'b1;
    for (int r = 0; r < 8; r++) begin
      send_random_row();
      rows_sent++;
    end
    wait_idle();
    window_open = 1'b0;
    $display("SMOKE throughput: %0d voxels in %0d cycles", window_voxels, last_cycle - first_cycle + 1);
    if (window_voxels != last_cycle - first_cycle + 1) begin
      $display("SMOKE error: back-to-back rows left bubbles");
      errors++;
    end

    // Rows under random hold
    hold_percent = 35;
    for (int r = 0; r < 8; r++) begin
      send_random_row();
      rows_sent++;
    end
    wait_idle();

    // Hold with tile rewrites of identical content in mid-row
    for (int r = 0; r < 4; r++) begin
      send_random_row();
      rows_sent++;
      repeat (5 + r) @(posedge clk);
      for (int b = 0; b < 3; b++)
        send_tile_beat(int'(random_below(576)), ENGINE);
    end
    wait_idle();

    // Long hold in mid-row
    hold_percent = 0;
    send_random_row();
    rows_sent++;
    repeat (14) @(posedge clk);
    hold_percent = 100;
    repeat (40) @(posedge clk);
    hold_percent = 0;
    wait_idle();

    // Full trim, zero weights and coordinates at the tile edge
    trim = 3;
    view_weight[2] = 0;
    view_weight[5] = 65535;
    send_weights();
    for (int v = 0; v < 9; v++)
      start[v] = (767 << 14) + int'(random_below(1 << 14));
    send_row(start);
    rows_sent++;
    wait_idle();
    trim = 0;
    for (int v = 0; v < 9; v++)
      view_weight[v] = 0;
    send_weights();
    send_random_row();
    rows_sent++;
    wait_idle();

    // One-voxel rows back to back under hold
    for (int v = 0; v < 9; v++)
      view_weight[v] = int'(random_below(4));
    trim = 2;
    send_weights();
    row_length = 0;
    send_steps();
    hold_percent = 20;
    for (int r = 0; r < 12; r++) begin
      send_random_row();
      rows_sent++;
    end
    hold_percent = 0;
    wait_idle();

    // Rows of two and then of one voxel back to back. A header on the bus
    // in cycle c is taken in cycle c + 2 by an idle engine, so the next
    // header follows after as many cycles as the row has voxels. A length
    // change needs a steps beat between the two headers.
    window_voxels = 0;
    window_open   = 1'b1;
    for (int r = 0; r < 7; r++) begin
      if (r == 0 || r == 3) begin
        row_length = (r == 0) ? 1 : 0;
        send_steps();
      end
      else if (row_length == 1) begin
        @(posedge clk);
      end
      send_scheduled_row();
      rows_sent++;
    end
    wait_idle();
    window_open = 1'b0;
    $display("SMOKE short rows: %0d voxels in %0d cycles", window_voxels, last_cycle - first_cycle + 1);
    if (window_voxels != 10 || last_cycle - first_cycle + 1 != 10) begin
      $display("SMOKE error: short rows left bubbles");
      errors++;
    end

    // A second header follows a row of one or two voxels back to back, and
    // a one- or two-cycle hold or a tile write stops the issue stage near
    // the end of that row. Stall k reaches the row control in cycle k + 2,
    // and the first row ends in cycle 2 + length.
    for (int length = 1; length <= 2; length++) begin
      row_length = length - 1;
      send_steps();
      for (int stall = 1; stall <= 5; stall++)
        for (int kind = 0; kind < 3; kind++) begin
          for (int k = 0; k < 8; k++) begin
            hold_force <= (kind < 2) && (k >= stall) && (k <= stall + kind);
            if (k == 0 || k == length) begin
              send_scheduled_row();
              rows_sent++;
            end
            else if (kind == 2 && k == stall)
              send_tile_beat(int'(random_below(576)), ENGINE);
            else
              @(posedge clk);
          end
          hold_force <= 1'b0;
          wait_idle();
        end
    end

    repeat (10) @(posedge clk);
    if (pulses_seen != headers_sent) begin
      $display("SMOKE error: %0d header pulses for %0d headers", pulses_seen, headers_sent);
      errors++;
    end
    if (expected_value.size() != 0) begin
      $display("SMOKE error: %0d voxels missing", expected_value.size());
      errors++;
    end
    $display("SMOKE rows %0d voxels %0d pulses %0d", rows_sent, voxels_seen, pulses_seen);
    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL %0d errors", errors);
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #200000;
    $display("SMOKE FAIL watchdog");
    $finish;
  end

endmodule
