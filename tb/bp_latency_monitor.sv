// ============================================================================
// bp_latency_monitor.sv    Tile bus, result and hold latency checks
// ============================================================================

module bp_latency_monitor #(
  parameter int NUM_ENGINES   = 6,
  parameter int STATION_FIRST = NUM_ENGINES / 2,
  parameter int NUM_VIEWS     = 9,
  parameter int WRITE_LIMIT   = 5
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   main_reset_n,
  input  logic                   abort,

  // R data register
  input  logic                   payload_valid,
  input  logic [NUM_ENGINES-1:0] payload_select,

  // Loader output register
  input  logic [NUM_ENGINES-1:0] tile_select,
  input  logic [1:0]             tile_kind,
  input  logic [2:0]             tile_engine,
  input  logic [11:0]            tile_index,
  input  logic [255:0]           tile_data,

  // Header credit return
  input  logic [NUM_ENGINES-1:0] header_taken
);

  localparam int WINDOW = WRITE_LIMIT + 1;

  // ---------------------------------------------------------------------------
  // Judging window
  // ---------------------------------------------------------------------------

  // Nothing is judged before both reset ports have been high at an edge,
  // because the registers start from random values.
  logic ports_released = 1'b0;
  logic top_released;

  always @(posedge clk) begin
    if (reset_control.rst_n && reset_control.rst_cfg_n)
      ports_released <= 1'b1;
  end

  assign top_released = ports_released && !scan_en && main_reset_n && !abort;

  // ---------------------------------------------------------------------------
  // Hold age
  // ---------------------------------------------------------------------------

  // Count of cycles that vox_hold has been 1 without a break, 1 in the cycle
  // after the edge that set it.
  int hold_age;

  always_ff @(posedge clk) begin
    if (!top_released || !collector.vox_hold)
      hold_age <= 0;
    else if (hold_age < 1000)
      hold_age <= hold_age + 1;
  end

  // ---------------------------------------------------------------------------
  // Engine columns
  // ---------------------------------------------------------------------------

  // A near column has the tap alone on the tile bus and on the result
  // return, a far column the station and the tap.
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : column
    localparam int HOPS        = (engine < STATION_FIRST) ? 1 : 2;
    localparam int TILE_WRITE  = HOPS + 3;
    localparam int RESULT      = HOPS + 1;
    localparam int ROUND_TRIP  = HOPS + 7;

    // Misses of each check
    int tile_bus_misses     = 0;
    int tile_write_misses   = 0;
    int write_limit_misses  = 0;
    int result_misses       = 0;
    int status_misses       = 0;
    int hold_misses         = 0;
    int round_trip_misses   = 0;

    // Column signals
    logic                 released;
    logic                 judged;
    logic [WINDOW-1:0]    released_history;
    logic [NUM_VIEWS-1:0] view_write;
    logic                 sram_write;
    logic                 collector_valid;
    logic [15:0]          collector_data;
    logic                 collector_last;

    assign released        = top_released && engine_column[engine].engine_rst_n;
    assign judged          = released && (&released_history);
    assign collector_valid = collector.lane[engine].collector_lane.input_valid;
    assign collector_data  = collector.lane[engine].collector_lane.input_data;
    assign collector_last  = collector.lane[engine].collector_lane.input_last;

    for (genvar view = 0; view < NUM_VIEWS; view++) begin : view_port
      assign view_write[view] = engine_column[engine].engine_core.g_view[view].u_lane.u_ram.ce
                             && engine_column[engine].engine_core.g_view[view].u_lane.u_ram.we;
    end

    assign sram_write = |view_write;

    // Source histories, element [n] from n + 1 cycles earlier
    logic         select_history [HOPS];
    logic [1:0]   kind_history   [HOPS];
    logic [2:0]   engine_history [HOPS];
    logic [11:0]  index_history  [HOPS];
    logic [255:0] data_history   [HOPS];
    logic         beat_history   [TILE_WRITE-1];
    logic         valid_history  [RESULT];
    logic [15:0]  voxel_history  [RESULT];
    logic         last_history   [RESULT];
    logic         busy_history   [HOPS];
    logic         taken_history  [HOPS];
    logic         hold_history;

    always_ff @(posedge clk) begin
      released_history <= {released_history[WINDOW-2:0], released};
      select_history[0] <= tile_select[engine];
      kind_history[0]   <= tile_kind;
      engine_history[0] <= tile_engine;
      index_history[0]  <= tile_index;
      data_history[0]   <= tile_data;
      beat_history[0]   <= payload_valid && payload_select[engine];
      valid_history[0]  <= engine_column[engine].engine_vox_valid;
      voxel_history[0]  <= engine_column[engine].engine_vox_data;
      last_history[0]   <= engine_column[engine].engine_vox_valid && engine_column[engine].engine_vox_last;
      busy_history[0]   <= engine_column[engine].engine_stat_busy;
      taken_history[0]  <= engine_column[engine].engine_stat_hdr_taken;
      hold_history      <= collector.vox_hold;
      for (int stage = 1; stage < TILE_WRITE - 1; stage++)
        beat_history[stage] <= beat_history[stage-1];
      for (int stage = 1; stage < HOPS; stage++) begin
        select_history[stage] <= select_history[stage-1];
        kind_history[stage]   <= kind_history[stage-1];
        engine_history[stage] <= engine_history[stage-1];
        index_history[stage]  <= index_history[stage-1];
        data_history[stage]   <= data_history[stage-1];
        busy_history[stage]   <= busy_history[stage-1];
        taken_history[stage]  <= taken_history[stage-1];
      end
      for (int stage = 1; stage < RESULT; stage++) begin
        valid_history[stage] <= valid_history[stage-1];
        voxel_history[stage] <= voxel_history[stage-1];
        last_history[stage]  <= last_history[stage-1];
      end
    end

    // -------------------------------------------------------------------------
    // Tile bus, loader output register to the engine pins
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
      if (judged) begin
        assert (engine_column[engine].engine_tile_valid == select_history[HOPS-1]
                && (!engine_column[engine].engine_tile_valid
                    || (engine_column[engine].engine_tile_kind == kind_history[HOPS-1]
                        && engine_column[engine].engine_tile_engine == engine_history[HOPS-1]
                        && engine_column[engine].engine_tile_index == index_history[HOPS-1]
                        && engine_column[engine].engine_tile_data == data_history[HOPS-1])))
        else begin
          tile_bus_misses++;
          $error("LATENCY tile bus of engine %0d: the beat at the engine pins is not the loader output of %0d cycles before",
                 engine, HOPS);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Tile write, R data register to the SRAM write
    // -------------------------------------------------------------------------

    // The SRAM write enable is seen one cycle before the edge that writes,
    // so a beat loaded TILE_WRITE edges earlier is at history stage
    // TILE_WRITE - 2.
    always @(posedge clk) begin
      if (judged) begin
        assert (sram_write == beat_history[TILE_WRITE-2])
        else begin
          tile_write_misses++;
          $error("LATENCY tile write of engine %0d: SRAM write %0b, R data register payload beat %0d cycles before %0b",
                 engine, sram_write, TILE_WRITE, beat_history[TILE_WRITE-2]);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Tile write limit of the farthest engine
    // -------------------------------------------------------------------------

    // Bit n of waiting is a beat loaded into the R data register n cycles
    // ago whose SRAM write has not been seen, and late counts the beats that
    // passed the limit unwritten. An SRAM write retires a late beat first,
    // else the oldest waiting one. A beat still waiting at age
    // WRITE_LIMIT - 1 has missed its write edge.
    if (engine == NUM_ENGINES - 1) begin : farthest
      logic [WRITE_LIMIT-1:0] waiting;
      logic [WRITE_LIMIT-1:0] aged;
      logic [WRITE_LIMIT-1:0] retired;
      int                     late;

      always_comb begin
        aged    = {waiting[WRITE_LIMIT-2:0], payload_valid && payload_select[engine]};
        retired = aged;
        if (sram_write && late == 0)
          for (int age = 0; age < WRITE_LIMIT; age++)
            if (aged[age] && (aged >> (age + 1)) == '0)
              retired[age] = 1'b0;
      end

      always @(posedge clk) begin
        if (!released) begin
          waiting <= '0;
          late    <= 0;
        end else begin
          waiting <= retired;
          late    <= late - int'(sram_write && late != 0) + int'(retired[WRITE_LIMIT-1]);
          assert (!retired[WRITE_LIMIT-1])
          else begin
            write_limit_misses++;
            $error("LATENCY tile write limit: a beat for engine %0d has no SRAM write within %0d cycles of the R data register",
                   engine, WRITE_LIMIT);
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Results, engine output register to the collector input register
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
      if (judged) begin
        assert (collector_valid == valid_history[RESULT-1]
                && collector_last == last_history[RESULT-1]
                && (!collector_valid || collector_data == voxel_history[RESULT-1]))
        else begin
          result_misses++;
          $error("LATENCY result of engine %0d: the collector input register does not hold the engine output of %0d cycles before",
                 engine, RESULT);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Status, engine output register to the loader and job control
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
      if (judged) begin
        assert (header_taken[engine] == taken_history[HOPS-1]
                && job_control.engine_busy[engine] == busy_history[HOPS-1])
        else begin
          status_misses++;
          $error("LATENCY status of engine %0d: stat_hdr_taken or stat_busy did not arrive in %0d cycles",
                 engine, HOPS);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Hold, collector to the engine pin and back
    // -------------------------------------------------------------------------

    // Every tap takes vox_hold in one hop. With the hold set at edge 0, the
    // last voxel leaves the collector input register for the FIFO at edge
    // ROUND_TRIP, so the register holds no voxel once the hold is
    // ROUND_TRIP cycles old.
    always @(posedge clk) begin
      if (judged) begin
        assert (engine_column[engine].engine_vox_hold == hold_history)
        else begin
          hold_misses++;
          $error("LATENCY hold of engine %0d: vox_hold at the engine pin is not the collector's of 1 cycle before", engine);
        end
        assert (!(collector_valid && hold_age >= ROUND_TRIP))
        else begin
          round_trip_misses++;
          $error("LATENCY hold round trip of engine %0d: a voxel is written to the FIFO %0d edges after vox_hold was set, limit %0d",
                 engine, hold_age + 1, ROUND_TRIP);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Summary
    // -------------------------------------------------------------------------

    final begin
      if (tile_bus_misses + tile_write_misses + write_limit_misses + result_misses + status_misses
          + hold_misses + round_trip_misses != 0)
        $display("LATENCY engine %0d misses: tile_bus %0d tile_write %0d write_limit %0d result %0d status %0d hold %0d round_trip %0d",
                 engine, tile_bus_misses, tile_write_misses, write_limit_misses, result_misses, status_misses,
                 hold_misses, round_trip_misses);
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Attachment
// ---------------------------------------------------------------------------

// The monitor is bound into bp_loader, which is a module of its own only in
// the RTL. A bench built on the flat netlists therefore leaves it out,
// together with its references to the RTL's internal names. STATION_FIRST
// keeps its default of NUM_ENGINES / 2, because bp_loader does not carry the
// top's parameter.
bind bp_loader bp_latency_monitor #(
  .NUM_ENGINES (NUM_ENGINES)
) latency_monitor (
  .clk            (clk),
  .scan_en        (scan_en),
  .main_reset_n   (main_reset_n),
  .abort          (abort),
  .payload_valid  (read_is_payload),
  .payload_select (slot_select),
  .tile_select    (tile_select),
  .tile_kind      (tile_kind),
  .tile_engine    (tile_engine),
  .tile_index     (tile_index),
  .tile_data      (tile_data),
  .header_taken   (header_taken)
);
