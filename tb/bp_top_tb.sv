// ============================================================================
// bp_top_tb.sv    Self-checking testbench of bp_top
// ============================================================================

module bp_top_tb;

  // A netlist has no parameter, so the sign-off runs take the design at its
  // own engine count. Defining BENCH_ENGINES builds both for another count.
`ifdef BENCH_ENGINES
  localparam int          NUM_ENGINES   = `BENCH_ENGINES;
`else
  localparam int          NUM_ENGINES   = 6;
`endif
  localparam int          SCAN_CHAINS   = NUM_ENGINES * 4 + 8;
  localparam int          NUM_VIEWS     = 9;
  localparam int          TILE_WORDS    = 2304;
  localparam int          TILE_BEATS    = 576;
  localparam int          ONE           = 1 << 14;
  localparam logic [39:0] MEMORY_BASE   = 40'hA5_C000_0000;
  localparam int          MEMORY_BEATS  = 32768;
  localparam logic [39:0] COMMAND_BASE  = MEMORY_BASE;
  localparam logic [39:0] PAYLOAD_BASE  = MEMORY_BASE + 40'h1_0000;
  localparam logic [39:0] ROW_BASE      = MEMORY_BASE + 40'h8_0000;
  localparam logic [39:0] ROW_END       = MEMORY_BASE + 40'h10_0000;

  // Registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_HWCFG       = 12'h004;
  localparam logic [11:0] REG_CTRL        = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_EN      = 12'h010;
  localparam logic [11:0] REG_CMD_BASE_LO = 12'h020;
  localparam logic [11:0] REG_CMD_BASE_HI = 12'h024;
  localparam logic [11:0] REG_CMD_COUNT   = 12'h028;
  localparam logic [11:0] REG_ROW_LEN     = 12'h02C;
  localparam logic [11:0] REG_TRIM        = 12'h030;
  localparam logic [11:0] REG_STEP0       = 12'h040;
  localparam logic [11:0] REG_WEIGHT0     = 12'h080;

  localparam logic [31:0] RUNNING   = 32'h001;
  localparam logic [31:0] MAIN_BUSY = 32'h002;
  localparam logic [31:0] DONE      = 32'h100;
  localparam logic [31:0] RD_ERR    = 32'h200;
  localparam logic [31:0] WR_ERR    = 32'h400;
  localparam logic [31:0] CMD_ERR   = 32'h800;
  localparam logic [1:0]  OKAY      = 2'd0;
  localparam logic [1:0]  SLVERR    = 2'd2;
  localparam logic [1:0]  LOST      = 2'd3;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic   clk       = 1'b0;
  logic   clk_cfg   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   rst_cfg_n = 1'b0;
  real    period_ns = 0.9375;
  longint cycle     = 0;
  string  test_name = "workload";
  int     seed      = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Assertions are judged once both resets have acted, because a random
  // start state before that need not meet their invariants.
  initial begin
    $assertoff;
    wait (rst_n && rst_cfg_n);
    $asserton;
  end

  // --------------------------------------------------------------------------
  // Design and bench modules
  // --------------------------------------------------------------------------

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;

  logic                   scan_enable = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_input  = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic         write_fire;
  logic [39:0]  write_address;
  logic [31:0]  write_strobes;
  logic [255:0] write_data;

