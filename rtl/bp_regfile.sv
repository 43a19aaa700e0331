// ============================================================================
// bp_regfile.sv    AXI4-Lite configuration and status registers
// ============================================================================

module bp_regfile #(
  parameter int NUM_ENGINES = 8
) (
  input  logic         clk_cfg,
  input  logic         cfg_reset_n,
  input  logic         main_reset_n,

  // AXI4-Lite slave
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // Main domain transfers
  output logic         start_toggle,
  input  logic         start_acknowledge,
  input  logic         main_busy,
  input  logic [3:0]   event_flags,

  // Configuration
  output logic [34:0]  command_base,
  output logic [19:0]  command_count,
  output logic [15:0]  row_length,
  output logic [1:0]   trim,
  output logic [215:0] steps,
  output logic [143:0] weights
);

  localparam logic [31:0] ID_VALUE = 32'h4250_0100;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  // Word offsets
  localparam logic [9:0] OFFSET_ID          = 10'h000;
  localparam logic [9:0] OFFSET_HWCFG       = 10'h001;
  localparam logic [9:0] OFFSET_CTRL        = 10'h002;
  localparam logic [9:0] OFFSET_STATUS      = 10'h003;
  localparam logic [9:0] OFFSET_IRQ_EN      = 10'h004;
  localparam logic [9:0] OFFSET_CMD_BASE_LO = 10'h008;
  localparam logic [9:0] OFFSET_CMD_BASE_HI = 10'h009;
  localparam logic [9:0] OFFSET_CMD_COUNT   = 10'h00A;
  localparam logic [9:0] OFFSET_ROW_LEN     = 10'h00B;
  localparam logic [9:0] OFFSET_TRIM        = 10'h00C;
  localparam logic [9:0] OFFSET_STEP0       = 10'h010;
  localparam logic [9:0] OFFSET_WEIGHT0     = 10'h020;

  logic [9:0]  write_offset;
  logic        write_address_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_data_held;
  logic        write_perform;
  logic [31:0] write_mask;
  logic        write_config;
  logic        write_known;
  logic        write_start;
  logic        write_refused;
  logic        config_enable;

  logic [26:0] base_low;
  logic [7:0]  base_high;
  logic [3:0]  irq_enable;
  logic [3:0]  sticky;
  logic        running;
  logic        main_busy_seen;
  logic        main_busy_level;
  logic        acknowledge_seen;
  logic [3:0]  flags_seen;
  logic [3:0]  flag_events;
  logic [3:0]  sticky_clear;

  logic [23:0] step_register   [9];
  logic [15:0] weight_register [9];

  logic [9:0]  read_offset;
  logic [31:0] read_value;
  logic        read_known;

  // ---------------------------------------------------------------------------
  // Main domain levels
  // ---------------------------------------------------------------------------

  // These samplers have no reset: in and after a reset of either domain they
  // hold the present value, so no edge is seen that did not happen.
  always_ff @(posedge clk_cfg) begin
    main_busy_seen   <= main_busy;
    acknowledge_seen <= start_acknowledge;
    flags_seen       <= event_flags;
  end

  assign flag_events = event_flags & ~flags_seen;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  assign s_axil_awready = cfg_reset_n && !write_address_held && !s_axil_bvalid;
  assign s_axil_wready  = cfg_reset_n && !write_data_held && !s_axil_bvalid;

  always_ff @(posedge clk_cfg) begin
    if (s_axil_awvalid && s_axil_awready)
      write_offset <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else if (write_perform) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready)
        write_address_held <= 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        write_data_held <= 1'b1;
    end
  end

  assign write_perform = write_address_held && write_data_held;
  assign write_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Write decode
  always_comb begin
    write_config = 1'b0;
    write_known  = 1'b1;
    case (write_offset)
      OFFSET_ID, OFFSET_HWCFG, OFFSET_CTRL, OFFSET_STATUS, OFFSET_IRQ_EN: write_config = 1'b0;
      OFFSET_CMD_BASE_LO, OFFSET_CMD_BASE_HI, OFFSET_CMD_COUNT, OFFSET_ROW_LEN, OFFSET_TRIM: write_config = 1'b1;
      default: begin
        write_config = (write_offset >= OFFSET_STEP0 && write_offset < OFFSET_STEP0 + 10'd9)
                    || (write_offset >= OFFSET_WEIGHT0 && write_offset < OFFSET_WEIGHT0 + 10'd9);
        write_known  = write_config;
      end
    endcase
  end

  // START is a write of 1 to CTRL bit 0 with its byte enabled.
  assign write_start   = (write_offset == OFFSET_CTRL) && write_strobe[0] && write_data[0];
  // A write is refused on the same levels that a read of STATUS in its cycle
  // returns as RUNNING and MAIN_BUSY.
  assign main_busy_level = main_busy_seen || !main_reset_n;
  assign write_refused   = !write_known
                        || (write_config && (running || main_busy_level))
                        || (write_start && (running || main_busy_level));

  assign config_enable = write_perform && write_config && !running && !main_busy_level;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      s_axil_bvalid <= 1'b0;
    else if (write_perform)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      s_axil_bresp <= OKAY;
    else if (write_perform)
      s_axil_bresp <= write_refused ? SLVERR : OKAY;
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      base_low      <= '0;
      base_high     <= '0;
      command_count <= '0;
      row_length    <= '0;
      trim          <= '0;
      irq_enable    <= '0;
      for (int view = 0; view < 9; view++) begin
        step_register[view]   <= '0;
        weight_register[view] <= '0;
      end
    end else begin
      if (write_perform && write_offset == OFFSET_IRQ_EN)
        irq_enable <= (irq_enable & ~write_mask[11:8]) | (write_data[11:8] & write_mask[11:8]);
      if (config_enable) begin
        case (write_offset)
          OFFSET_CMD_BASE_LO: base_low      <= (base_low & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
          OFFSET_CMD_BASE_HI: base_high     <= (base_high & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
          OFFSET_CMD_COUNT:   command_count <= (command_count & ~write_mask[19:0]) | (write_data[19:0] & write_mask[19:0]);
          OFFSET_ROW_LEN:     row_length    <= (row_length & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          OFFSET_TRIM:        trim          <= (trim & ~write_mask[1:0]) | (write_data[1:0] & write_mask[1:0]);
          default: begin
            for (int view = 0; view < 9; view++) begin
              if (write_offset == OFFSET_STEP0 + 10'(view))
                step_register[view] <= (step_register[view] & ~write_mask[23:0]) | (write_data[23:0] & write_mask[23:0]);
              if (write_offset == OFFSET_WEIGHT0 + 10'(view))
                weight_register[view] <= (weight_register[view] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
            end
          end
        endcase
      end
    end
  end

  assign command_base = {base_high, base_low};

  always_comb begin
    for (int view = 0; view < 9; view++) begin
      steps[24*view +: 24]   = step_register[view];
      weights[16*view +: 16] = weight_register[view];
    end
  end

  // ---------------------------------------------------------------------------
  // Start and status
  // ---------------------------------------------------------------------------

  // RUNNING clears at the edge that samples the main domain's busy level low,
  // the edge at which main_busy_seen falls and the sticky DONE is set, so no
  // read returns DONE with RUNNING.

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n) begin
      start_toggle <= 1'b0;
      running      <= 1'b0;
    end else if (write_perform && write_start && !write_refused) begin
      start_toggle <= !start_toggle;
      running      <= 1'b1;
    end else if (running && acknowledge_seen == start_toggle && !main_busy)
      running <= 1'b0;
  end

  assign sticky_clear = (write_perform && write_offset == OFFSET_STATUS) ? (write_data[11:8] & write_mask[11:8]) : 4'd0;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      sticky <= '0;
    else
      sticky <= (sticky & ~sticky_clear) | flag_events;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      irq <= 1'b0;
    else
      irq <= |(sticky & irq_enable);
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  assign s_axil_arready = cfg_reset_n && !s_axil_rvalid;
  assign read_offset    = s_axil_araddr[11:2];

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (read_offset)
      OFFSET_ID:          read_value = ID_VALUE;
      OFFSET_HWCFG:       read_value = 32'(NUM_ENGINES);
      OFFSET_CTRL:        read_value = '0;
      OFFSET_STATUS:      read_value = {20'd0, sticky, 6'd0, main_busy_level, running};
      OFFSET_IRQ_EN:      read_value = {20'd0, irq_enable, 8'd0};
      OFFSET_CMD_BASE_LO: read_value = {base_low, 5'd0};
      OFFSET_CMD_BASE_HI: read_value = {24'd0, base_high};
      OFFSET_CMD_COUNT:   read_value = {12'd0, command_count};
      OFFSET_ROW_LEN:     read_value = {16'd0, row_length};
      OFFSET_TRIM:        read_value = {30'd0, trim};
      default: begin
        read_known = 1'b0;
        for (int view = 0; view < 9; view++) begin
          if (read_offset == OFFSET_STEP0 + 10'(view)) begin
            read_value = {8'd0, step_register[view]};
            read_known = 1'b1;
          end
          if (read_offset == OFFSET_WEIGHT0 + 10'(view)) begin
            read_value = {16'd0, weight_register[view]};
            read_known = 1'b1;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      s_axil_rvalid <= 1'b0;
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  always_ff @(posedge clk_cfg) begin
    if (s_axil_arvalid && s_axil_arready)
      s_axil_rdata <= read_value;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_reset_n)
      s_axil_rresp <= OKAY;
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_rresp <= read_known ? OKAY : SLVERR;
  end

endmodule
