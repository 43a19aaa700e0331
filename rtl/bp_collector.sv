// ============================================================================
// bp_collector.sv    Result collector, AXI4 write master
// ============================================================================

module bp_collector #(
  parameter int NUM_ENGINES         = 8,
  parameter int ADDRESS_QUEUE_DEPTH = 4,
  parameter int FIFO_DEPTH          = 16,
  parameter int HOLD_THRESHOLD      = 8,
  parameter int WRITE_LIMIT         = 32
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      main_reset_n,
  input  logic                      abort,

  // Results from the taps
  input  logic [NUM_ENGINES-1:0]    vox_valid,
  input  logic [16*NUM_ENGINES-1:0] vox_data,
  input  logic [NUM_ENGINES-1:0]    vox_last,

  // Row addresses from the loader
  input  logic [NUM_ENGINES-1:0]    row_push,
  input  logic [34:0]               row_address,

  output logic [NUM_ENGINES-1:0]    row_done,
  output logic                      vox_hold,
  output logic                      collector_idle,
  output logic                      writes_drained,
  output logic                      write_error,

  // AXI4 write
  output logic [39:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic [2:0]                m_axi_awsize,
  output logic [1:0]                m_axi_awburst,
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [255:0]              m_axi_wdata,
  output logic [31:0]               m_axi_wstrb,
  output logic                      m_axi_wlast,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready
);

  localparam int ENGINE_WIDTH = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;
  localparam int WRITE_WIDTH  = $clog2(WRITE_LIMIT + 1);

  logic clear;

  assign clear = !main_reset_n || abort;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] pack_complete;
  logic [NUM_ENGINES-1:0] pack_direct;
  logic [NUM_ENGINES-1:0] beat_valid;
  logic [NUM_ENGINES-1:0] take_pack;
  logic [NUM_ENGINES-1:0] take_beat;
  logic [NUM_ENGINES-1:0] hold_request;
  logic [NUM_ENGINES-1:0] lane_idle;
  logic [255:0]           pack_data    [NUM_ENGINES];
  logic [15:0]            pack_mask    [NUM_ENGINES];
  logic [34:0]            pack_address [NUM_ENGINES];
  logic [255:0]           beat_data    [NUM_ENGINES];
  logic [15:0]            beat_mask    [NUM_ENGINES];
  logic [34:0]            beat_address [NUM_ENGINES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : lane
    bp_collector_lane #(
      .FIFO_DEPTH          (FIFO_DEPTH),
      .HOLD_THRESHOLD      (HOLD_THRESHOLD),
      .ADDRESS_QUEUE_DEPTH (ADDRESS_QUEUE_DEPTH)
    ) collector_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .main_reset_n  (main_reset_n),
      .clear         (clear),
      .vox_valid     (vox_valid[engine]),
      .vox_data      (vox_data[16*engine +: 16]),
      .vox_last      (vox_last[engine]),
      .row_push      (row_push[engine]),
      .row_address   (row_address),
      .take_pack     (take_pack[engine]),
      .take_beat     (take_beat[engine]),
      .pack_complete (pack_complete[engine]),
      .pack_direct   (pack_direct[engine]),
      .pack_data     (pack_data[engine]),
      .pack_mask     (pack_mask[engine]),
      .pack_address  (pack_address[engine]),
      .beat_valid    (beat_valid[engine]),
      .beat_data     (beat_data[engine]),
      .beat_mask     (beat_mask[engine]),
      .beat_address  (beat_address[engine]),
      .row_done      (row_done[engine]),
      .hold_request  (hold_request[engine]),
      .lane_idle     (lane_idle[engine])
    );
  end

  always_ff @(posedge clk) begin
    if (clear)
      vox_hold <= 1'b0;
    else
      vox_hold <= |hold_request;
  end

  // ---------------------------------------------------------------------------
  // Source selection
  // ---------------------------------------------------------------------------

  // Full beats in beat registers go first, in turn from the engine after the
  // last one served. Only when none waits does a packing register go straight
  // to the write data register.
  logic [ENGINE_WIDTH-1:0] turn;
  logic [ENGINE_WIDTH-1:0] chosen;
  logic                    any_beat;
  logic                    any_pack;
  logic [NUM_ENGINES-1:0]  candidates;

  assign any_beat   = |beat_valid;
  assign any_pack   = |pack_complete;
  assign candidates = any_beat ? beat_valid : pack_complete;

  always_comb begin
    chosen = turn;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--)
      if (candidates[engine])
        chosen = ENGINE_WIDTH'(engine);
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--)
      if (candidates[engine] && ENGINE_WIDTH'(engine) >= turn)
        chosen = ENGINE_WIDTH'(engine);
  end

  logic [NUM_ENGINES-1:0] select_beat;
  logic [NUM_ENGINES-1:0] select_pack;
  logic [255:0]           lane_data;
  logic [15:0]            lane_mask;
  logic [34:0]            lane_address;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : select
    assign select_beat[engine] = any_beat && chosen == ENGINE_WIDTH'(engine);
    assign select_pack[engine] = !any_beat && chosen == ENGINE_WIDTH'(engine);
  end

  // One-hot AND-OR selection
  always_comb begin
    lane_data    = '0;
    lane_mask    = '0;
    lane_address = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      lane_data    = lane_data    | ({256{select_beat[engine]}} & beat_data[engine])
                                  | ({256{select_pack[engine]}} & pack_data[engine]);
      lane_mask    = lane_mask    | ({16{select_beat[engine]}} & beat_mask[engine])
                                  | ({16{select_pack[engine]}} & pack_mask[engine]);
      lane_address = lane_address | ({35{select_beat[engine]}} & beat_address[engine])
                                  | ({35{select_pack[engine]}} & pack_address[engine]);
    end
  end

  // ---------------------------------------------------------------------------
  // Write data register and spare
  // ---------------------------------------------------------------------------

  logic                   address_valid;
  logic                   data_valid;
  logic                   spare_valid;
  logic                   write_free;
  logic                   lane_load;
  logic                   write_load;
  logic                   spare_load;
  logic [WRITE_WIDTH-1:0] writes_outstanding;
  logic                   write_clock;
  logic                   spare_clock;
  logic [255:0]           spare_data;
  logic [15:0]            spare_mask;
  logic [34:0]            spare_address;
  logic [15:0]            write_mask;
  logic [34:0]            write_address;

  // A beat leaves its lane whenever the spare register is empty, decided from
  // registered state alone. The handshakes only steer it into the write data
  // register, or into the spare while the write data register is still held,
  // so wready and awready reach load enables and nothing else.
  assign write_free = (!address_valid || m_axi_awready) && (!data_valid || m_axi_wready);
  assign lane_load  = !spare_valid && (any_beat || any_pack) && !clear && writes_outstanding != WRITE_WIDTH'(WRITE_LIMIT);
  assign write_load = write_free && ((spare_valid && !clear) || lane_load);
  assign spare_load = lane_load && !write_free;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : take
    assign take_beat[engine] = lane_load && select_beat[engine];
    assign take_pack[engine] = lane_load && select_pack[engine];
  end

  always_ff @(posedge clk) begin
    if (clear)
      turn <= '0;
    else if (lane_load)
      turn <= (chosen == ENGINE_WIDTH'(NUM_ENGINES - 1)) ? '0 : chosen + 1'b1;
  end

  bp_clock_gate spare_gate (
    .clk       (clk),
    .enable    (spare_load || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data    <= lane_data;
    spare_mask    <= lane_mask;
    spare_address <= lane_address;
  end

  // An abort drops the spare beat, as it drops the beats still in the lanes.
  always_ff @(posedge clk) begin
    if (clear)
      spare_valid <= 1'b0;
    else if (spare_load)
      spare_valid <= 1'b1;
    else if (write_free)
      spare_valid <= 1'b0;
  end

  bp_clock_gate write_gate (
    .clk       (clk),
    .enable    (write_load || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (write_clock)
  );

  always_ff @(posedge write_clock) begin
    m_axi_wdata   <= spare_valid ? spare_data    : lane_data;
    write_mask    <= spare_valid ? spare_mask    : lane_mask;
    write_address <= spare_valid ? spare_address : lane_address;
  end

  // An address and data pair in progress is completed even during an abort.
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
    end else if (write_load) begin
      address_valid <= 1'b1;
      data_valid    <= 1'b1;
    end else begin
      if (m_axi_awready)
        address_valid <= 1'b0;
      if (m_axi_wready)
        data_valid <= 1'b0;
    end
  end

  assign m_axi_awvalid = address_valid && main_reset_n;
  assign m_axi_wvalid  = data_valid && main_reset_n;

  always_comb begin
    for (int voxel = 0; voxel < 16; voxel++)
      m_axi_wstrb[2*voxel +: 2] = {2{write_mask[voxel]}};
  end

  assign m_axi_awaddr  = {write_address, 5'd0};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wlast   = 1'b1;

  // ---------------------------------------------------------------------------
  // Write responses
  // ---------------------------------------------------------------------------

  assign m_axi_bready = main_reset_n;

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      writes_outstanding <= '0;
    else
      writes_outstanding <= writes_outstanding + WRITE_WIDTH'(write_load) - WRITE_WIDTH'(m_axi_bvalid);
  end

  assign write_error    = m_axi_bvalid && m_axi_bresp != 2'd0 && main_reset_n && !abort;
  assign writes_drained = !address_valid && !data_valid && !spare_valid && writes_outstanding == '0;
  assign collector_idle = &lane_idle && writes_drained;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] fresh_pack;
  logic                   path_free;
  logic                   single_pack;

  // A beat whose last voxel came straight through and which finds no other
  // beat ahead of it is in the write data register one cycle after packing.
  always_comb begin
    fresh_pack = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      fresh_pack[engine] = pack_complete[engine] && pack_direct[engine];
  end

  assign single_pack = any_pack && ((pack_complete & (pack_complete - 1'b1)) == '0);
  assign path_free   = write_free && !spare_valid && !any_beat && writes_outstanding != WRITE_WIDTH'(WRITE_LIMIT) && !clear;

  always_ff @(posedge clk) begin
    if (path_free && single_pack)
      assert (write_load && !spare_load && (take_pack & fresh_pack) == fresh_pack);
    if (spare_load)
      assert (!spare_valid && !write_load);
    if (main_reset_n && m_axi_bvalid)
      assert (writes_outstanding != '0 || write_load);
  end

endmodule
