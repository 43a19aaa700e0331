// ============================================================================
// bp_top.sv    Baroque-BP backprojector top level
// ============================================================================

module bp_top #(
  parameter int NUM_ENGINES   = 6,
  parameter int ENGINE_CHAINS = 4,
  parameter int TOP_CHAINS    = 8,
  parameter int SCAN_CHAINS   = NUM_ENGINES * ENGINE_CHAINS + TOP_CHAINS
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

  // The hold threshold leaves FIFO room for the 8 voxels that still arrive
  // after vox_hold is set: tap, engine input, two more post-SRAM advances,
  // the output register's last load, tap and collector input registers.
  localparam int ADDRESS_QUEUE_DEPTH = 4;
  localparam int FIFO_DEPTH          = 16;
  localparam int HOLD_THRESHOLD      = 8;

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
    .NUM_ENGINES (NUM_ENGINES)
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
  // Engines and their taps
  // ---------------------------------------------------------------------------

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : engine_column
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

    bp_tap tap (
      .clk                   (clk),
      .scan_en               (scan_en),
      .reset_in_n            (engine_reset_n),
      .tile_select           (tile_select[engine]),
      .tile_kind             (tile_kind),
      .tile_engine           (tile_engine),
      .tile_index            (tile_index),
      .tile_data             (tile_data),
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
      .vox_valid             (result_valid[engine]),
      .vox_data              (result_data[16*engine +: 16]),
      .vox_last              (result_last[engine]),
      .stat_busy             (engine_busy[engine]),
      .stat_hdr_taken        (header_taken[engine])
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
      .scan_in        (scan_in[ENGINE_CHAINS*engine +: ENGINE_CHAINS]),
      .scan_out       (scan_out[ENGINE_CHAINS*engine +: ENGINE_CHAINS])
    );
  end

  // The top's own chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
