// ============================================================================
// bp_top.sv    Baroque-BP backprojector top level
// ============================================================================

module bp_top #(
  parameter int NUM_ENGINES   = 6,
  parameter int ENGINE_CHAINS = 4,
  parameter int TOP_CHAINS    = 8,
  parameter int SCAN_CHAINS   = NUM_ENGINES * ENGINE_CHAINS + TOP_CHAINS,
  parameter int STATION_FIRST = NUM_ENGINES / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_cfg,
  input  logic                   rst_cfg_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI4 master read
  output logic [39:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,

  // AXI4 master write
  output logic [39:0]            m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [255:0]           m_axi_wdata,
  output logic [31:0]            m_axi_wstrb,
  output logic                   m_axi_wlast,
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  input  logic [1:0]             m_axi_bresp,
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,

  // AXI4-Lite slave
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   irq
);

  // The hold threshold leaves FIFO room for the 9 voxels that still arrive
  // after vox_hold is set at a far engine: tap, engine input, two more
  // post-SRAM advances, the output register's last load, tap, station and
  // collector input registers.
  localparam int ADDRESS_QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH          = 16;
  localparam int HOLD_THRESHOLD      = 7;
  localparam int FAR_ENGINES         = NUM_ENGINES - STATION_FIRST;
  localparam int END_SETTLE_CYCLES   = 5;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic main_reset_n;
  logic cfg_reset_n;
  logic abort;
  logic engine_reset_n;
  logic reads_drained;
  logic writes_drained;

  bp_reset_control reset_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_cfg           (clk_cfg),
    .rst_cfg_n         (rst_cfg_n),
    .transfers_drained (reads_drained && writes_drained),
    .main_reset_n      (main_reset_n),
    .cfg_reset_n       (cfg_reset_n),
    .abort             (abort),
    .engine_reset_n    (engine_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  logic         start_toggle;
  logic         start_acknowledge;
  logic         main_busy;
  logic [3:0]   event_flags;
  logic [34:0]  command_base;
  logic [19:0]  command_count;
  logic [15:0]  row_length;
  logic [1:0]   trim;
  logic [215:0] steps;
  logic [143:0] weights;

  bp_regfile #(
    .NUM_ENGINES (NUM_ENGINES)
  ) regfile (
    .clk_cfg           (clk_cfg),
    .cfg_reset_n       (cfg_reset_n),
    .main_reset_n      (main_reset_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .start_toggle      (start_toggle),
    .start_acknowledge (start_acknowledge),
    .main_busy         (main_busy),
    .event_flags       (event_flags),
    .command_base      (command_base),
    .command_count     (command_count),
    .row_length        (row_length),
    .trim              (trim),
    .steps             (steps),
    .weights           (weights)
  );

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------

  logic job_start;
  logic job_active;
  logic loader_idle;
  logic rows_idle;
  logic collector_idle;
  logic command_error;
  logic read_error;
  logic write_error;

  logic [NUM_ENGINES-1:0] engine_busy;

  bp_job_control #(
    .NUM_ENGINES       (NUM_ENGINES),
    .END_SETTLE_CYCLES (END_SETTLE_CYCLES)
  ) job_control (
    .clk               (clk),
    .main_reset_n      (main_reset_n),
    .cfg_reset_n       (cfg_reset_n),
    .abort             (abort),
    .start_toggle      (start_toggle),
    .start_acknowledge (start_acknowledge),
    .loader_idle       (loader_idle),
    .rows_idle         (rows_idle),
    .engine_busy       (engine_busy),
    .collector_idle    (collector_idle),
    .command_error     (command_error),
    .read_error        (read_error),
    .write_error       (write_error),
    .job_start         (job_start),
    .job_active        (job_active),
    .main_busy         (main_busy),
    .event_flags       (event_flags)
  );

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] tile_select;
  logic [1:0]             tile_kind;
  logic [2:0]             tile_engine;
  logic [11:0]            tile_index;
  logic [255:0]           tile_data;
  logic [NUM_ENGINES-1:0] header_taken;
  logic [NUM_ENGINES-1:0] row_done;
  logic [NUM_ENGINES-1:0] row_push;
  logic [34:0]            row_address;

  bp_loader #(
    .NUM_ENGINES         (NUM_ENGINES),
    .ADDRESS_QUEUE_DEPTH (ADDRESS_QUEUE_DEPTH)
  ) loader (
    .clk           (clk),
    .scan_en       (scan_en),
    .main_reset_n  (main_reset_n),
    .abort         (abort),
    .job_start     (job_start),
    .job_active    (job_active),
    .loader_idle   (loader_idle),
    .reads_drained (reads_drained),
    .command_error (command_error),
    .read_error    (read_error),
    .command_base  (command_base),
    .command_count (command_count),
    .row_length    (row_length),
    .trim          (trim),
    .steps         (steps),
    .weights       (weights),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .tile_select   (tile_select),
    .tile_kind     (tile_kind),
    .tile_engine   (tile_engine),
    .tile_index    (tile_index),
    .tile_data     (tile_data),
    .header_taken  (header_taken),
    .row_done      (row_done),
    .rows_idle     (rows_idle),
    .row_push      (row_push),
    .row_address   (row_address)
  );

  // ---------------------------------------------------------------------------
  // Collector
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0]    result_valid;
  logic [16*NUM_ENGINES-1:0] result_data;
  logic [NUM_ENGINES-1:0]    result_last;
  logic                      vox_hold;

  bp_collector #(
    .NUM_ENGINES         (NUM_ENGINES),
    .ADDRESS_QUEUE_DEPTH (ADDRESS_QUEUE_DEPTH),
    .FIFO_DEPTH          (FIFO_DEPTH),
    .HOLD_THRESHOLD      (HOLD_THRESHOLD)
  ) collector (
    .clk            (clk),
    .scan_en        (scan_en),
    .main_reset_n   (main_reset_n),
    .abort          (abort),
    .vox_valid      (result_valid),
    .vox_data       (result_data),
    .vox_last       (result_last),
    .row_push       (row_push),
    .row_address    (row_address),
    .row_done       (row_done),
    .vox_hold       (vox_hold),
    .collector_idle (collector_idle),
    .writes_drained (writes_drained),
    .write_error    (write_error),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready)
  );

  // ---------------------------------------------------------------------------
  // Mid-strip station
  // ---------------------------------------------------------------------------

  // One hop from the west block to the far engines' taps does not close, so
  // the tile bus and the result returns of the engines from STATION_FIRST on
  // pass a station in the corridor. Both paths then take 5 cycles there.
  logic [FAR_ENGINES-1:0]    station_select;
  logic [1:0]                station_kind;
  logic [2:0]                station_engine;
  logic [11:0]               station_index;
  logic [255:0]              station_data;
  logic [NUM_ENGINES-1:0]    tap_vox_valid;
  logic [16*NUM_ENGINES-1:0] tap_vox_data;
  logic [NUM_ENGINES-1:0]    tap_vox_last;
  logic [NUM_ENGINES-1:0]    tap_stat_busy;
  logic [NUM_ENGINES-1:0]    tap_stat_hdr_taken;

  bp_station #(
    .ENGINES (FAR_ENGINES)
  ) station (
    .clk                (clk),
    .scan_en            (scan_en),
    .main_reset_n       (main_reset_n),
    .tile_select        (tile_select[NUM_ENGINES-1:STATION_FIRST]),
    .tile_kind          (tile_kind),
    .tile_engine        (tile_engine),
    .tile_index         (tile_index),
    .tile_data          (tile_data),
    .station_select     (station_select),
    .station_kind       (station_kind),
    .station_engine     (station_engine),
    .station_index      (station_index),
    .station_data       (station_data),
    .tap_vox_valid      (tap_vox_valid[NUM_ENGINES-1:STATION_FIRST]),
    .tap_vox_data       (tap_vox_data[16*NUM_ENGINES-1:16*STATION_FIRST]),
    .tap_vox_last       (tap_vox_last[NUM_ENGINES-1:STATION_FIRST]),
    .tap_stat_busy      (tap_stat_busy[NUM_ENGINES-1:STATION_FIRST]),
    .tap_stat_hdr_taken (tap_stat_hdr_taken[NUM_ENGINES-1:STATION_FIRST]),
    .vox_valid          (result_valid[NUM_ENGINES-1:STATION_FIRST]),
    .vox_data           (result_data[16*NUM_ENGINES-1:16*STATION_FIRST]),
    .vox_last           (result_last[NUM_ENGINES-1:STATION_FIRST]),
    .stat_busy          (engine_busy[NUM_ENGINES-1:STATION_FIRST]),
    .stat_hdr_taken     (header_taken[NUM_ENGINES-1:STATION_FIRST])
  );

  assign result_valid[STATION_FIRST-1:0]      = tap_vox_valid[STATION_FIRST-1:0];
  assign result_data[16*STATION_FIRST-1:0]    = tap_vox_data[16*STATION_FIRST-1:0];
  assign result_last[STATION_FIRST-1:0]       = tap_vox_last[STATION_FIRST-1:0];
  assign engine_busy[STATION_FIRST-1:0]       = tap_stat_busy[STATION_FIRST-1:0];
  assign header_taken[STATION_FIRST-1:0]      = tap_stat_hdr_taken[STATION_FIRST-1:0];

  // ---------------------------------------------------------------------------
  // Engine scan chains
  // ---------------------------------------------------------------------------

  // Each engine chain passes one register in every column from the west
  // block to its engine and one in every column on its way back, so no scan
  // wire is longer than an engine pitch and every engine scan pin has a
  // register right below it. Element [column][engine] is the stage of that
  // engine's chains in that column.
  logic [ENGINE_CHAINS-1:0] scan_inbound  [NUM_ENGINES][NUM_ENGINES];
  logic [ENGINE_CHAINS-1:0] scan_outbound [NUM_ENGINES][NUM_ENGINES];

  // ---------------------------------------------------------------------------
  // Engines and their taps
  // ---------------------------------------------------------------------------

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : engine_column
    logic         column_select;
    logic [1:0]   column_kind;
    logic [2:0]   column_engine;
    logic [11:0]  column_index;
    logic [255:0] column_data;
    logic         engine_rst_n;
    logic         engine_tile_valid;
    logic [1:0]   engine_tile_kind;
    logic [2:0]   engine_tile_engine;
    logic [11:0]  engine_tile_index;
    logic [255:0] engine_tile_data;
    logic         engine_vox_hold;
    logic         engine_vox_valid;
    logic [15:0]  engine_vox_data;
    logic         engine_vox_last;
    logic         engine_stat_busy;
    logic         engine_stat_hdr_taken;
    logic [ENGINE_CHAINS-1:0] engine_scan_in;
    logic [ENGINE_CHAINS-1:0] engine_scan_out;

    if (engine < STATION_FIRST) begin : near
      assign column_select = tile_select[engine];
      assign column_kind   = tile_kind;
      assign column_engine = tile_engine;
      assign column_index  = tile_index;
      assign column_data   = tile_data;
    end else begin : far
      assign column_select = station_select[engine-STATION_FIRST];
      assign column_kind   = station_kind;
      assign column_engine = station_engine;
      assign column_index  = station_index;
      assign column_data   = station_data;
    end

    bp_tap tap (
      .clk                   (clk),
      .scan_en               (scan_en),
      .reset_in_n            (engine_reset_n),
      .tile_select           (column_select),
      .tile_kind             (column_kind),
      .tile_engine           (column_engine),
      .tile_index            (column_index),
      .tile_data             (column_data),
      .hold_in               (vox_hold),
      .engine_rst_n          (engine_rst_n),
      .engine_tile_valid     (engine_tile_valid),
      .engine_tile_kind      (engine_tile_kind),
      .engine_tile_engine    (engine_tile_engine),
      .engine_tile_index     (engine_tile_index),
      .engine_tile_data      (engine_tile_data),
      .engine_vox_hold       (engine_vox_hold),
      .engine_vox_valid      (engine_vox_valid),
      .engine_vox_data       (engine_vox_data),
      .engine_vox_last       (engine_vox_last),
      .engine_stat_busy      (engine_stat_busy),
      .engine_stat_hdr_taken (engine_stat_hdr_taken),
      .vox_valid             (tap_vox_valid[engine]),
      .vox_data              (tap_vox_data[16*engine +: 16]),
      .vox_last              (tap_vox_last[engine]),
      .stat_busy             (tap_stat_busy[engine]),
      .stat_hdr_taken        (tap_stat_hdr_taken[engine])
    );

    bp_engine engine_core (
      .clk            (clk),
      .rst_n          (engine_rst_n),
      .engine_id      (3'(engine)),
      .tile_valid     (engine_tile_valid),
      .tile_kind      (engine_tile_kind),
      .tile_engine    (engine_tile_engine),
      .tile_index     (engine_tile_index),
      .tile_data      (engine_tile_data),
      .vox_hold       (engine_vox_hold),
      .vox_valid      (engine_vox_valid),
      .vox_data       (engine_vox_data),
      .vox_last       (engine_vox_last),
      .stat_busy      (engine_stat_busy),
      .stat_hdr_taken (engine_stat_hdr_taken),
      .scan_en        (scan_en),
      .scan_in        (engine_scan_in),
      .scan_out       (engine_scan_out)
    );

    // Scan stages of this engine and of every engine east of it
    for (genvar chain_engine = engine; chain_engine < NUM_ENGINES; chain_engine++) begin : scan_column
      logic [ENGINE_CHAINS-1:0] inbound_in;
      logic [ENGINE_CHAINS-1:0] outbound_in;

      if (engine == 0) begin : west
        assign inbound_in = scan_in[ENGINE_CHAINS*chain_engine +: ENGINE_CHAINS];
      end else begin : from_west
        assign inbound_in = scan_inbound[engine-1][chain_engine];
      end

      if (chain_engine == engine) begin : own
        assign outbound_in = engine_scan_out;
      end else begin : from_east
        assign outbound_in = scan_outbound[engine+1][chain_engine];
      end

      bp_scan_stage #(
        .WIDTH (ENGINE_CHAINS)
      ) inbound_stage (
        .clk (clk),
        .d   (inbound_in),
        .q   (scan_inbound[engine][chain_engine])
      );

      bp_scan_stage #(
        .WIDTH (ENGINE_CHAINS)
      ) outbound_stage (
        .clk (clk),
        .d   (outbound_in),
        .q   (scan_outbound[engine][chain_engine])
      );
    end

    assign engine_scan_in = scan_inbound[engine][engine];
    assign scan_out[ENGINE_CHAINS*engine +: ENGINE_CHAINS] = scan_outbound[0][engine];
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
