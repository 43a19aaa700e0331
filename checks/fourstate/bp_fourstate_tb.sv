// ============================================================================
// bp_fourstate_tb.sv    Unknown control outputs after reset
// ============================================================================

`timescale 1ps/1fs

module bp_fourstate_tb;

  localparam int      NUM_ENGINES      = 8;
  localparam int      SCAN_CHAINS      = 40;
  localparam realtime HALF_PERIOD      = 468.75;
  localparam int      RESET_CYCLES     = 16;
  localparam int      CFG_RESET_CYCLES = 8;
  localparam int      RUN_CYCLES       = 400;
  localparam int      SIGNALS          = 23;

  logic clk     = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n     = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;

  // ---------------------------------------------------------------------------
  // Design with idle inputs
  // ---------------------------------------------------------------------------

  // Ready inputs idle low, so a valid output that never left X is not
  // cleared by a handshake that the bus did not make.
  bp_top #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one time step, so their rising edges are aligned
  // without a delta cycle between them.
  int half_periods = 0;

  initial begin
    forever begin
      #(HALF_PERIOD);
      half_periods++;
      clk     = half_periods[0];
      clk_cfg = (half_periods % 4 == 1) || (half_periods % 4 == 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk);
    rst_cfg_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  string       names       [SIGNALS];
  logic [63:0] values      [SIGNALS];
  logic        qualifiers  [SIGNALS];
  int          first_cycle [SIGNALS];
  logic [63:0] first_value [SIGNALS];
  int          unknown_cycles [SIGNALS];

  task automatic sample(input int index, input string name, input logic [63:0] value, input logic qualifier);
    names[index]      = name;
    values[index]     = value;
    qualifiers[index] = qualifier;
  endtask

  task automatic sample_outputs;
    sample(0,  "m_axi_arvalid",  64'(m_axi_arvalid),  1'b1);
    sample(1,  "m_axi_araddr",   64'(m_axi_araddr),   m_axi_arvalid === 1'b1);
    sample(2,  "m_axi_arlen",    64'(m_axi_arlen),    m_axi_arvalid === 1'b1);
    sample(3,  "m_axi_arsize",   64'(m_axi_arsize),   m_axi_arvalid === 1'b1);
    sample(4,  "m_axi_arburst",  64'(m_axi_arburst),  m_axi_arvalid === 1'b1);
    sample(5,  "m_axi_rready",   64'(m_axi_rready),   1'b1);
    sample(6,  "m_axi_awvalid",  64'(m_axi_awvalid),  1'b1);
    sample(7,  "m_axi_awaddr",   64'(m_axi_awaddr),   m_axi_awvalid === 1'b1);
    sample(8,  "m_axi_awlen",    64'(m_axi_awlen),    m_axi_awvalid === 1'b1);
    sample(9,  "m_axi_awsize",   64'(m_axi_awsize),   m_axi_awvalid === 1'b1);
    sample(10, "m_axi_awburst",  64'(m_axi_awburst),  m_axi_awvalid === 1'b1);
    sample(11, "m_axi_wvalid",   64'(m_axi_wvalid),   1'b1);
    sample(12, "m_axi_wstrb",    64'(m_axi_wstrb),    m_axi_wvalid === 1'b1);
    sample(13, "m_axi_wlast",    64'(m_axi_wlast),    1'b1);
    sample(14, "m_axi_bready",   64'(m_axi_bready),   1'b1);
    sample(15, "s_axil_awready", 64'(s_axil_awready), 1'b1);
    sample(16, "s_axil_wready",  64'(s_axil_wready),  1'b1);
    sample(17, "s_axil_bvalid",  64'(s_axil_bvalid),  1'b1);
    sample(18, "s_axil_bresp",   64'(s_axil_bresp),   1'b1);
    sample(19, "s_axil_arready", 64'(s_axil_arready), 1'b1);
    sample(20, "s_axil_rvalid",  64'(s_axil_rvalid),  1'b1);
    sample(21, "s_axil_rresp",   64'(s_axil_rresp),   1'b1);
    sample(22, "irq",            64'(irq),            1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run and verdict
  // ---------------------------------------------------------------------------

  int          failures = 0;
  logic [63:0] value;

  initial begin
    for (int index = 0; index < SIGNALS; index++) begin
      first_cycle[index]    = -1;
      unknown_cycles[index] = 0;
    end

    wait (rst_n && rst_cfg_n);

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample_outputs();
      for (int index = 0; index < SIGNALS; index++) begin
        value = values[index];
        if (qualifiers[index] && (^value) === 1'bx) begin
          if (first_cycle[index] < 0) begin
            first_cycle[index] = cycle;
            first_value[index] = values[index];
          end
          unknown_cycles[index]++;
        end
      end
    end

    for (int index = 0; index < SIGNALS; index++) begin
      if (first_cycle[index] >= 0) begin
        failures++;
        $display("FOURSTATE unknown %-15s from cycle %0d after reset, %0d of %0d cycles, value %h",
                 names[index], first_cycle[index], unknown_cycles[index], RUN_CYCLES, first_value[index]);
      end
    end

    if (failures == 0) begin
      $display("FOURSTATE PASS %0d control outputs known for %0d cycles after reset", SIGNALS, RUN_CYCLES);
      $finish;
    end else begin
      $display("FOURSTATE FAIL %0d control outputs unknown", failures);
      $fatal(1, "unknown control outputs");
    end
  end

endmodule