`ifdef BENCH_ENGINES
  bp_top #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
`else
  bp_top dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .scan_en        (scan_enable),
    .scan_in        (scan_input),
    .scan_out       (scan_out),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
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
    .m_axi_bready   (m_axi_bready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  bp_axi_memory #(
    .BASE  (MEMORY_BASE),
    .BEATS (MEMORY_BEATS)
  ) memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .araddr        (m_axi_araddr),
    .arlen         (m_axi_arlen),
    .arsize        (m_axi_arsize),
    .arburst       (m_axi_arburst),
    .arvalid       (m_axi_arvalid),
    .arready       (m_axi_arready),
    .rdata         (m_axi_rdata),
    .rresp         (m_axi_rresp),
    .rlast         (m_axi_rlast),
    .rvalid        (m_axi_rvalid),
    .rready        (m_axi_rready),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .bresp         (m_axi_bresp),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .write_fire    (write_fire),
    .write_address (write_address),
    .write_strobes (write_strobes),
    .write_data    (write_data)
  );

  bp_axil_master lite (
    .clk         (clk),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .bench_cycle (cycle),
    .awaddr      (s_axil_awaddr),
    .awvalid     (s_axil_awvalid),
    .awready     (s_axil_awready),
    .wdata       (s_axil_wdata),
    .wstrb       (s_axil_wstrb),
    .wvalid      (s_axil_wvalid),
    .wready      (s_axil_wready),
    .bresp       (s_axil_bresp),
    .bvalid      (s_axil_bvalid),
    .bready      (s_axil_bready),
    .araddr      (s_axil_araddr),
    .arvalid     (s_axil_arvalid),
    .arready     (s_axil_arready),
    .rdata       (s_axil_rdata),
    .rresp       (s_axil_rresp),
    .rvalid      (s_axil_rvalid),
    .rready      (s_axil_rready),
    .irq         (irq)
  );

  bp_scoreboard #(
    .NUM_ENGINES (NUM_ENGINES)
  ) scoreboard (
    .clk           (clk),
    .write_fire    (write_fire),
    .write_address (write_address),
    .write_strobes (write_strobes),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Failure counting
  // --------------------------------------------------------------------------

  int bench_errors = 0;

  task automatic fail(input string message);
    bench_errors++;
    $display("ERROR: %s (cycle %0d)", message, cycle);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want)
      fail($sformatf("%s: got 0x%h, expected 0x%h", what, got, want));
  endtask

  function automatic int urange(input int low, input int high);
    return high > low ? low + int'($urandom % (high - low + 1)) : low;
  endfunction

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  // AR requests are allowed only from an accepted START until the job ends or
  // is abandoned; this catches a start toggle that a reset creates.
  bit     reads_allowed     = 1'b0;
  int     main_out_of_reset = 0;
  logic   previous_arvalid  = 1'b0;
  logic   previous_arready  = 1'b0;

  always @(posedge clk) begin
    main_out_of_reset <= rst_n ? main_out_of_reset + 1 : 0;
    previous_arvalid <= m_axi_arvalid && rst_n;
    previous_arready <= m_axi_arready;
    if (rst_n && m_axi_arvalid && !(previous_arvalid && !previous_arready) && !reads_allowed)
      fail($sformatf("AR request 0x%h without an accepted START", m_axi_araddr));
    if (main_out_of_reset > 8 && (!m_axi_rready || !m_axi_bready))
      fail("RREADY or BREADY low while the main domain is out of reset");
    if (rst_n && (m_axi_wlast !== 1'b1 || m_axi_arsize !== 3'd5 || m_axi_awlen !== 8'd0))
      if (m_axi_wvalid || m_axi_arvalid || m_axi_awvalid)
        fail("AXI4 constant field changed");
  end

  // Transfer trace
  bit verbose = 1'b0;

  initial
    verbose = $test$plusargs("verbose");

  always @(posedge clk) begin
    if (verbose && rst_n) begin
      if (m_axi_arvalid && m_axi_arready)
        $display("%0d AR 0x%h len %0d", cycle, m_axi_araddr, m_axi_arlen);
      if (m_axi_rvalid && m_axi_rready)
        $display("%0d R  %h resp %0d last %b", cycle, m_axi_rdata[255:200], m_axi_rresp, m_axi_rlast);
      if (m_axi_awvalid && m_axi_awready)
        $display("%0d AW 0x%h", cycle, m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready)
        $display("%0d W  strobes %h", cycle, m_axi_wstrb);
      if (m_axi_bvalid && m_axi_bready)
        $display("%0d B  resp %0d", cycle, m_axi_bresp);
    end
  end

  always @(posedge clk_cfg) begin
    if (verbose && rst_cfg_n) begin
      if (s_axil_awvalid && s_axil_awready)
        $display("%0d lite AW 0x%h data 0x%h", cycle, s_axil_awaddr, s_axil_wdata);
      if (s_axil_bvalid && s_axil_bready)
        $display("%0d lite B %0d", cycle, s_axil_bresp);
      if (s_axil_rvalid && s_axil_rready)
        $display("%0d lite R 0x%h resp %0d", cycle, s_axil_rdata, s_axil_rresp);
    end
  end

  always @(posedge irq)
    if (verbose)
      $display("%0d irq", cycle);

  always @(negedge rst_n)
    if (verbose)
      $display("%0d rst_n falls", cycle);

  always @(negedge rst_cfg_n)
    if (verbose)
      $display("%0d rst_cfg_n falls", cycle);

  // Ports at the reset edges
  // A domain is in reset from the third rising edge of its clock after its
  // port falls until the third after it rises. The ports are sampled a
  // quarter cycle after each falling edge of clk, clear of the bench's own
  // changes, and each count is the number of the next rising edge of the
  // domain's clock since its port fell or rose.
  bit port_checks   = 1'b1;
  int main_rise     = 0;
  int main_fall     = 0;
  int cfg_rise      = 0;
  int cfg_fall      = 0;
  int cfg_accepted  = 0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    main_rise = rst_n ? main_rise + 1 : 0;
    main_fall = rst_n ? 0 : main_fall + 1;
    if (port_checks) begin
      if ((main_fall >= 3 || (main_rise >= 1 && main_rise <= 2))
          && (m_axi_rready || m_axi_bready || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid))
        fail($sformatf("AXI4 valid or ready high at clk edge %0d of the main reset (ar %b aw %b w %b r %b b %b)",
                       rst_n ? main_rise : main_fall, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                       m_axi_bready));
      if (main_rise == 3 && !(m_axi_rready && m_axi_bready))
        fail("RREADY or BREADY low at the first clk edge after the main reset");
    end

    if (!clk_cfg) begin
      cfg_rise = rst_cfg_n ? cfg_rise + 1 : 0;
      cfg_fall = rst_cfg_n ? 0 : cfg_fall + 1;
      if (cfg_rise == 1)
        cfg_accepted = 0;
      if (cfg_accepted == 0 && ((s_axil_arvalid && s_axil_arready) || (s_axil_awvalid && s_axil_awready)))
        cfg_accepted = cfg_rise;
      if (port_checks) begin
        if ((cfg_fall >= 3 || (cfg_rise >= 1 && cfg_rise <= 2)) && (s_axil_awready || s_axil_wready || s_axil_arready))
          fail($sformatf("AXI4-Lite ready high at clk_cfg edge %0d of the register reset", rst_cfg_n ? cfg_rise : cfg_fall));
        if ((cfg_fall >= 4 || (cfg_rise >= 1 && cfg_rise <= 2)) && (s_axil_bvalid || s_axil_rvalid))
          fail($sformatf("AXI4-Lite valid high at clk_cfg edge %0d of the register reset", rst_cfg_n ? cfg_rise : cfg_fall));
      end
    end
  end

  // Watchdog
  longint watchdog_cycles = 300000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d cycles in test %s", cycle, test_name);
    $fatal(1, "watchdog");
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Each call queues a request for the AXI4-Lite master and waits for it, so
  // that the transfer code is compiled once rather than at every call.
  task automatic lite_wait(input int ticket);
    wait (lite.completed > ticket);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want = OKAY,
                           input logic [3:0] strobes = 4'hF);
    lite_wait(lite.push(1'b0, address, data, strobes, want, 1'b0, '0));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    int ticket;
    ticket = lite.push(1'b1, address, '0, '0, want, 1'b0, '0);
    lite_wait(ticket);
    data = lite.read_data[ticket];
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = '1);
    lite_wait(lite.push(1'b1, address, want, '0, OKAY, 1'b1, mask));
  endtask

  // Unchecked transfers; a reset returns LOST
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = lite.push(1'b0, address, data, 4'hF, LOST, 1'b0, '0);
    lite_wait(ticket);
    response = lite.responses[ticket];
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    ticket = lite.push(1'b1, address, '0, '0, LOST, 1'b0, '0);
    lite_wait(ticket);
    data = lite.read_data[ticket];
    response = lite.responses[ticket];
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_edge();
    @(posedge clk_cfg);
  endtask

  // --------------------------------------------------------------------------
  // Job description
  // --------------------------------------------------------------------------

  logic [63:0] source_image [NUM_ENGINES][TILE_WORDS];
  logic [23:0] job_steps [NUM_VIEWS];
  logic [15:0] job_weights [NUM_VIEWS];
  logic [1:0]  job_trim;
  logic [15:0] job_row_len;
  int          job_commands;
  logic [39:0] job_command_base;
  logic [39:0] payload_pointer;
  logic [39:0] row_pointer = ROW_BASE;
  logic [31:0] job_sticky;

  logic [255:0] snapshot [MEMORY_BEATS];
  logic [255:0] shadow [MEMORY_BEATS];

  task automatic write_beat(input logic [39:0] address, input logic [255:0] data);
    memory.mem[int'((address - MEMORY_BASE) >> 5)] = data;
  endtask

  function automatic logic [255:0] read_beat(input logic [39:0] address);
    return memory.mem[int'((address - MEMORY_BASE) >> 5)];
  endfunction

  task automatic new_image(input int engine, input int style);
    for (int n = 0; n < TILE_WORDS; n++) begin
      logic [63:0] word;
      for (int j = 0; j < 4; j++) begin
        case (style)
          0: word[16 * j +: 16] = 16'($urandom);
          1: word[16 * j +: 16] = 16'(urange(-2, 2));
          default: word[16 * j +: 16] = (n % 9 < 4) ? 16'(urange(-2, 2)) : 16'($urandom);
        endcase
      end
      source_image[engine][n] = word;
    end
  endtask

  task automatic job_begin(input int row_len, input int trim, input int step_span);
    job_commands = 0;
    job_command_base = COMMAND_BASE;
    payload_pointer = PAYLOAD_BASE;
    job_row_len = 16'(row_len);
    job_trim = 2'(trim);
    for (int v = 0; v < NUM_VIEWS; v++) begin
      int limit;
      limit = (step_span * ONE) / (2 * (row_len + 1));
      case (urange(0, 3))
        0: job_steps[v] = 24'd0;
        1: job_steps[v] = 24'(-urange(1, limit));
        default: job_steps[v] = 24'(urange(1, limit));
      endcase
      job_weights[v] = 16'(urange(0, 3) == 0 ? urange(0, 65535) : urange(1, 9));
    end
  endtask

  // A new command list under the configuration of the last job
  task automatic job_again();
    job_commands = 0;
    payload_pointer = PAYLOAD_BASE;
  endtask

  task automatic job_raw(input logic [255:0] word);
    write_beat(job_command_base + 40'(32 * job_commands), word);
    job_commands++;
  endtask

  function automatic logic [39:0] row_bytes();
    return 40'((int'(job_row_len) + 16) / 16 * 32);
  endfunction

  // Starts keep every coordinate of the row inside index 0 to span - 1.
  task automatic job_header(input int engine, input int span);
    logic [255:0] word;
    word = '0;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      longint      reach;
      longint      first;
      longint      last;
      longint      draw;
      int unsigned random_word;
      reach = longint'($signed(job_steps[v])) * longint'(job_row_len);
      first = reach < 0 ? -reach : 0;
      last = longint'(span) * ONE - 1 - (reach > 0 ? reach : 0);
      random_word = $urandom;
      draw = longint'(random_word);
      word[24 * v +: 24] = 24'(first + draw % (last - first + 1));
    end
    if (row_pointer + row_bytes() + 40'd96 > ROW_END)
      row_pointer = ROW_BASE;
    word[255:254] = 2'd0;
    word[253:251] = 3'(engine);
    word[250:216] = row_pointer[39:5];
    job_raw(word);
    row_pointer += row_bytes() + 40'(32 * urange(0, 2));
  endtask

  task automatic job_tile(input int engine, input int first, input int count);
    logic [255:0] word;
    for (int k = 0; k < count; k++) begin
      logic [255:0] beat;
      for (int j = 0; j < 4; j++)
        beat[64 * j +: 64] = source_image[engine][4 * (first + k) + j];
      write_beat(payload_pointer + 40'(32 * k), beat);
    end
    word = '0;
    word[255:254] = 2'd1;
    word[253:251] = 3'(engine);
    word[250:216] = payload_pointer[39:5];
    word[25:16] = 10'(count);
    word[9:0] = 10'(first);
    job_raw(word);
    payload_pointer += 40'(32 * count);
  endtask

  function automatic int tile_beats_for(input int span);
    return (((span - 1) / 3 + 1) * NUM_VIEWS + 3) / 4;
  endfunction

  // --------------------------------------------------------------------------
  // Prediction from the command list in memory
  // --------------------------------------------------------------------------

  task automatic predict();
    scoreboard.begin_job();
    scoreboard.trim = job_trim;
    scoreboard.row_len = job_row_len;
    for (int v = 0; v < NUM_VIEWS; v++) begin
      scoreboard.steps[v] = job_steps[v];
      scoreboard.weights[v] = job_weights[v];
    end
    job_sticky = DONE;

    for (int i = 0; i < MEMORY_BEATS; i++)
      snapshot[i] = memory.mem[i];

    for (int n = 0; n < job_commands; n++) begin
      logic [255:0] word;
      int           opcode;
      int           engine;
      logic [39:0]  address;
      word = read_beat(job_command_base + 40'(32 * n));
      opcode = int'(word[255:254]);
      engine = int'(word[253:251]);
      address = {word[250:216], 5'd0};
      if (opcode > 1 || engine >= NUM_ENGINES) begin
        job_sticky |= CMD_ERR;
      end else if (opcode == 1) begin
        int count;
        int first;
        count = int'(word[25:16]);
        first = int'(word[9:0]);
        if (count == 0 || first + count > TILE_BEATS)
          job_sticky |= CMD_ERR;
        else
          for (int k = 0; k < count; k++)
            scoreboard.load_tile_beat(engine, first + k, read_beat(address + 40'(32 * k)));
      end else begin
        logic [23:0] starts [NUM_VIEWS];
        for (int v = 0; v < NUM_VIEWS; v++)
          starts[v] = word[24 * v +: 24];
        scoreboard.predict_row(engine, address, starts);
      end
    end

    for (int i = 0; i < MEMORY_BEATS; i++)
      shadow[i] = snapshot[i];
    for (int i = 0; i < scoreboard.predicted.size(); i++) begin
      int index;
      index = int'((scoreboard.predicted[i].address - MEMORY_BASE) >> 5);
      for (int j = 0; j < 32; j++)
        if (scoreboard.predicted[i].strobes[j])
          shadow[index][8 * j +: 8] = scoreboard.predicted[i].data[8 * j +: 8];
    end
  endtask

  // A whole job leaves exactly the predicted image; an abandoned one leaves
  // each beat either as it was or as predicted.
  task automatic check_memory(input bit whole);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < MEMORY_BEATS; i++) begin
      if (memory.mem[i] !== shadow[i] && (whole || memory.mem[i] !== snapshot[i])) begin
        if (mismatches < 4)
          fail($sformatf("memory beat 0x%h is %h, expected %h", MEMORY_BASE + 40'(32 * i), memory.mem[i], shadow[i]));
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d memory beats differ from the prediction", mismatches));
  endtask

  // --------------------------------------------------------------------------
  // Running a job
  // --------------------------------------------------------------------------

  // Configuration writes go out back to back from a table.
  task automatic configure(input logic [1:0] want);
    logic [11:0] offsets [5 + 2 * NUM_VIEWS];
    logic [31:0] values [5 + 2 * NUM_VIEWS];
    int          ticket;
    offsets[0] = REG_CMD_BASE_LO;
    values[0] = job_command_base[31:0];
    offsets[1] = REG_CMD_BASE_HI;
    values[1] = 32'(job_command_base[39:32]);
    offsets[2] = REG_CMD_COUNT;
    values[2] = 32'(job_commands);
    offsets[3] = REG_ROW_LEN;
    values[3] = 32'(job_row_len);
    offsets[4] = REG_TRIM;
    values[4] = 32'(job_trim);
    for (int v = 0; v < NUM_VIEWS; v++) begin
      offsets[5 + v] = REG_STEP0 + 12'(4 * v);
      values[5 + v] = 32'(job_steps[v]);
      offsets[5 + NUM_VIEWS + v] = REG_WEIGHT0 + 12'(4 * v);
      values[5 + NUM_VIEWS + v] = 32'(job_weights[v]);
    end
    for (int i = 0; i < 5 + 2 * NUM_VIEWS; i++)
      ticket = lite.push(1'b0, offsets[i], values[i], 4'hF, want, 1'b0, '0);
    lite_wait(ticket);
  endtask

  task automatic check_configuration();
    int ticket;
    void'(lite.push(1'b1, REG_CMD_BASE_LO, {job_command_base[31:5], 5'd0}, '0, OKAY, 1'b1, '1));
    void'(lite.push(1'b1, REG_CMD_BASE_HI, 32'(job_command_base[39:32]), '0, OKAY, 1'b1, '1));
    void'(lite.push(1'b1, REG_CMD_COUNT, 32'(job_commands), '0, OKAY, 1'b1, '1));
    void'(lite.push(1'b1, REG_ROW_LEN, 32'(job_row_len), '0, OKAY, 1'b1, '1));
    void'(lite.push(1'b1, REG_TRIM, 32'(job_trim), '0, OKAY, 1'b1, '1));
    void'(lite.push(1'b1, REG_STEP0 + 12'd32, 32'(job_steps[8]), '0, OKAY, 1'b1, '1));
    ticket = lite.push(1'b1, REG_WEIGHT0 + 12'd16, 32'(job_weights[4]), '0, OKAY, 1'b1, '1);
    lite_wait(ticket);
  endtask

  // Every configuration register and IRQ_EN, with its readable bits
  localparam int SETTING_COUNT = 6 + 2 * NUM_VIEWS;

  function automatic logic [11:0] setting_offset(input int i);
    case (i)
      0:       return REG_CMD_BASE_LO;
      1:       return REG_CMD_BASE_HI;
      2:       return REG_CMD_COUNT;
      3:       return REG_ROW_LEN;
      4:       return REG_TRIM;
      5:       return REG_IRQ_EN;
      default: return i < 6 + NUM_VIEWS ? REG_STEP0 + 12'(4 * (i - 6)) : REG_WEIGHT0 + 12'(4 * (i - 6 - NUM_VIEWS));
    endcase
  endfunction

  function automatic logic [31:0] setting_bits(input int i);
    case (i)
      0:       return 32'hFFFF_FFE0;
      1:       return 32'h0000_00FF;
      2:       return 32'h000F_FFFF;
      3:       return 32'h0000_FFFF;
      4:       return 32'h0000_0003;
      5:       return 32'h0000_0F00;
      default: return i < 6 + NUM_VIEWS ? 32'h00FF_FFFF : 32'h0000_FFFF;
    endcase
  endfunction

  task automatic fill_settings();
    int ticket;
    for (int i = 0; i < SETTING_COUNT; i++)
      void'(lite.push(1'b0, setting_offset(i), 32'hFFFF_FFFF, 4'hF, OKAY, 1'b0, '0));
    for (int i = 0; i < SETTING_COUNT; i++)
      ticket = lite.push(1'b1, setting_offset(i), setting_bits(i), '0, OKAY, 1'b1, '1);
    lite_wait(ticket);
  endtask

  task automatic expect_settings_reset();
    int ticket;
    for (int i = 0; i < SETTING_COUNT; i++)
      ticket = lite.push(1'b1, setting_offset(i), 32'h0, '0, OKAY, 1'b1, '1);
    lite_wait(ticket);
  endtask

  task automatic start_job();
    reads_allowed = 1'b1;
    reg_write(REG_CTRL, 32'h1);
  endtask

  longint job_start_cycle;
  longint job_end_cycle;

  // Waits for DONE through irq; at that moment every row must be written and
  // every write response returned.
  task automatic finish_job(input int limit);
    logic [31:0] status;
    int          waited;
    logic [31:0] sticky;
    waited = 0;
    while (!irq && waited < limit) begin
      cfg_edge();
      waited++;
    end
    job_end_cycle = cycle;
    if (!irq) begin
      fail($sformatf("no DONE after %0d register cycles, %0d writes still due", limit, scoreboard.pending()));
      return;
    end
    if (scoreboard.pending() != 0)
      fail($sformatf("DONE with %0d writes still due", scoreboard.pending()));
    if (memory.outstanding_writes() != 0)
      fail($sformatf("DONE with %0d writes without a response", memory.outstanding_writes()));
    if (memory.outstanding_reads() != 0)
      fail($sformatf("DONE with %0d reads outstanding", memory.outstanding_reads()));
    reads_allowed = 1'b0;

    sticky = job_sticky;
    if (memory.r_error_count > 0)
      sticky |= RD_ERR;
    if (memory.b_error_count > 0)
      sticky |= WR_ERR;
    for (int tries = 0; tries < 8; tries++) begin
      reg_read(REG_STATUS, status);
      if ((status & (RUNNING | MAIN_BUSY)) == 0)
        break;
    end
    expect_equal("STATUS at DONE", status, sticky);
    check_memory(1'b1);

    reg_write(REG_STATUS, 32'hF00);
    reg_expect(REG_STATUS, 32'h0);
    cfg_edge();
    if (irq)
      fail("irq still high after the sticky bits were cleared");
    memory.r_error_count = 0;
    memory.b_error_count = 0;
  endtask

  // Waits until the main domain has ended or abandoned a job.
  task automatic wait_idle(input int limit);
    logic [31:0] status;
    logic [1:0]  response;
    int          tries;
    tries = 0;
    do begin
      lite_read(REG_STATUS, status, response);
      tries++;
    end while ((response != OKAY || (status & (RUNNING | MAIN_BUSY)) != 0) && tries < limit);
    if (tries >= limit)
      fail($sformatf("main domain still busy, STATUS 0x%h", status));
  endtask

  // Drops the rows that an abandoned job still owed and checks what it wrote.
  task automatic settle_abandoned(input bit tiles_touched);
    wait_cycles(40);
    if (memory.outstanding_writes() != 0 || memory.outstanding_reads() != 0)
      fail($sformatf("abort left %0d writes and %0d reads outstanding",
                     memory.outstanding_writes(), memory.outstanding_reads()));
    scoreboard.abandon();
    check_memory(1'b0);
    if (tiles_touched)
      scoreboard.forget_tiles();
    reg_write(REG_STATUS, 32'hF00);
    memory.r_error_count = 0;
    memory.b_error_count = 0;
  endtask

  task automatic quiet_memory();
    memory.ar_low_percent = 0;
    memory.aw_low_percent = 0;
    memory.w_low_percent = 0;
    memory.r_gap_percent = 0;
    memory.r_latency_min = 1;
    memory.r_latency_max = 1;
    memory.b_delay_min = 0;
    memory.b_delay_max = 0;
    memory.r_error_percent = 0;
    memory.b_error_percent = 0;
    memory.ar_force_low = 1'b0;
    memory.aw_force_low = 1'b0;
    memory.w_force_low = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Directed cases of the Python model
  // --------------------------------------------------------------------------

  logic [47:0]  case_setup [64];
  logic [327:0] case_writes [4096];
  logic [31:0]  case_sticky;

  function automatic string case_name(input int index);
    case (index)
      0:       return "trim0_extremes";
      1:       return "trim1_ties";
      2:       return "trim2_mixed";
      3:       return "trim3_zero_weights";
      4:       return "limits";
      default: return "single_voxel_rows";
    endcase
  endfunction

  task automatic load_case(input string name);
    for (int i = 0; i < 64; i++)
      case_setup[i] = '1;
    for (int i = 0; i < 4096; i++)
      case_writes[i] = '1;
    memory.clear();
    memory.load({"tests/cases/", name, ".mem"});
    $readmemh({"tests/cases/", name, ".cfg"}, case_setup);
    $readmemh({"tests/cases/", name, ".exp"}, case_writes);

    job_commands = 0;
    case_sticky = DONE;
    for (int i = 0; i < 64 && case_setup[i] !== '1; i++) begin
      logic [11:0] offset;
      logic [31:0] value;
      offset = case_setup[i][43:32];
      value = case_setup[i][31:0];
      if (case_setup[i][47:44] == 4'd1) begin
        case_sticky = value;
      end else begin
        case (offset)
          REG_CMD_BASE_LO: job_command_base[31:0] = value;
          REG_CMD_BASE_HI: job_command_base[39:32] = value[7:0];
          REG_CMD_COUNT:   job_commands = int'(value);
          REG_ROW_LEN:     job_row_len = value[15:0];
          REG_TRIM:        job_trim = value[1:0];
          default: begin
            if (offset >= REG_WEIGHT0)
              job_weights[(offset - REG_WEIGHT0) / 4] = value[15:0];
            else
              job_steps[(offset - REG_STEP0) / 4] = value[23:0];
          end
        endcase
      end
    end
  endtask

  task automatic compare_case(input string name);
    int count;
    count = 0;
    while (count < 4096 && case_writes[count] !== '1)
      count++;
    if (count != scoreboard.predicted.size())
      fail($sformatf("case %s: Python model gives %0d writes, SV model %0d", name, count, scoreboard.predicted.size()));
    for (int i = 0; i < count && i < scoreboard.predicted.size(); i++) begin
      if (case_writes[i][327:288] !== scoreboard.predicted[i].address ||
          case_writes[i][287:256] !== scoreboard.predicted[i].strobes ||
          ((case_writes[i][255:0] ^ scoreboard.predicted[i].data) & scoreboard.strobe_mask(case_writes[i][287:256])) != '0)
        fail($sformatf("case %s: write %0d differs between the Python and SV models", name, i));
    end
    if (case_sticky !== job_sticky)
      fail($sformatf("case %s: Python model expects STATUS 0x%h, SV model 0x%h", name, case_sticky, job_sticky));
    $display("case %s: %0d commands, %0d writes, models agree", name, job_commands, count);
  endtask

  // --------------------------------------------------------------------------
  // Job step server
  // --------------------------------------------------------------------------

  // The tests queue orders and wait for them; this one process carries out
  // every job step, so that the heavy steps are compiled once.
  localparam int JOB_BEGIN           = 0;
  localparam int NEW_IMAGE           = 1;
  localparam int TILE                = 2;
  localparam int HEADER              = 3;
  localparam int RAW                 = 4;
  localparam int PREDICT             = 5;
  localparam int CONFIGURE           = 6;
  localparam int REG_WRITE           = 7;
  localparam int START               = 8;
  localparam int MARK_START          = 9;
  localparam int FINISH              = 10;
  localparam int CHECK_MEMORY        = 11;
  localparam int WAIT_IDLE           = 12;
  localparam int SETTLE              = 13;
  localparam int ABANDON             = 14;
  localparam int CHECK_CONFIGURATION = 15;
  localparam int QUIET               = 16;
  localparam int LOAD_CASE           = 17;
  localparam int COMPARE_CASE        = 18;
  localparam int ROWS_RESTART        = 19;
  localparam int LAUNCH              = 20;
  localparam int RUN_JOB             = 21;
  localparam int TILES_JOB           = 22;
  localparam int ROWS_JOB            = 23;
  localparam int SETTLE_ABANDONED    = 24;
  localparam int RUN_CASE            = 25;
  localparam int JOB_AGAIN           = 26;

  typedef struct packed {
    int           kind;
    int           a;
    int           b;
    int           c;
    int           d;
    int           e;
    logic [255:0] word;
  } step_t;

  step_t orders[$];
  step_t plan[$];
  int    orders_issued = 0;
  int    orders_done   = 0;

  function automatic step_t make_step(input int kind, input int a = 0, input int b = 0, input int c = 0,
                                      input int d = 0, input int e = 0, input logic [255:0] word = '0);
    step_t step;
    step.kind = kind;
    step.a = a;
    step.b = b;
    step.c = c;
    step.d = d;
    step.e = e;
    step.word = word;
    return step;
  endfunction

  function automatic int order(input step_t step);
    orders.push_back(step);
    orders_issued++;
    return orders_issued - 1;
  endfunction

  task automatic act(input int kind, input int a = 0, input int b = 0, input int c = 0, input int d = 0,
                     input int e = 0);
    int ticket;
    ticket = order(make_step(kind, a, b, c, d, e));
    wait (orders_done > ticket);
  endtask

  task automatic act_raw(input logic [255:0] word);
    int ticket;
    ticket = order(make_step(RAW, 0, 0, 0, 0, 0, word));
    wait (orders_done > ticket);
  endtask

  // Compound orders become a plan of single steps.
  function automatic void expand(input step_t step);
    plan.delete();
    case (step.kind)
      LAUNCH, RUN_JOB: begin
        plan.push_back(make_step(PREDICT));
        plan.push_back(make_step(CONFIGURE, int'(OKAY)));
        plan.push_back(make_step(REG_WRITE, int'(REG_IRQ_EN), DONE, int'(OKAY)));
        if (step.kind == RUN_JOB)
          plan.push_back(make_step(MARK_START));
        plan.push_back(make_step(START));
        if (step.kind == RUN_JOB)
          plan.push_back(make_step(FINISH, step.a));
      end
      TILES_JOB: begin
        plan.push_back(make_step(JOB_BEGIN, 16, 0, step.a));
        for (int e = 0; e < NUM_ENGINES; e++) begin
          if (step.c[e]) begin
            plan.push_back(make_step(NEW_IMAGE, e, step.b));
            plan.push_back(make_step(TILE, e, 0, tile_beats_for(step.a)));
          end
        end
        plan.push_back(make_step(PREDICT));
        plan.push_back(make_step(CONFIGURE, int'(OKAY)));
        plan.push_back(make_step(REG_WRITE, int'(REG_IRQ_EN), DONE, int'(OKAY)));
        plan.push_back(make_step(MARK_START));
        plan.push_back(make_step(START));
        plan.push_back(make_step(FINISH, 100000));
      end
      ROWS_JOB: begin
        plan.push_back(make_step(JOB_BEGIN, step.a, step.b, step.d));
        for (int r = 0; r < step.c; r++)
          for (int e = 0; e < NUM_ENGINES; e++)
            if (step.e[e])
              plan.push_back(make_step(HEADER, e, step.d));
      end
      SETTLE_ABANDONED: begin
        plan.push_back(make_step(WAIT_IDLE, 4000));
        plan.push_back(make_step(SETTLE, step.a));
      end
      RUN_CASE: begin
        plan.push_back(make_step(LOAD_CASE, step.a));
        plan.push_back(make_step(PREDICT));
        plan.push_back(make_step(COMPARE_CASE, step.a));
        plan.push_back(make_step(CONFIGURE, int'(OKAY)));
        plan.push_back(make_step(REG_WRITE, int'(REG_IRQ_EN), DONE, int'(OKAY)));
        plan.push_back(make_step(START));
        plan.push_back(make_step(FINISH, 100000));
        plan.push_back(make_step(ROWS_RESTART));
      end
      default:
        plan.push_back(step);
    endcase
  endfunction

  task automatic execute(input step_t step);
    case (step.kind)
      JOB_BEGIN:           job_begin(step.a, step.b, step.c);
      NEW_IMAGE:           new_image(step.a, step.b);
      TILE:                job_tile(step.a, step.b, step.c);
      HEADER:              job_header(step.a, step.b);
      RAW:                 job_raw(step.word);
      PREDICT:             predict();
      CONFIGURE:           configure(2'(step.a));
      REG_WRITE:           reg_write(12'(step.a), 32'(step.b), 2'(step.c));
      START:               start_job();
      MARK_START:          job_start_cycle = cycle;
      FINISH:              finish_job(step.a);
      CHECK_MEMORY:        check_memory(step.a[0]);
      WAIT_IDLE:           wait_idle(step.a);
      SETTLE:              settle_abandoned(step.a[0]);
      ABANDON:             scoreboard.abandon();
      CHECK_CONFIGURATION: check_configuration();
      QUIET:               quiet_memory();
      LOAD_CASE:           load_case(case_name(step.a));
      COMPARE_CASE:        compare_case(case_name(step.a));
      ROWS_RESTART:        row_pointer = ROW_BASE;
      JOB_AGAIN:           job_again();
      default:             fail($sformatf("unknown job step %0d", step.kind));
    endcase
  endtask

  always begin
    wait (orders.size() > 0);
    expand(orders[0]);
    while (plan.size() > 0)
      execute(plan.pop_front());
    void'(orders.pop_front());
    orders_done++;
  end

  // --------------------------------------------------------------------------
  // Common test steps
  // --------------------------------------------------------------------------

  localparam int ALL_ENGINES = (1 << NUM_ENGINES) - 1;

  task automatic tiles_job(input int span, input int style, input int engine_mask = ALL_ENGINES);
    act(TILES_JOB, span, style, engine_mask);
  endtask

  task automatic rows_job(input int row_len, input int trim, input int rows, input int span,
                          input int engine_mask = ALL_ENGINES);
    act(ROWS_JOB, row_len, trim, rows, span, engine_mask);
  endtask

  task automatic set_backpressure(input int ar, input int aw, input int w, input int r_gap,
                                  input int r_min, input int r_max, input int b_min, input int b_max);
    memory.ar_low_percent = ar;
    memory.aw_low_percent = aw;
    memory.w_low_percent = w;
    memory.r_gap_percent = r_gap;
    memory.r_latency_min = r_min;
    memory.r_latency_max = r_max;
    memory.b_delay_min = b_min;
    memory.b_delay_max = b_max;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Resets change at a falling edge of clk in the high phase of clk_cfg, so
  // each one covers exactly its count of rising edges.
  task automatic reset_edge(input bit aligned = 1'b1);
    do
      @(negedge clk);
    while (aligned && clk_cfg !== 1'b1);
  endtask

  task automatic main_reset(input int cycles, input bit aligned = 1'b1);
    reset_edge(aligned);
    rst_n = 1'b0;
    reads_allowed = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles, input bit aligned = 1'b1);
    reset_edge(aligned);
    rst_cfg_n = 1'b0;
    repeat (2 * cycles) @(negedge clk);
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_resets();
    reset_edge();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    reads_allowed = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // A main domain that aborts may still hand over reads it had requested; new
  // ones must stop within a few cycles of the register reset.
  task automatic cfg_reset_during_job(input int cycles, input bit aligned = 1'b1);
    fork
      cfg_reset(cycles, aligned);
      begin
        wait_cycles(12);
        reads_allowed = 1'b0;
      end
    join
  endtask

  task automatic run_job();
    act(RUN_JOB, 100000);
  endtask

  task automatic launch_job();
    act(LAUNCH);
  endtask

  task automatic finish_job_now();
    act(FINISH, 100000);
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int window_voxels;
    tiles_job(768, 2);

    rows_job(127, 1, 12, 768);
    act(PREDICT);
    act(CONFIGURE, int'(OKAY));
    reg_write(REG_IRQ_EN, DONE);
    job_start_cycle = cycle;
    act(START);
    fork
      finish_job_now();
      begin
        wait (write_fire);
        wait_cycles(100);
        window_voxels = 0;
        for (int c = 0; c < 1000; c++) begin
          @(negedge clk);
          window_voxels += scoreboard.voxels_this_cycle;
          if (!m_axi_wready || !m_axi_awready)
            fail("write channel stalled inside the throughput window");
        end
        if (scoreboard.pending() == 0)
          fail("workload ended inside the throughput window");
      end
    join
    $display("FIGURE voxels_per_engine_kcycle %0d", window_voxels / NUM_ENGINES);
    $display("workload: %0d cycles from START to DONE", job_end_cycle - job_start_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure and freezes
  // --------------------------------------------------------------------------

  task automatic test_stress();
    tiles_job(60, 0);

    // Random stalls on every channel and late write responses
    set_backpressure(30, 30, 40, 20, 2, 24, 0, 40);
    act(JOB_BEGIN, urange(5, 70), urange(0, 3), 60);
    for (int r = 0; r < 24; r++)
      act(HEADER, urange(0, NUM_ENGINES - 1), 60);
    run_job();
    act(QUIET);

    // Rows of 17 voxels with W held low for a long time
    rows_job(16, 2, 6, 60);
    launch_job();
    fork
      finish_job_now();
      begin
        wait (write_fire);
        memory.w_force_low = 1'b1;
        wait_cycles(1500);
        memory.w_force_low = 1'b0;
        wait_cycles(30);
        memory.aw_force_low = 1'b1;
        wait_cycles(400);
        memory.aw_force_low = 1'b0;
      end
    join

    // Short W stalls that freeze and release the engines many times
    rows_job(40, 1, 4, 60);
    launch_job();
    fork
      finish_job_now();
      begin
        while (scoreboard.pending() > 0) begin
          memory.w_force_low = 1'b1;
          wait_cycles(urange(1, 12));
          memory.w_force_low = 1'b0;
          wait_cycles(urange(1, 6));
        end
      end
    join

    // New tiles behind rows of the same engine, under stalls
    set_backpressure(20, 20, 30, 10, 1, 12, 0, 20);
    act(JOB_BEGIN, 33, 3, 45);
    for (int e = 0; e < NUM_ENGINES; e += 2) begin
      act(HEADER, e, 45);
      act(HEADER, e, 45);
      act(NEW_IMAGE, e, 0);
      act(TILE, e, 0, tile_beats_for(45));
      act(HEADER, e, 45);
      act(HEADER, e + 1, 45);
    end
    run_job();
    act(QUIET);
  endtask

  // Engines started 17 cycles apart run in phase on rows of 17 voxels, so
  // several of them fill a beat in the same cycle.
  task automatic test_inphase();
    int longest;
    int run_length;
    tiles_job(30, 0);
    act(JOB_BEGIN, 16, 0, 30);
    for (int k = 0; k < NUM_ENGINES; k++) begin
      act(HEADER, k, 30);
      act(HEADER, k, 30);
      for (int e = 0; e < k; e++)
        act(HEADER, e, 30);
    end
    for (int r = 0; r < 5; r++)
      for (int e = 0; e < NUM_ENGINES; e++)
        act(HEADER, e, 30);
    act(PREDICT);
    act(CONFIGURE, int'(OKAY));
    reg_write(REG_IRQ_EN, DONE);

    // Each group after the first begins 17 cycles after the one before
    memory.r_gap_schedule.delete();
    for (int k = 0; k < NUM_ENGINES; k++) begin
      memory.r_gap_schedule.push_back(k == 0 ? 0 : 17 - (k + 1));
      for (int g = 1; g < k + 2; g++)
        memory.r_gap_schedule.push_back(0);
    end
    act(START);
    longest = 0;
    run_length = 0;
    fork
      finish_job_now();
      while (scoreboard.pending() > 0) begin
        @(negedge clk);
        if (m_axi_wvalid && m_axi_wready) begin
          run_length++;
          if (run_length > longest)
            longest = run_length;
        end else begin
          run_length = 0;
        end
      end
    join
    memory.r_gap_schedule.delete();
    $display("inphase: longest run of back-to-back W beats %0d", longest);
    if (longest < 3)
      fail("rows of 17 voxels never filled three beats back to back");
  endtask

  // --------------------------------------------------------------------------
  // Registers, error responses and malformed commands
  // --------------------------------------------------------------------------

  task automatic test_errors();
    logic [31:0]  data;
    logic [255:0] word;
    int           reads_before;

    // Register map
    reg_expect(REG_ID, 32'h4250_0100);
    reg_expect(REG_CTRL, 32'h0);
    reg_read(12'h014, data, SLVERR);
    expect_equal("unlisted offset 0x014", data, 0);
    reg_read(12'h0A4, data, SLVERR);
    reg_read(12'hFFC, data, SLVERR);
    reg_write(12'h034, 32'hFFFF_FFFF, SLVERR);
    reg_write(REG_CMD_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CMD_BASE_LO, 32'hFFFF_FFE0);
    reg_write(REG_CMD_BASE_LO, 32'h0000_5A00, OKAY, 4'b0010);
    reg_expect(REG_CMD_BASE_LO, 32'hFFFF_5AE0);
    reg_write(REG_CMD_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_CMD_BASE_HI, 32'h0000_00FF);
    reg_write(REG_CMD_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_CMD_COUNT, 32'h000F_FFFF);
    reg_write(REG_ROW_LEN, 32'hFFFF_FFFF);
    reg_expect(REG_ROW_LEN, 32'h0000_FFFF);
    reg_write(REG_TRIM, 32'hFFFF_FFFF);
    reg_expect(REG_TRIM, 32'h0000_0003);
    reg_write(REG_STEP0 + 12'd12, 32'hFFFF_FFFF);
    reg_expect(REG_STEP0 + 12'd12, 32'h00FF_FFFF);
    reg_write(REG_WEIGHT0 + 12'd32, 32'hFFFF_FFFF);
    reg_expect(REG_WEIGHT0 + 12'd32, 32'h0000_FFFF);
    reg_write(REG_WEIGHT0 + 12'd32, 32'h0000_1234, OKAY, 4'b0001);
    reg_expect(REG_WEIGHT0 + 12'd32, 32'h0000_FF34);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_EN, 32'h0000_0F00);
    reg_write(REG_IRQ_EN, 32'h0);

    // Responses held while BREADY and RREADY are low
    lite.response_stall = 4;
    reg_write(REG_TRIM, 32'h2);
    reg_expect(REG_TRIM, 32'h2);
    reg_write(12'h034, 32'h1, SLVERR);
    reg_read(12'h0A4, data, SLVERR);
    reg_expect(REG_ID, 32'h4250_0100);
    lite.response_stall = 0;
    if (lite.stalled_seen != 5)
      fail($sformatf("%0d of 5 responses waited on a low ready", lite.stalled_seen));

    reads_before = memory.ar_count;
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    wait_cycles(40);
    if (memory.ar_count != reads_before)
      fail("CTRL write with START 0 started a job");
    reg_expect(REG_STATUS, 32'h0);

    // Error responses, malformed commands and refused writes during the job
    tiles_job(36, 0);
    memory.r_error_percent = 8;
    memory.b_error_percent = 8;
    memory.b_delay_min = 0;
    memory.b_delay_max = 30;
    rows_job(21, 2, 3, 36);
    word = '0;
    word[255:254] = 2'd2;
    act_raw(word);
    word[255:254] = 2'd3;
    act_raw(word);
    word[255:254] = 2'd1;
    word[25:16] = 10'd0;
    act_raw(word);
    word[25:16] = 10'd2;
    word[9:0] = 10'd575;
    act_raw(word);
    word[25:16] = 10'd1;
    word[9:0] = 10'd576;
    act_raw(word);
    act(HEADER, 3, 36);
    act(HEADER, NUM_ENGINES - 1, 36);

    // Headers and tiles for an engine past the last one
    word = '0;
    word[253:251] = 3'(NUM_ENGINES);
    word[250:216] = ROW_BASE[39:5];
    act_raw(word);
    word[255:254] = 2'd1;
    word[250:216] = PAYLOAD_BASE[39:5];
    word[25:16] = 10'd1;
    act_raw(word);
    act(PREDICT);
    act(CONFIGURE, int'(OKAY));
    reg_write(REG_IRQ_EN, DONE | RD_ERR);
    act(START);
    reg_expect(REG_STATUS, RUNNING, RUNNING);
    reg_write(REG_ROW_LEN, 32'h7, SLVERR);
    reg_write(REG_WEIGHT0, 32'h7, SLVERR);
    reg_write(REG_CMD_BASE_LO, 32'h0, SLVERR);
    reg_write(REG_CTRL, 32'h1, SLVERR);
    reg_write(REG_IRQ_EN, DONE);
    reg_write(REG_STATUS, 32'h0);
    act(CHECK_CONFIGURATION);
    finish_job_now();
    if (scoreboard.checked == 0)
      fail("no write was checked");

    // Interrupt enables
    act(QUIET);
    memory.r_error_percent = 100;
    act(JOB_BEGIN, 15, 0, 36);
    act(HEADER, 1, 36);
    act(PREDICT);
    act(CONFIGURE, int'(OKAY));
    reg_write(REG_IRQ_EN, 32'h0);
    act(START);
    wait_cycles(600);
    if (irq)
      fail("irq with every enable cleared");
    reg_expect(REG_STATUS, DONE | RD_ERR);
    reg_write(REG_IRQ_EN, RD_ERR);
    cfg_edge();
    cfg_edge();
    if (!irq)
      fail("no irq for RD_ERR with its enable set");
    reg_write(REG_STATUS, RD_ERR);
    cfg_edge();
    cfg_edge();
    if (irq)
      fail("irq after RD_ERR was cleared");
    reg_expect(REG_STATUS, DONE);
    reg_write(REG_STATUS, DONE);
    memory.r_error_percent = 0;
    memory.r_error_count = 0;
    reads_allowed = 1'b0;
    act(QUIET);
  endtask

  // --------------------------------------------------------------------------
  // Directed cases of the Python model
  // --------------------------------------------------------------------------

  task automatic test_cases();
    for (int i = 0; i < 6; i++)
      act(RUN_CASE, i);
    $display("cases: %0d zero weight sums, %0d samples outside the tile",
             scoreboard.zero_weight_voxels, scoreboard.outside_samples);
    if (scoreboard.zero_weight_voxels == 0 || scoreboard.outside_samples == 0)
      fail("cases missed zero weight sums or outside coordinates");
  endtask

  // --------------------------------------------------------------------------
  // Two tile sets in one job, and headers passing a tile stream
  // --------------------------------------------------------------------------

  task automatic test_tiles();
    int          refused;
    longint      stream_first;
    longint      stream_last;
    int          voxels_before;
    int          voxels_during;
    int          stream_beats;
    logic [39:0] stream_low;
    logic [39:0] stream_high;

    // Rows on set 1, new tiles, rows on set 2, with late write responses
    memory.b_delay_min = 20;
    memory.b_delay_max = 60;
    act(JOB_BEGIN, 24, 1, 45);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      act(NEW_IMAGE, e, 0);
      act(TILE, e, 0, tile_beats_for(45));
    end
    for (int r = 0; r < 3; r++)
      for (int e = 0; e < NUM_ENGINES; e++)
        act(HEADER, e, 45);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      act(NEW_IMAGE, e, 2);
      act(TILE, e, 0, tile_beats_for(45));
    end
    for (int r = 0; r < 3; r++)
      for (int e = 0; e < NUM_ENGINES; e++)
        act(HEADER, e, 45);
    launch_job();
    refused = 0;
    fork
      finish_job_now();
      while (scoreboard.pending() > 8) begin
        logic [1:0]  response;
        logic [31:0] status;
        lite_write(REG_TRIM, 32'h0, response);
        if (response != SLVERR && scoreboard.pending() > 0)
          fail($sformatf("TRIM write during a job answered %0d", response));
        lite_read(REG_STATUS, status, response);
        if ((status & DONE) != 0 && scoreboard.pending() > 0)
          fail("DONE while rows of the second tile set are due");
        refused++;
        wait_cycles(50);
      end
    join
    reg_expect(REG_TRIM, 32'(job_trim));
    $display("tiles: %0d configuration writes refused during the job", refused);
    act(QUIET);

    // Engine 5 takes a whole tile set while engine 2 works through its rows
    act(JOB_BEGIN, 63, 0, 45);
    act(NEW_IMAGE, 5, 0);
    stream_low = payload_pointer;
    act(TILE, 5, 0, TILE_BEATS);
    stream_high = payload_pointer;
    for (int r = 0; r < 10; r++)
      act(HEADER, 2, 45);
    act(HEADER, 5, 45);
    launch_job();
    stream_first = 0;
    stream_last = 0;
    voxels_before = 0;
    voxels_during = 0;
    stream_beats = 0;
    fork
      finish_job_now();
      begin
        while (stream_beats < TILE_BEATS && scoreboard.pending() > 0) begin
          @(negedge clk);
          if (m_axi_arvalid && m_axi_arready && m_axi_araddr >= stream_low && m_axi_araddr < stream_high) begin
            if (stream_first == 0) begin
              stream_first = cycle;
              voxels_before = scoreboard.engine_voxels[2];
            end
            stream_beats += int'(m_axi_arlen) + 1;
          end
        end
        stream_last = cycle;
        voxels_during = scoreboard.engine_voxels[2] - voxels_before;
      end
    join
    $display("tiles: engine 2 wrote %0d voxels in the %0d cycles of engine 5's tile reads",
             voxels_during, stream_last - stream_first);
    if (voxels_during * 2 < int'(stream_last - stream_first))
      fail("engine 2 starved while engine 5's tiles streamed");

    // Every engine gets a header behind its own tile command, which waits
    // for the stream, and a header of the next engine passes it
    act(JOB_BEGIN, 20, 2, 45);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      act(HEADER, e, 45);
      act(NEW_IMAGE, e, 2);
      act(TILE, e, 0, tile_beats_for(45));
      act(HEADER, e, 45);
      act(HEADER, (e + 1) % NUM_ENGINES, 45);
    end
    run_job();
  endtask

  // --------------------------------------------------------------------------
  // STATUS polled back to back at the end of each job
  // --------------------------------------------------------------------------

  // Each read is taken two register cycles after the one before, the fastest
  // that the slave answers. Rows of random length on random engines move the
  // end of the job against the polls, so both phases are met many times.
  localparam int POLL_JOBS = 32;

  task automatic test_status_poll();
    int reads;
    int most_polls;
    tiles_job(30, 0);
    reads = 0;
    most_polls = 0;
    for (int job = 0; job < POLL_JOBS; job++) begin
      logic [31:0] status;
      longint      previous_accept;
      int          polls;
      int          done_reads;
      rows_job(urange(0, 40), urange(0, 3), 1, 30, 1 << urange(0, NUM_ENGINES - 1));
      launch_job();

      // Polls until DONE and two reads more
      lite.back_to_back = 1'b1;
      polls = 0;
      done_reads = 0;
      previous_accept = 0;
      do begin
        reg_read(REG_STATUS, status);
        if (polls == 0 && (status & (RUNNING | DONE)) != RUNNING)
          fail($sformatf("job %0d: first read of STATUS after START returned 0x%h", job, status));
        if (polls > 0 && lite.accept_cycle != previous_accept + 2)
          fail($sformatf("job %0d: read %0d of STATUS taken %0d register cycles after the one before",
                         job, polls, lite.accept_cycle - previous_accept));
        if ((status & (RUNNING | DONE)) == (RUNNING | DONE))
          fail($sformatf("job %0d: read %0d of STATUS returned 0x%h, DONE with RUNNING", job, polls, status));
        if ((status & DONE) != 0)
          done_reads++;
        else if (done_reads > 0)
          fail($sformatf("job %0d: read %0d of STATUS returned 0x%h, DONE lost", job, polls, status));
        previous_accept = lite.accept_cycle;
        polls++;
      end while (done_reads < 3 && polls < 2000);
      lite.back_to_back = 1'b0;
      reads += polls;
      if (polls > most_polls)
        most_polls = polls;
      if ((status & (RUNNING | DONE)) != DONE)
        fail($sformatf("job %0d: polls ended with STATUS 0x%h after %0d reads", job, status, polls));

      finish_job_now();
    end
    $display("status_poll: %0d jobs, %0d reads of STATUS, at most %0d in one job", POLL_JOBS, reads, most_polls);
  endtask

  // --------------------------------------------------------------------------
  // Head of the command queue
  // --------------------------------------------------------------------------

  // Payload reads of watched address ranges: the first AR request and the
  // last R beat of each, sampled at the falling edge before the handshake
  localparam int WATCHES = 2;

  logic [39:0] watch_low           [WATCHES] = '{default: '0};
  logic [39:0] watch_high          [WATCHES] = '{default: '0};
  longint      watch_first_request [WATCHES] = '{default: 0};
  longint      watch_last_beat     [WATCHES] = '{default: 0};
  logic [39:0] burst_address[$];
  int          burst_beats[$];
  int          burst_beat = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      burst_beat = 0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_address.push_back(m_axi_araddr);
        burst_beats.push_back(int'(m_axi_arlen) + 1);
        for (int w = 0; w < WATCHES; w++)
          if (m_axi_araddr >= watch_low[w] && m_axi_araddr < watch_high[w] && watch_first_request[w] == 0)
            watch_first_request[w] = cycle;
      end
      if (m_axi_rvalid && m_axi_rready && burst_address.size() > 0) begin
        logic [39:0] address;
        address = burst_address[0] + 40'(32 * burst_beat);
        for (int w = 0; w < WATCHES; w++)
          if (address >= watch_low[w] && address < watch_high[w])
            watch_last_beat[w] = cycle;
        burst_beat++;
        if (burst_beat == burst_beats[0]) begin
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          burst_beat = 0;
        end
      end
    end
  end

  // First voxel write of each engine after a mark
  longint engine_first_write [NUM_ENGINES] = '{default: 0};
  int     engine_voxels_mark [NUM_ENGINES] = '{default: 0};

  always @(negedge clk)
    for (int e = 0; e < NUM_ENGINES; e++)
      if (engine_first_write[e] == 0 && scoreboard.engine_voxels[e] > engine_voxels_mark[e])
        engine_first_write[e] = cycle;

  task automatic mark_traffic();
    for (int w = 0; w < WATCHES; w++) begin
      watch_low[w] = '0;
      watch_high[w] = '0;
      watch_first_request[w] = 0;
      watch_last_beat[w] = 0;
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_voxels_mark[e] = scoreboard.engine_voxels[e];
      engine_first_write[e] = 0;
    end
  endtask

  // The tile command after the current payload pointer
  task automatic watched_tile(input int watch, input int engine, input int style, input int span);
    act(NEW_IMAGE, engine, style);
    watch_low[watch] = payload_pointer;
    act(TILE, engine, 0, tile_beats_for(span));
    watch_high[watch] = payload_pointer;
  endtask

  task automatic test_queue();
    logic [4 * NUM_ENGINES - 1:0] levels [2];
    tiles_job(45, 0);

    // A header of another engine passes the tile command that waits for the
    // rows of its engine. The next header of that engine is parked, and the
    // one behind it waits at the head of the queue.
    for (int pass = 0; pass < 2; pass++) begin
      int engine;
      int other;
      engine = pass == 0 ? 1 : 4;
      other = pass == 0 ? 4 : 1;
      mark_traffic();
      act(JOB_BEGIN, 40, 1, 45);
      act(HEADER, engine, 45);
      act(HEADER, engine, 45);
      watched_tile(0, engine, 2, 45);
      act(HEADER, other, 45);
      act(HEADER, engine, 45);
      act(HEADER, engine, 45);
      act(HEADER, 5, 45);
      act(HEADER, engine, 45);
      run_job();
      $display("queue: engine %0d first write at cycle %0d, tile of engine %0d read from cycle %0d to %0d",
               other, engine_first_write[other], engine, watch_first_request[0], watch_last_beat[0]);
      if (watch_first_request[0] == 0 || engine_first_write[other] == 0)
        fail("queue: the tile or the passing header left no trace");
      else if (engine_first_write[other] > watch_first_request[0])
        fail($sformatf("queue: the header of engine %0d did not pass the waiting tile command of engine %0d", other, engine));
    end

    // A second tile command at the head waits until the slot is free, and so
    // does the header behind it
    mark_traffic();
    act(JOB_BEGIN, 40, 1, 45);
    act(HEADER, 2, 45);
    act(HEADER, 2, 45);
    watched_tile(0, 2, 2, 45);
    watched_tile(1, 5, 2, 45);
    act(HEADER, 0, 45);
    act(HEADER, 5, 45);
    act(HEADER, 2, 45);
    run_job();
    $display("queue: slot tile read until cycle %0d, second tile from cycle %0d, engine 0 first write at cycle %0d",
             watch_last_beat[0], watch_first_request[1], engine_first_write[0]);
    if (watch_first_request[1] <= watch_last_beat[0])
      fail("queue: the second tile command was read before the slot was free");
    if (engine_first_write[0] <= watch_last_beat[0])
      fail("queue: a header behind the second tile command passed it");

    // Both tile commands for one engine, with its parked header between them,
    // which must run on the first set
    mark_traffic();
    act(JOB_BEGIN, 30, 2, 45);
    act(HEADER, 3, 45);
    watched_tile(0, 3, 0, 45);
    act(HEADER, 3, 45);
    watched_tile(1, 3, 2, 45);
    act(HEADER, 3, 45);
    act(HEADER, 0, 45);
    run_job();
    if (watch_first_request[1] <= watch_last_beat[0])
      fail("queue: the second tile command of engine 3 was read before the slot was free");

    // Four headers of one engine back to back: each waits for the header
    // credit, so none replaces a waiting header
    act(JOB_BEGIN, 40, 0, 45);
    for (int e = 0; e < NUM_ENGINES; e++)
      for (int r = 0; r < 4; r++)
        act(HEADER, e, 45);
    run_job();

    // Zeros and then ones are shifted through every engine chain, and each
    // fill must leave the chain's output known and steady. Each SDFH stage
    // of a netlist's chain inverts, so the level follows the chain's parity
    // and is not predicted, but the two fills must give opposite levels.
    // The engine's RTL has no chain and drives its scan outputs low, which
    // both fills must then show.
    reset_edge();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    reads_allowed = 1'b0;
    port_checks = 1'b0;
    memory.checks_on = 1'b0;
    lite.checks_on = 1'b0;
    scan_enable = 1'b1;
    for (int fill = 0; fill < 2; fill++) begin
      scan_input = fill ? '1 : '0;
      repeat (1400) @(negedge clk);
      levels[fill] = scan_out[4 * NUM_ENGINES - 1:0];
      for (int c = 0; c < 64; c++) begin
        @(negedge clk);
        if ($isunknown(levels[fill]) || scan_out[4 * NUM_ENGINES - 1:0] !== levels[fill]) begin
          fail($sformatf("scan outputs 0x%h, then 0x%h, while %0ss were shifted through every engine chain",
                         levels[fill], scan_out[4 * NUM_ENGINES - 1:0], fill ? "one" : "zero"));
          break;
        end
      end
    end
    for (int chain = 0; chain < 4 * NUM_ENGINES; chain++)
      if (levels[0][chain] === levels[1][chain] && levels[0][chain] !== 1'b0)
        fail($sformatf("engine chain %0d gives %b after both fills", chain, levels[0][chain]));
    scan_input = '0;
    scan_enable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Starts the prepared job in the first register cycle after a reset; a start
  // refused while the main domain is in reset must start nothing.
  task automatic start_after_reset();
    logic [1:0] response;
    int         reads_before;
    reads_allowed = 1'b1;
    reads_before = memory.ar_count;
    lite_write(REG_CTRL, 32'h1, response);
    if (response == SLVERR) begin
      reads_allowed = 1'b0;
      wait_cycles(40);
      if (memory.ar_count != reads_before)
        fail("a refused START issued reads");
      act(WAIT_IDLE, 4000);
      act(CONFIGURE, int'(OKAY));
      reg_write(REG_IRQ_EN, DONE);
      act(START);
    end else if (response != OKAY) begin
      fail($sformatf("START after reset answered %0d", response));
    end
    finish_job_now();
  endtask

  task automatic test_reset_main();
    tiles_job(30, 0);

    // rst_n alone in mid-traffic, START in the first cycle after it
    set_backpressure(10, 10, 20, 10, 2, 10, 5, 30);
    rows_job(60, 1, 10, 30);
    launch_job();
    wait_cycles(urange(150, 300));
    if (scoreboard.pending() == 0)
      fail("the job ended before the main reset");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reads_allowed = 1'b0;
    wait_cycles(2);
    act(ABANDON);
    act(CHECK_MEMORY, 0);
    act(PREDICT);
    wait_cycles(14);
    reset_edge();
    rst_n = 1'b1;
    start_after_reset();

    // rst_n alone while tiles stream, then the engines reload
    rows_job(20, 0, 2, 30);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      act(NEW_IMAGE, e, 1);
      act(TILE, e, 0, tile_beats_for(30));
    end
    act(PREDICT);
    act(CONFIGURE, int'(OKAY));
    act(START);
    wait_cycles(urange(120, 200));
    @(posedge clk_cfg);
    main_reset(16);
    act(SETTLE_ABANDONED, 1);
    reg_expect(REG_STATUS, 32'h0);
    act(QUIET);
    tiles_job(30, 0);
    rows_job(20, 0, 2, 30);
    run_job();

    // rst_n falls just before a changed beat of engine 5's own tile set is
    // accepted. The loader registers that beat at the edge where the
    // synchronized reset falls, and the station is reset at that edge, so
    // engine 5 must keep its old tile set.
    begin
      int           changed;
      logic [255:0] kept;
      logic [255:0] marked;
      bit           seen;
      changed = 10;
      act(JOB_BEGIN, 40, 0, 30);
      for (int j = 0; j < 4; j++)
        kept[64 * j +: 64] = source_image[5][4 * changed + j];
      for (int j = 0; j < 8; j++)
        marked[32 * j +: 32] = $urandom;
      for (int j = 0; j < 4; j++)
        source_image[5][4 * changed + j] = marked[64 * j +: 64];
      act(TILE, 5, 0, tile_beats_for(30));
      for (int j = 0; j < 4; j++)
        source_image[5][4 * changed + j] = kept[64 * j +: 64];
      act(PREDICT);
      act(CONFIGURE, int'(OKAY));
      reg_write(REG_IRQ_EN, DONE);
      act(START);
      seen = 1'b0;
      for (int c = 0; c < 2000 && !seen; c++) begin
        @(negedge clk);
        seen = m_axi_rvalid && m_axi_rdata === marked;
      end
      if (!seen)
        fail("the changed tile beat of engine 5 was never read");
      rst_n = 1'b0;
      reads_allowed = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      act(SETTLE_ABANDONED, 0);
      scoreboard.load_tile_beat(5, changed, kept);
      rows_job(40, 0, 8, 30, 1 << 5);
      run_job();
    end
  endtask

  // The abort cannot end while the memory still owes a transfer, so only a
  // write accepted in that time must be refused; later the outcome is free.
  bit busy_at_write = 1'b0;

  always @(posedge clk_cfg)
    if (s_axil_awvalid && s_axil_awready)
      busy_at_write <= memory.outstanding_reads() + memory.outstanding_writes() > 0;

  task automatic test_reset_cfg();
    logic [31:0] status;
    logic [1:0]  response;
    int          refused;
    bit          weight_taken;
    tiles_job(30, 0);

    // rst_cfg_n alone with slow responses outstanding
    set_backpressure(0, 0, 0, 0, 30, 60, 40, 80);
    rows_job(40, 2, 6, 30);
    launch_job();
    wait_cycles(urange(200, 300));
    if (memory.outstanding_reads() + memory.outstanding_writes() == 0)
      fail("no transfer outstanding at the register reset");
    cfg_reset_during_job(8);

    lite_write(REG_CMD_COUNT, 32'd5, response);
    expect_equal("configuration write right after the register reset", 32'(response), 32'(SLVERR));
    lite_write(REG_CTRL, 32'h1, response);
    expect_equal("START right after the register reset", 32'(response), 32'(SLVERR));
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after the register reset", status & ~MAIN_BUSY, 32'h0);
    if ((status & MAIN_BUSY) == 0)
      fail("MAIN_BUSY low while the abort has transfers outstanding");
    reg_expect(REG_CMD_COUNT, 32'h0);
    reg_expect(REG_ROW_LEN, 32'h0);
    reg_expect(REG_IRQ_EN, 32'h0);
    refused = 0;
    weight_taken = 1'b0;
    do begin
      lite_read(REG_STATUS, status, response);
      if ((status & MAIN_BUSY) != 0) begin
        lite_write(REG_WEIGHT0, 32'h3, response);
        if (response != SLVERR && busy_at_write)
          fail($sformatf("configuration write while MAIN_BUSY answered %0d", response));
        if (response == OKAY) begin
          weight_taken = 1'b1;
          break;
        end
        lite_write(REG_CTRL, 32'h1, response);
        if (response == OKAY) begin
          if (busy_at_write)
            fail("START accepted while MAIN_BUSY");
          act(WAIT_IDLE, 4000);
          reg_write(REG_STATUS, 32'hF00);
          break;
        end
        refused++;
      end
    end while ((status & MAIN_BUSY) != 0);
    $display("reset_cfg: %0d START and configuration pairs refused during the abort", refused);
    if (memory.outstanding_reads() + memory.outstanding_writes() != 0)
      fail("abort ended with transfers outstanding");
    wait_cycles(40);
    act(ABANDON);
    act(CHECK_MEMORY, 0);
    reg_expect(REG_WEIGHT0, weight_taken ? 32'h3 : 32'h0);
    act(QUIET);
    run_job();

    // A second register reset in each cycle around the end of the abort
    for (int gap = 0; gap < 8; gap++) begin
      act(WAIT_IDLE, 4000);
      fill_settings();
      cfg_reset(8);
      repeat (gap) @(negedge clk);
      cfg_reset(8, 1'b0);
      lite_write(REG_CTRL, 32'h1, response);
      expect_equal($sformatf("START right after a second register reset, gap %0d", gap), 32'(response), 32'(SLVERR));
      act(WAIT_IDLE, 4000);
      expect_settings_reset();
      reg_expect(REG_STATUS, 32'h0);
    end
    run_job();
  endtask

  task automatic test_reset_both();
    tiles_job(24, 0);
    for (int i = 0; i < 6; i++) begin
      int kind;
      kind = i % 3;
      set_backpressure(urange(0, 30), urange(0, 30), urange(0, 40), urange(0, 20), 1, urange(1, 20), 0, urange(0, 40));
      rows_job(urange(8, 40), urange(0, 3), 3, 24);
      if (i >= 3) begin
        act(NEW_IMAGE, i, 0);
        act(TILE, i, 0, tile_beats_for(24));
        act(HEADER, i, 24);
      end
      launch_job();
      wait_cycles(urange(20, 300));
      #(period_ns * urange(0, 9) / 10.0);
      case (kind)
        0: both_resets();
        1: main_reset(16);
        default: cfg_reset_during_job(8);
      endcase
      act(SETTLE_ABANDONED, 1);
      act(QUIET);
      tiles_job(24, 0);
      rows_job(15, 1, 1, 24);
      run_job();
    end
  endtask

  // Kind 0 is rst_n alone, 1 rst_cfg_n alone and 2 both together, each at
  // its minimum length from the next falling edge of clk.
  task automatic sweep_reset(input int kind);
    case (kind)
      0:       main_reset(16, 1'b0);
      1:       cfg_reset_during_job(8, 1'b0);
      default: skewed_resets(0, 1'b0);
    endcase
  endtask

  // Error responses taken at the ports
  int read_errors_taken  = 0;
  int write_errors_taken = 0;

  always @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready && m_axi_rresp != OKAY)
      read_errors_taken++;
    if (m_axi_bvalid && m_axi_bready && m_axi_bresp != OKAY)
      write_errors_taken++;
  end

  // A reset in every cycle of the crossing of RD_ERR or WR_ERR. A job of one
  // row gets an error response to its command read or to its one write. The
  // read offsets run from the R handshake. The write offsets run from the
  // write that the memory takes, whose response is driven 1 or 2 cycles
  // later, so the first resets drop it. Each series runs at both response
  // latencies, which places the response in either phase of clk_cfg.
  task automatic sweep_error_crossing(input bit write_side);
    logic [31:0] error_bit;
    string       name;
    int          offsets;
    int          outcomes;
    string       pattern;
    bit          configured;
    error_bit = write_side ? WR_ERR : RD_ERR;
    name = write_side ? "WR_ERR" : "RD_ERR";
    offsets = write_side ? 4 : 3;
    outcomes = 0;
    pattern = "";
    configured = 1'b0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int latency = 0; latency < 2; latency++) begin
        bit kept_earlier;
        kept_earlier = 1'b0;
        for (int offset = 0; offset < offsets; offset++) begin
          int          taken_before;
          int          taken;
          logic [31:0] status;

          // Error job, configured only after a register reset
          if (configured)
            act(JOB_AGAIN);
          else
            act(JOB_BEGIN, 15, 0, 24);
          act(HEADER, (offset + 3 * latency) % NUM_ENGINES, 24);
          act(PREDICT);
          if (!configured) begin
            act(CONFIGURE, int'(OKAY));
            reg_write(REG_IRQ_EN, DONE | error_bit);
          end
          if (write_side) begin
            memory.b_error_percent = 100;
            memory.b_delay_min = 1 + latency;
            memory.b_delay_max = 1 + latency;
          end else begin
            memory.r_error_percent = 100;
            memory.r_latency_min = 1 + latency;
            memory.r_latency_max = 1 + latency;
          end
          taken_before = write_side ? write_errors_taken : read_errors_taken;
          reads_allowed = 1'b1;
          fork
            begin
              logic [1:0] response;
              lite_write(REG_CTRL, 32'h1, response);
            end
            begin
              if (write_side)
                wait (write_fire);
              else
                wait (m_axi_rvalid && m_axi_rready);
              repeat (offset) @(negedge clk);
              sweep_reset(kind);
            end
          join
          reads_allowed = 1'b0;
          act(QUIET);
          taken = (write_side ? write_errors_taken : read_errors_taken) - taken_before;
          configured = kind == 0;

          // After rst_n alone the bit may be lost or kept, but only from an
          // error response that was taken, and once kept at one offset it must
          // be kept at every later one.
          act(WAIT_IDLE, 4000);
          reg_read(REG_STATUS, status);
          if (status != 32'h0 && (kind != 0 || status != error_bit || taken == 0))
            fail($sformatf("STATUS 0x%h after reset kind %0d at offset %0d of the %s sweep, %0d error responses taken",
                           status, kind, offset, name, taken));
          if (kind == 0) begin
            if (status == error_bit)
              kept_earlier = 1'b1;
            else if (kept_earlier)
              fail($sformatf("%s lost at offset %0d after it was kept at an earlier one", name, offset));
            outcomes |= status == error_bit ? 2 : 1;
            pattern = {pattern, status == error_bit ? "k" : taken > 0 ? "l" : "-"};
          end

          // Following job, which a main reset alone leaves configured
          act(SETTLE, 0);
          if (configured)
            act(JOB_AGAIN);
          else
            act(JOB_BEGIN, 15, 0, 24);
          act(HEADER, NUM_ENGINES - 1 - (offset + latency) % NUM_ENGINES, 24);
          act(PREDICT);
          if (!configured) begin
            act(CONFIGURE, int'(OKAY));
            reg_write(REG_IRQ_EN, DONE | error_bit);
            configured = 1'b1;
          end
          act(START);
          finish_job_now();
        end
        if (kind == 0)
          pattern = {pattern, " "};
      end
    end
    $display("reset_sweep: %s after rst_n alone by offset (k kept, l lost, - no response taken): %s", name, pattern);
    if (outcomes != 3)
      fail($sformatf("the resets around the error response missed the crossing of %s", name));
  endtask

  // A configuration write and a STATUS read taken at the edge that performs
  // it return their responses at the same rising edge of clk_cfg, where the
  // monitor pairs them. It samples before each edge, as the master does.
  typedef struct packed {
    longint      perform_cycle;
    logic [31:0] value;
    logic [1:0]  response;
    logic        paired;
    logic [31:0] status;
    logic [1:0]  status_response;
  } paired_write_t;

  bit            pairing_on      = 1'b0;
  logic [31:0]   pairing_value   = '0;
  paired_write_t paired_writes[$];
  int            unpaired_reads  = 0;
  longint        main_fall_cycle = 0;

  always @(negedge rst_n)
    main_fall_cycle = cycle;

  always @(negedge clk) begin
    if (pairing_on && !clk_cfg) begin
      paired_write_t entry;
      if (s_axil_bvalid && s_axil_bready) begin
        entry.perform_cycle = cycle - 1;
        entry.value = pairing_value;
        entry.response = s_axil_bresp;
        entry.paired = s_axil_rvalid && s_axil_rready;
        entry.status = s_axil_rdata;
        entry.status_response = s_axil_rresp;
        paired_writes.push_back(entry);
      end else if (s_axil_rvalid && s_axil_rready) begin
        unpaired_reads++;
      end
      if (s_axil_wvalid && s_axil_wready)
        pairing_value = s_axil_wdata;
    end
  end

  // ROW_LEN writes three register cycles apart, the fastest that the slave
  // takes them. Each STATUS read is presented in the register cycle after a
  // write's address and data are taken, so it is taken as the write is
  // performed. The master's tasks are called directly because its queue
  // serves one transfer at a time.
  int stream_transfers = 0;

  task automatic write_stream(input int count, input logic [31:0] first_value);
    stream_transfers = 0;
    for (int i = 0; i < count; i++) begin
      fork
        automatic logic [31:0] value = first_value + 32'(i);
        begin
          logic [1:0] response;
          lite.write(REG_ROW_LEN, value, 4'hF, response);
          stream_transfers++;
        end
      join_none
      do
        @(negedge clk);
      while (!(!clk_cfg && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready));
      fork
        begin
          logic [31:0] status;
          logic [1:0]  response;
          lite.read(REG_STATUS, status, response);
          stream_transfers++;
        end
      join_none

      // The next write waits until this one's valid has dropped
      repeat (2) @(negedge clk);
    end
    wait (stream_transfers == 2 * count);
  endtask

  // rst_n alone in each of the 6 clk cycles of the write period. Edge 1 is
  // the first rising edge of clk after the fall, and the first write is
  // performed at edge -3 to 2. The synchronizer asserts the main reset 2 or
  // 3 edges after the fall, so MAIN_BUSY reads 0 up to edge 2 and 1 from
  // edge 4. A write is refused exactly when the STATUS read in its cycle
  // shows RUNNING or MAIN_BUSY.
  localparam int ENTRY_OFFSETS = 6;
  localparam int ENTRY_WRITES  = 4;
  localparam int ENTRY_FIRST   = -3;
  localparam int ENTRY_LAST    = 15;

  task automatic sweep_main_entry();
    logic [31:0] kept;
    logic [31:0] value;
    bit          covered [ENTRY_LAST - ENTRY_FIRST + 1];
    int          first_busy [2];
    int          writes;
    int          refused;
    first_busy[0] = -1;
    first_busy[1] = -1;
    writes = 0;
    refused = 0;
    for (int offset = 0; offset < ENTRY_OFFSETS; offset++) begin
      reg_read(REG_ROW_LEN, kept);
      paired_writes.delete();
      unpaired_reads = 0;
      pairing_on = 1'b1;
      fork
        write_stream(ENTRY_WRITES, 32'h100 * (offset + 1));
        begin
          do
            @(negedge clk);
          while (!(!clk_cfg && s_axil_awvalid && s_axil_awready));
          repeat (offset) @(negedge clk);
          main_reset(16, 1'b0);
        end
      join
      pairing_on = 1'b0;
      act(WAIT_IDLE, 4000);

      // Each write against the STATUS read in its cycle
      if (paired_writes.size() != ENTRY_WRITES || unpaired_reads != 0)
        fail($sformatf("offset %0d of the rst_n entry sweep: %0d write responses and %0d unpaired reads",
                       offset, paired_writes.size(), unpaired_reads));
      foreach (paired_writes[i]) begin
        paired_write_t entry;
        int            position;
        logic [1:0]    want;
        entry = paired_writes[i];
        position = int'(entry.perform_cycle - main_fall_cycle);
        writes++;
        if (!entry.paired || entry.status_response != OKAY) begin
          fail($sformatf("offset %0d: write %0d, performed at clk edge %0d after rst_n fell, has no STATUS read",
                         offset, i, position));
          continue;
        end
        want = (entry.status & (RUNNING | MAIN_BUSY)) != 0 ? SLVERR : OKAY;
        if (entry.response != want)
          fail($sformatf("offset %0d: write %0d of 0x%h at clk edge %0d after rst_n fell answered %0d, STATUS 0x%h",
                         offset, i, entry.value, position, entry.response, entry.status));
        if ((position <= 2 && entry.status != 32'h0) || (position >= 4 && entry.status != MAIN_BUSY))
          fail($sformatf("offset %0d: STATUS 0x%h at clk edge %0d after rst_n fell", offset, entry.status, position));
        if (entry.response == OKAY)
          kept = entry.value;
        else
          refused++;
        if (position >= ENTRY_FIRST && position <= ENTRY_LAST)
          covered[position - ENTRY_FIRST] = 1'b1;
        if ((entry.status & MAIN_BUSY) != 0 && (first_busy[position & 1] > position || first_busy[position & 1] < 0))
          first_busy[position & 1] = position;
      end

      // A refused write leaves the register as the last accepted one set it
      reg_read(REG_ROW_LEN, value);
      expect_equal($sformatf("ROW_LEN after offset %0d of the rst_n entry sweep", offset), value, kept & 32'hFFFF);
      rows_job(15, 0, 1, 24, 1 << (offset % NUM_ENGINES));
      run_job();
    end
    for (int position = ENTRY_FIRST; position <= ENTRY_LAST; position++)
      if (!covered[position - ENTRY_FIRST])
        fail($sformatf("no configuration write performed at clk edge %0d after rst_n fell", position));
    $display("reset_sweep: %0d ROW_LEN writes around the fall of rst_n, %0d refused, MAIN_BUSY from clk edge %0d or %0d",
             writes, refused, first_busy[1], first_busy[0]);
  endtask

  // A reset in every cycle of the start toggle, the end-of-job levels and the
  // error levels
  task automatic test_reset_sweep();
    int outcomes;
    tiles_job(24, 0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        int reads_before;
        rows_job(15, 0, 1, 24, 'h11 << (offset % 4));
        act(PREDICT);
        act(CONFIGURE, int'(OKAY));
        reg_write(REG_IRQ_EN, DONE);
        reads_allowed = 1'b1;
        fork
          begin
            logic [1:0] response;
            lite_write(REG_CTRL, 32'h1, response);
          end
          begin
            wait (s_axil_wvalid && s_axil_wready);
            repeat (offset) @(negedge clk);
            sweep_reset(kind);
          end
        join
        act(WAIT_IDLE, 4000);
        reg_expect(REG_STATUS, 32'h0);
        act(SETTLE, 0);
        reads_before = memory.ar_count;
        wait_cycles(60);
        if (memory.ar_count != reads_before)
          fail("reads after a reset at the start toggle");
        rows_job(15, 0, 1, 24, 'h01);
        run_job();
      end
    end

    // The offsets run from the last write response past the rise of irq, so
    // a main reset alone must both lose and keep DONE.
    outcomes = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        int          responses;
        logic [31:0] status;
        rows_job(15, 0, 1, 24, 1 << (offset % NUM_ENGINES));
        launch_job();
        responses = memory.b_count;
        wait (memory.b_count >= responses + 1);
        repeat (offset) @(negedge clk);
        sweep_reset(kind);
        reads_allowed = 1'b0;

        // DONE stays only if it was recorded before a main reset alone
        act(WAIT_IDLE, 4000);
        reg_read(REG_STATUS, status);
        if (status != 32'h0 && (kind != 0 || status != DONE))
          fail($sformatf("STATUS 0x%h after reset kind %0d at %0d cycles after the last write response",
                         status, kind, offset));
        if (kind == 0)
          outcomes |= status == DONE ? 2 : 1;
        act(SETTLE, 0);
        rows_job(15, 0, 1, 24, (1 << (NUM_ENGINES - 1)) >> (offset % NUM_ENGINES));
        run_job();
      end
    end
    if (outcomes != 3)
      fail("the resets after the last write response missed the crossing of DONE");

    // A job of one malformed command sets CMD_ERR a few cycles after its read
    // returns and DONE some cycles later. The offsets run from that read past
    // the crossing of DONE, so a main reset alone must give all three outcomes.
    outcomes = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        logic [255:0] word;
        logic [31:0]  status;
        act(JOB_BEGIN, 15, 0, 24);
        word = '0;
        word[255:254] = 2'd2;
        act_raw(word);
        act(PREDICT);
        act(CONFIGURE, int'(OKAY));
        reg_write(REG_IRQ_EN, DONE | CMD_ERR);
        reads_allowed = 1'b1;
        fork
          begin
            logic [1:0] response;
            lite_write(REG_CTRL, 32'h1, response);
          end
          begin
            wait (m_axi_rvalid && m_axi_rready);
            repeat (offset) @(negedge clk);
            sweep_reset(kind);
          end
        join
        act(WAIT_IDLE, 4000);
        reg_read(REG_STATUS, status);
        if (status != 32'h0 && (kind != 0 || (status != CMD_ERR && status != (CMD_ERR | DONE))))
          fail($sformatf("STATUS 0x%h after reset kind %0d at %0d cycles after a malformed command was read",
                         status, kind, offset));
        if (kind == 0)
          outcomes |= status == 32'h0 ? 1 : status == CMD_ERR ? 2 : 4;
        act(SETTLE, 0);
      end
    end
    if (outcomes != 7)
      fail("the resets after the malformed command missed the crossing of CMD_ERR or DONE");

    sweep_error_crossing(1'b0);
    sweep_error_crossing(1'b1);
    sweep_main_entry();
    rows_job(15, 0, 1, 24);
    run_job();
  endtask

  // --------------------------------------------------------------------------
  // Resets at their minimum length from the start and at the edges
  // --------------------------------------------------------------------------

  // Both ports are low from time 0, over 16 rising edges of clk and 8 of
  // clk_cfg, so the start state is the one the simulator gave.
  task automatic power_on_minimum();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // Both asserted together, the first released at its minimum length and the
  // other skew cycles later (main first for a negative skew)
  task automatic skewed_resets(input int skew, input bit aligned = 1'b1);
    reset_edge(aligned);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    reads_allowed = 1'b0;
    repeat (16) @(negedge clk);
    if (skew < 0)
      rst_n = 1'b1;
    if (skew > 0)
      rst_cfg_n = 1'b1;
    repeat (skew < 0 ? -skew : skew) @(negedge clk);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // START in the first register cycle after a reset must be refused and
  // must start nothing.
  task automatic refused_start(input string after);
    logic [1:0] response;
    int         reads_before;
    reads_before = memory.ar_count;
    lite_write(REG_CTRL, 32'h1, response);
    expect_equal($sformatf("START in the first register cycle after %s", after), 32'(response), 32'(SLVERR));
    wait_cycles(40);
    if (memory.ar_count != reads_before)
      fail($sformatf("reads after a START refused after %s", after));
  endtask

  // A read and an IRQ_EN write in the first register cycle after rst_cfg_n
  task automatic first_register_access();
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(REG_ID, data, response);
    if (cfg_accepted != 3)
      fail($sformatf("read after the register reset taken at clk_cfg edge %0d, not 3", cfg_accepted));
    expect_equal("ID read in the first register cycle", data, 32'h4250_0100);
    expect_equal("ID read response in the first register cycle", 32'(response), 32'(OKAY));
    reg_write(REG_IRQ_EN, DONE);
    reg_expect(REG_IRQ_EN, DONE);
  endtask

  task automatic test_reset_start();
    int first_taken;
    bit refused_after_taken;

    // From the simulator's start state with both resets at their minimum
    expect_settings_reset();
    reg_expect(REG_STATUS, 32'h0);
    tiles_job(30, 0);
    rows_job(20, 1, 2, 30);
    run_job();

    // Both together, released from 7 cycles apart to together, in mid-traffic
    for (int skew = -7; skew <= 7; skew++) begin
      set_backpressure(urange(0, 20), urange(0, 20), urange(0, 30), urange(0, 20), 1, urange(1, 12), 0, urange(0, 30));
      rows_job(urange(10, 40), urange(0, 3), 2, 30);
      launch_job();
      wait_cycles(urange(30, 200));
      skewed_resets(skew);
      refused_start($sformatf("both resets, skew %0d", skew));
      act(SETTLE_ABANDONED, 0);
      expect_settings_reset();
      reg_expect(REG_STATUS, 32'h0);
      act(QUIET);
      rows_job(15, 1, 1, 30, 1 << ((skew + 7) % NUM_ENGINES));
      run_job();
    end

    // Each alone at its minimum length, from a random cycle of random traffic
    // and either phase of clk_cfg
    for (int i = 0; i < 8; i++) begin
      bit tiles_touched;
      tiles_touched = 1'b0;
      set_backpressure(urange(0, 20), urange(0, 20), urange(0, 30), urange(0, 20), 1, urange(1, 12), 0, urange(0, 30));
      act(JOB_BEGIN, urange(8, 50), urange(0, 3), 30);
      for (int r = 0; r < 6; r++)
        act(HEADER, urange(0, NUM_ENGINES - 1), 30);
      if (urange(0, 1) == 1) begin
        int engine;
        engine = urange(0, NUM_ENGINES - 1);
        act(NEW_IMAGE, engine, 0);
        act(TILE, engine, 0, tile_beats_for(30));
        act(HEADER, engine, 30);
        tiles_touched = 1'b1;
      end
      launch_job();
      wait_cycles(urange(20, 400));
      if (i % 2 == 0) begin
        main_reset(16, 1'(urange(0, 1)));
        refused_start("the main reset");
      end else begin
        cfg_reset_during_job(8, 1'(urange(0, 1)));
        first_register_access();
      end
      act(SETTLE_ABANDONED, int'(tiles_touched));
      act(QUIET);
      if (tiles_touched)
        tiles_job(30, 0);
      rows_job(15, 0, 1, 30);
      run_job();
    end

    // START in each register cycle after rst_n alone; once one is taken, every
    // later one must be
    first_taken = -1;
    refused_after_taken = 1'b0;
    for (int offset = 0; offset < 10; offset++) begin
      logic [1:0] response;
      int         reads_before;
      rows_job(31, 0, 1, 30, 1 << (offset % NUM_ENGINES));
      launch_job();
      wait_cycles(urange(30, 60));
      main_reset(16);
      act(ABANDON);
      act(CHECK_MEMORY, 0);
      act(PREDICT);
      repeat (offset) cfg_edge();
      reads_before = memory.ar_count;
      reads_allowed = 1'b1;
      lite_write(REG_CTRL, 32'h1, response);
      if (response == OKAY) begin
        if (first_taken < 0)
          first_taken = offset;
        finish_job_now();
        act(CHECK_CONFIGURATION);
      end else begin
        expect_equal($sformatf("START %0d register cycles after the main reset", offset), 32'(response), 32'(SLVERR));
        if (first_taken >= 0)
          refused_after_taken = 1'b1;
        reads_allowed = 1'b0;
        wait_cycles(40);
        if (memory.ar_count != reads_before)
          fail("a START refused after the main reset issued reads");
        act(WAIT_IDLE, 4000);
        act(CHECK_CONFIGURATION);
        reg_write(REG_IRQ_EN, DONE);
        act(START);
        finish_job_now();
      end
    end
    $display("reset_start: START first taken %0d register cycles after rst_n rose", first_taken);
    if (first_taken < 0 || refused_after_taken)
      fail("START after the main reset was never taken, or refused after it had been taken");
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] hardware;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    act(QUIET);
    power_on_minimum();

    // The bench sizes its model by its own engine count. The read goes out in
    // the first register cycle after both resets.
    reg_read(REG_HWCFG, hardware);
    if (hardware !== 32'(NUM_ENGINES)) begin
      $display("BENCH FAIL HWCFG reads 0x%h, the bench expects %0d engines", hardware, NUM_ENGINES);
      $fatal(1, "engine count");
    end
    if (cfg_accepted != 3)
      fail($sformatf("first read after power-on taken at clk_cfg edge %0d, not 3", cfg_accepted));

    case (test_name)
      "workload":    test_workload();
      "stress":      test_stress();
      "inphase":     test_inphase();
      "errors":      test_errors();
      "cases":       test_cases();
      "tiles": begin
        test_tiles();
        test_queue();
      end
      "reset_main":  test_reset_main();
      "reset_cfg":   test_reset_cfg();
      "reset_both": begin
        test_reset_start();
        test_reset_both();
      end
      "reset_sweep": test_reset_sweep();
      "reset_start": test_reset_start();
      "queue":       test_queue();
      "status_poll": test_status_poll();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    bench_errors += scoreboard.errors + memory.protocol_errors + lite.protocol_errors + lite.check_errors;
    $display("test %s: %0d writes checked, %0d cycles", test_name, scoreboard.checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", bench_errors);
      $fatal(1, "test %s failed", test_name);
    end
    $finish;
  end

endmodule
