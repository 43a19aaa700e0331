// ============================================================================
// bp_engine_tb.sv    Self-checking engine testbench
// ============================================================================

module bp_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] ENGINE       = 3'd3;
  localparam int         RESET_CYCLES = 16;
  localparam int         WATCHDOG     = 100000;
  localparam int         ERROR_LIMIT  = 10;

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  real   period_ns;
  string test_name;
  int    cycle;

  logic         clk   = 1'b0;
  logic         rst_n = 1'b0;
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

  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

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

  int unsigned seed;

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = next_random();
    return data;
  endfunction

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors;

  task automatic report_error(string message);
    errors++;
    $display("ERROR %s at cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in test %s, stopped at the limit", errors, test_name);
      $fatal(1, "error limit");
    end
  endtask

  // ==========================================================================
  // Tile image and configuration
  // ==========================================================================

  int sample_table [9][769];
  int view_step    [9];
  int view_weight  [9];
  int trim;
  int row_length;

  // Views with full-range noise, ties, extremes, a flat view and a ramp, so
  // that every trim keeps and drops different views.
  task automatic build_image();
    for (int v = 0; v < 9; v++)
      for (int n = 0; n <= 768; n++)
        case (v)
          0, 1:    sample_table[v][n] = int'($signed(16'(next_random())));
          2, 3:    sample_table[v][n] = int'(random_below(7)) - 3;
          4:       sample_table[v][n] = (n % 2 == 0) ? 32767 : -32768;
          5:       sample_table[v][n] = -5;
          6:       sample_table[v][n] = 40 * n - 15000;
          default: sample_table[v][n] = int'(random_below(4001)) - 2000;
        endcase
  endtask

  function automatic logic [63:0] image_word(int view, int address);
    logic [63:0] word;
    for (int j = 0; j < 4; j++)
      word[16*j +: 16] = 16'(sample_table[view][3*address + j]);
    return word;
  endfunction

  task automatic choose_steps(int length);
    for (int v = 0; v < 9; v++)
      view_step[v] = int'(random_below(1 << 17)) - (1 << 16);
    view_step[8] = 1 << 21;
    row_length   = length;
  endtask

  task automatic choose_weights(int trim_value);
    for (int v = 0; v < 9; v++)
      view_weight[v] = int'(random_below(65536));
    view_weight[2] = 0;
    trim           = trim_value;
  endtask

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
      coordinate   = int'((longint'(start[v]) + longint'(k) * longint'(view_step[v])) & 64'hFF_FFFF);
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

  // Inputs change at the falling edge and the monitors sample at the rising
  // edge, so neither races the engine's pin registers. With junk_fields set,
  // every cycle without a beat carries random kind, engine, index and data,
  // which the engine must ignore while tile_valid is 0. Otherwise the fields
  // keep the last beat, as a tap holds them.
  bit junk_fields;
  int hold_percent;

  task automatic next_cycle();
    vox_hold = (hold_percent > 0) && (random_below(100) < hold_percent);
    @(negedge clk);
  endtask

  task automatic bus_idle();
    tile_valid = 1'b0;
    if (junk_fields) begin
      tile_kind   = 2'(next_random());
      tile_engine = 3'(next_random());
      tile_index  = 12'(next_random());
      tile_data   = random_beat();
    end
    next_cycle();
  endtask

  task automatic send_beat(logic [1:0] kind, logic [2:0] engine, logic [11:0] index, logic [255:0] data);
    tile_valid  = 1'b1;
    tile_kind   = kind;
    tile_engine = engine;
    tile_index  = index;
    tile_data   = data;
    next_cycle();
  endtask

  task automatic send_tile_beat(int beat);
    logic [255:0] data;
    int           word;
    for (int j = 0; j < 4; j++) begin
      word = 4 * beat + j;
      data[64*j +: 64] = image_word(word % 9, word / 9);
    end
    send_beat(2'd0, ENGINE, {4'((4 * beat) % 9), 8'((4 * beat) / 9)}, data);
  endtask

  task automatic send_steps();
    logic [255:0] data;
    data = '0;
    for (int v = 0; v < 9; v++)
      data[24*v +: 24] = 24'(view_step[v]);
    data[231:216] = 16'(row_length);
    send_beat(2'd2, 3'(next_random()), 12'(next_random()), data);
  endtask

  task automatic send_weights();
    logic [255:0] data;
    data = '0;
    for (int v = 0; v < 9; v++)
      data[16*v +: 16] = 16'(view_weight[v]);
    data[145:144] = 2'(trim);
    send_beat(2'd3, 3'(next_random()), 12'(next_random()), data);
  endtask

  // Every sixth beat is followed by an idle cycle.
  task automatic load_tiles();
    for (int b = 0; b < 576; b++) begin
      send_tile_beat(b);
      if (b % 6 == 5)
        bus_idle();
    end
  endtask

  // ==========================================================================
  // Rows and scoreboard
  // ==========================================================================

  int expected_value [$];
  bit expected_last  [$];
  int expected_row   [$];
  int expected_index [$];
  int credit;
  int headers_sent;
  int pulses_seen;
  int voxels_seen;
  int rows_sent;

  // Outputs are judged once the power-on reset has acted. While quiet is
  // set, the engine must present no voxel, no pulse and no busy.
  bit checking;
  bit quiet;

  task automatic send_row(int start [9]);
    logic [255:0] data;
    for (int k = 0; k <= row_length; k++) begin
      expected_value.push_back(reference_voxel(start, k));
      expected_last.push_back(k == row_length);
      expected_row.push_back(rows_sent);
      expected_index.push_back(k);
    end
    data = '0;
    for (int v = 0; v < 9; v++)
      data[24*v +: 24] = 24'(start[v]);
    credit--;
    headers_sent++;
    rows_sent++;
    quiet = 1'b0;
    send_beat(2'd1, ENGINE, 12'(next_random()), data);
  endtask

  task automatic send_random_row();
    int start [9];
    for (int v = 0; v < 9; v++)
      start[v] = int'(random_below(780 << 14));
    send_row(start);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking && quiet) begin
      if (vox_valid || vox_last || stat_hdr_taken || stat_busy)
        report_error($sformatf("outputs active in or after reset: valid %0d last %0d pulse %0d busy %0d",
                               vox_valid, vox_last, stat_hdr_taken, stat_busy));
    end
    else if (checking) begin
      if (stat_hdr_taken) begin
        pulses_seen++;
        credit++;
        if (pulses_seen > headers_sent)
          report_error($sformatf("header pulse %0d for %0d headers", pulses_seen, headers_sent));
      end
      if (vox_last && !vox_valid)
        report_error("vox_last without vox_valid");
      if (vox_valid) begin
        voxels_seen++;
        if (expected_value.size() == 0) begin
          report_error($sformatf("voxel %0d not expected", $signed(vox_data)));
        end
        else begin
          if (int'($signed(vox_data)) != expected_value[0] || vox_last != expected_last[0])
            report_error($sformatf("row %0d voxel %0d is %0d last %0d, expected %0d last %0d",
                                   expected_row[0], expected_index[0], $signed(vox_data), vox_last,
                                   expected_value[0], expected_last[0]));
          void'(expected_value.pop_front());
          void'(expected_last.pop_front());
          void'(expected_row.pop_front());
          void'(expected_index.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Back-to-back monitor
  // ==========================================================================

  bit window_open;
  int window_voxels;
  int window_first;
  int window_last;

  always @(posedge clk) begin
    if (window_open && vox_valid) begin
      if (window_voxels == 0)
        window_first = cycle;
      window_last = cycle;
      window_voxels++;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_idle();
    int still;
    still = 0;
    while (still < 8) begin
      bus_idle();
      still = (stat_busy || expected_value.size() != 0) ? 0 : still + 1;
    end
  endtask

  // The first reset cycle carries a tile beat or a header for this engine
  // when asked. The reset is taken at the second edge after rst_n falls,
  // and the outputs are clear from the third. Voxels and pulses seen before
  // then still belong to the abandoned rows.
  typedef enum int {
    EDGE_IDLE,
    EDGE_WRITE,
    EDGE_HEADER
  } reset_edge_t;

  task automatic reset_engine(reset_edge_t edge_beat);
    rst_n = 1'b0;
    case (edge_beat)
      EDGE_WRITE:  send_tile_beat(int'(random_below(576)));
      EDGE_HEADER: send_random_row();
      default:     bus_idle();
    endcase
    hold_percent = 0;
    bus_idle();
    quiet = 1'b1;
    bus_idle();
    $display("INFO %s: reset after %0d voxels, %0d abandoned", test_name, voxels_seen,
             expected_value.size());
    expected_value.delete();
    expected_last.delete();
    expected_row.delete();
    expected_index.delete();
    for (int c = 3; c < RESET_CYCLES; c++)
      bus_idle();
    rst_n = 1'b1;
    bus_idle();
    credit       = 1;
    headers_sent = 0;
    pulses_seen  = 0;
  endtask

  task automatic check_end();
    wait_idle();
    repeat (8)
      bus_idle();
    if (expected_value.size() != 0)
      report_error($sformatf("%0d voxels missing", expected_value.size()));
    if (pulses_seen != headers_sent)
      report_error($sformatf("%0d header pulses for %0d headers", pulses_seen, headers_sent));
  endtask

  task automatic configure(int length, int trim_value);
    choose_steps(length);
    choose_weights(trim_value);
    send_steps();
    bus_idle();
    send_weights();
  endtask

  // A header goes out whenever the waiting slot is free. Other cycles carry
  // a tile beat for this engine at the given rate, or no beat.
  task automatic send_rows(int count, int write_percent);
    int last_row;
    last_row = rows_sent + count;
    while (rows_sent < last_row) begin
      if (credit > 0)
        send_random_row();
      else if (random_below(100) < write_percent)
        send_tile_beat(int'(random_below(576)));
      else
        bus_idle();
    end
  endtask

  // ==========================================================================
  // Test bus
  // ==========================================================================

  // Random fields in every cycle without a beat, among them steps beats with
  // other lengths and tile writes to this engine, all with tile_valid at 0.
  // Rows must come out exact, and back to back while nothing holds them.
  task automatic test_bus();
    junk_fields = 1'b1;
    configure(23, 1);
    load_tiles();
    repeat (20)
      bus_idle();

    window_open   = 1'b1;
    window_voxels = 0;
    send_rows(10, 0);
    wait_idle();
    window_open = 1'b0;
    $display("INFO bus: %0d voxels in %0d cycles", window_voxels, window_last - window_first + 1);
    if (window_voxels != 10 * (row_length + 1) || window_last - window_first + 1 != window_voxels)
      report_error($sformatf("%0d voxels in %0d cycles, expected %0d back to back", window_voxels,
                             window_last - window_first + 1, 10 * (row_length + 1)));

    configure(40, 3);
    hold_percent = 25;
    send_rows(4, 0);
    hold_percent = 0;
    check_end();
  endtask

  // ==========================================================================
  // Test write
  // ==========================================================================

  // Tile beats for this engine in mid-row rewrite the resident image, so
  // every voxel keeps its value. A write takes the SRAM port for its cycle
  // and only delays the reads.
  task automatic test_write();
    junk_fields = 1'b0;
    configure(23, 2);
    load_tiles();

    send_rows(6, 25);
    hold_percent = 20;
    send_rows(6, 25);
    repeat (30) begin
      if (random_below(3) == 0)
        send_tile_beat(int'(random_below(576)));
      else
        bus_idle();
    end
    hold_percent = 0;
    check_end();
  endtask

  // ==========================================================================
  // Test reset
  // ==========================================================================

  // rst_n alone for its minimum length in mid-row, with voxels in flight, a
  // waiting header, a hold and a tile write at the edge, and then in the
  // cycle of a header to an idle engine. The tiles stay resident, and the
  // first beat after each reset comes in the cycle after rst_n rises, as the
  // tap delivers it.
  task automatic test_reset();
    junk_fields = 1'b0;
    configure(39, 1);
    load_tiles();

    hold_percent = 15;
    send_rows(3, 0);
    repeat (12)
      bus_idle();
    hold_percent = 100;
    repeat (3)
      bus_idle();
    reset_engine(EDGE_WRITE);

    configure(16, 3);
    send_rows(3, 0);
    check_end();

    reset_engine(EDGE_HEADER);
    configure(30, 0);
    send_rows(2, 0);
    check_end();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    seed          = 32'h2545_F491;
    errors        = 0;
    cycle         = 0;
    credit        = 1;
    headers_sent  = 0;
    pulses_seen   = 0;
    voxels_seen   = 0;
    rows_sent     = 0;
    checking      = 1'b0;
    quiet         = 1'b1;
    window_open   = 1'b0;
    window_voxels = 0;
    window_first  = 0;
    window_last   = 0;
    junk_fields   = 1'b0;
    hold_percent  = 0;

    rst_n       = 1'b0;
    vox_hold    = 1'b0;
    tile_valid  = 1'b0;
    tile_kind   = 2'd0;
    tile_engine = 3'd0;
    tile_index  = 12'd0;
    tile_data   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "bus";
    build_image();

    // Power-on reset at its minimum length
    repeat (2)
      @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    case (test_name)
      "bus":   test_bus();
      "write": test_write();
      "reset": test_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $fatal(1, "unknown test");
      end
    endcase

    $display("INFO %s: %0d rows, %0d voxels, %0d cycles", test_name, rows_sent, voxels_seen, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    repeat (WATCHDOG)
      @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", WATCHDOG, test_name);
    $fatal(1, "watchdog");
  end

endmodule
