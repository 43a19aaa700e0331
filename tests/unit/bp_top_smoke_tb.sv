// ============================================================================
// bp_top_smoke_tb.sv    Quick run of the top with every engine
// ============================================================================

`timescale 1ns/1ps

module bp_top_smoke_tb;

  localparam int NUM_ENGINES   = 6;
  localparam int SCAN_CHAINS   = NUM_ENGINES * 4 + 8;
  localparam int ROW_VOXELS    = 17;
  localparam int ROUNDS        = 2;
  localparam int ROWS_PER_SET  = 4;

  localparam logic [39:0] COMMAND_BASE = 40'h10_0000_0000;
  localparam logic [39:0] PAYLOAD_BASE = 40'h20_0000_0000;
  localparam logic [39:0] ROW_BASE     = 40'h30_0000_0000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  longint cycle = 0;

  always #1 clk = !clk;

  // Register clock at half rate with rising edges on those of clk
  initial begin
    #1;
    forever begin
      clk_cfg = 1'b1;
      #2;
      clk_cfg = 1'b0;
      #2;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic [SCAN_CHAINS-1:0] scan_out;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid = 1'b0;
  logic         rready;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready = 1'b0;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready = 1'b0;
  logic [1:0]   bresp;
  logic         bvalid = 1'b0;
  logic         bready;
  logic [11:0]  lite_awaddr;
  logic         lite_awvalid = 1'b0;
  logic         lite_awready;
  logic [31:0]  lite_wdata;
  logic [3:0]   lite_wstrb;
  logic         lite_wvalid = 1'b0;
  logic         lite_wready;
  logic [1:0]   lite_bresp;
  logic         lite_bvalid;
  logic         lite_bready = 1'b0;
  logic [11:0]  lite_araddr;
  logic         lite_arvalid = 1'b0;
  logic         lite_arready;
  logic [31:0]  lite_rdata;
  logic [1:0]   lite_rresp;
  logic         lite_rvalid;
  logic         lite_rready = 1'b0;
  logic         irq;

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
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_bresp    (bresp),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .s_axil_awaddr  (lite_awaddr),
    .s_axil_awvalid (lite_awvalid),
    .s_axil_awready (lite_awready),
    .s_axil_wdata   (lite_wdata),
    .s_axil_wstrb   (lite_wstrb),
    .s_axil_wvalid  (lite_wvalid),
    .s_axil_wready  (lite_wready),
    .s_axil_bresp   (lite_bresp),
    .s_axil_bvalid  (lite_bvalid),
    .s_axil_bready  (lite_bready),
    .s_axil_araddr  (lite_araddr),
    .s_axil_arvalid (lite_arvalid),
    .s_axil_arready (lite_arready),
    .s_axil_rdata   (lite_rdata),
    .s_axil_rresp   (lite_rresp),
    .s_axil_rvalid  (lite_rvalid),
    .s_axil_rready  (lite_rready),
    .irq            (irq)
  );

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  logic [255:0] memory [longint];
  int           errors = 0;

  function automatic logic [255:0] memory_read(logic [39:0] address);
    longint key;
    key = longint'(address >> 5);
    if (memory.exists(key))
      return memory[key];
    return '0;
  endfunction

  // Read channel
  logic [39:0] read_queue_address [$];
  logic [7:0]  read_queue_length  [$];
  logic [39:0] read_address;
  int          read_left = 0;
  int          read_delay = 0;

  always @(posedge clk) begin
    arready <= ($urandom_range(0, 3) != 0);
    if (arvalid && arready) begin
      read_queue_address.push_back(araddr);
      read_queue_length.push_back(arlen);
      if ((araddr[8:0] + (40'(arlen) + 1) * 32) > 512) begin
        $display("ERROR read crosses 512 bytes at %h length %0d", araddr, arlen);
        errors++;
      end
    end
    if (rvalid && rready) begin
      rvalid <= 1'b0;
      read_address = read_address + 32;
      read_left--;
    end
    if (!rvalid || rready) begin
      if (read_left == 0 && read_queue_address.size() != 0 && read_delay == 0) begin
        read_address = read_queue_address.pop_front();
        read_left    = int'(read_queue_length.pop_front()) + 1;
        read_delay   = 6;
      end
      if (read_delay != 0)
        read_delay--;
      else if (read_left != 0 && $urandom_range(0, 7) != 0) begin
        rvalid <= 1'b1;
        rdata  <= memory_read(read_address);
        rresp  <= 2'd0;
        rlast  <= (read_left == 1);
      end
    end
    if (!rst_n) begin
      rvalid <= 1'b0;
      read_left = 0;
      read_queue_address.delete();
      read_queue_length.delete();
    end
  end

  // Write channel
  logic [39:0]  write_queue_address [$];
  logic [255:0] write_queue_data    [$];
  logic [31:0]  write_queue_strobe  [$];
  int           write_count [longint];
  int           response_pending = 0;
  int           writes_seen = 0;
  int           stall_left = 0;
  longint       long_stall_cycle = -1;
  int           hold_cycles = 0;
  int           fifo_peak = 0;

  // Hold activity and the deepest voxel FIFO
  always @(posedge clk) begin
    if (dut.vox_hold)
      hold_cycles++;
  end

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : fifo_watch
    always @(posedge clk) begin
      if (int'(dut.collector.lane[engine].collector_lane.fifo_count) > fifo_peak)
        fifo_peak = int'(dut.collector.lane[engine].collector_lane.fifo_count);
    end
  end

  always @(posedge clk) begin
    if (stall_left != 0) begin
      stall_left--;
      awready <= 1'b0;
      wready  <= 1'b0;
    end else begin
      awready <= ($urandom_range(0, 4) != 0);
      wready  <= ($urandom_range(0, 4) != 0);
      if ($urandom_range(0, 199) == 0)
        stall_left = $urandom_range(20, 60);
      if (cycle == long_stall_cycle)
        stall_left = 300;
    end
    if (awvalid && awready)
      write_queue_address.push_back(awaddr);
    if (wvalid && wready) begin
      write_queue_data.push_back(wdata);
      write_queue_strobe.push_back(wstrb);
    end
    if (write_queue_address.size() != 0 && write_queue_data.size() != 0) begin
      logic [39:0]  address;
      logic [255:0] data;
      logic [31:0]  strobe;
      longint       key;
      address = write_queue_address.pop_front();
      data    = write_queue_data.pop_front();
      strobe  = write_queue_strobe.pop_front();
      key     = longint'(address >> 5);
      if (!memory.exists(key))
        memory[key] = '0;
      for (int lane = 0; lane < 32; lane++)
        if (strobe[lane])
          memory[key][8*lane +: 8] = data[8*lane +: 8];
      if (!write_count.exists(key))
        write_count[key] = 0;
      write_count[key]++;
      writes_seen++;
      response_pending++;
      if (^data === 1'bx && strobe == '1) begin
        $display("ERROR unknown voxel data at %h", address);
        errors++;
      end
    end
    if (bvalid && bready)
      bvalid <= 1'b0;
    if ((!bvalid || bready) && response_pending != 0 && $urandom_range(0, 1) == 0) begin
      bvalid <= 1'b1;
      bresp  <= 2'd0;
      response_pending--;
    end
    if (!rst_n) begin
      bvalid <= 1'b0;
      response_pending = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // The master is a clocked process fed from a request queue, so every
  // handshake is judged on the values before the edge.
  logic        request_write   [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data    [$];
  logic [31:0] reply_data;
  logic [1:0]  reply_response;
  int          replies = 0;
  logic        lite_busy = 1'b0;
  logic        lite_write;

  always @(posedge clk_cfg) begin
    if (!lite_busy && request_write.size() != 0) begin
      lite_busy    <= 1'b1;
      lite_write   <= request_write[0];
      lite_awaddr  <= request_address[0];
      lite_araddr  <= request_address[0];
      lite_wdata   <= request_data[0];
      lite_wstrb   <= 4'hF;
      lite_awvalid <= request_write[0];
      lite_wvalid  <= request_write[0];
      lite_arvalid <= !request_write[0];
      lite_bready  <= 1'b1;
      lite_rready  <= 1'b1;
      void'(request_write.pop_front());
      void'(request_address.pop_front());
      void'(request_data.pop_front());
    end
    if (lite_awvalid && lite_awready)
      lite_awvalid <= 1'b0;
    if (lite_wvalid && lite_wready)
      lite_wvalid <= 1'b0;
    if (lite_arvalid && lite_arready)
      lite_arvalid <= 1'b0;
    if (lite_busy && lite_write && lite_bvalid && lite_bready) begin
      reply_response <= lite_bresp;
      replies        <= replies + 1;
      lite_busy      <= 1'b0;
      lite_bready    <= 1'b0;
    end
    if (lite_busy && !lite_write && lite_rvalid && lite_rready) begin
      reply_data     <= lite_rdata;
      reply_response <= lite_rresp;
      replies        <= replies + 1;
      lite_busy      <= 1'b0;
      lite_rready    <= 1'b0;
    end
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int expected;
    expected = replies + 1;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    while (replies != expected)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    register_access(1'b1, address, data);
    response = reply_response;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0);
    data = reply_data;
  endtask

  task automatic register_set(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    register_write(address, data, response);
    if (response != 2'd0) begin
      $display("ERROR write to %h answered %0d", address, response);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Command list
  // ---------------------------------------------------------------------------

  int command_total = 0;

  function automatic logic [39:0] row_address(int engine, int round, int row);
    return ROW_BASE + 40'(engine) * 40'h1_0000 + 40'((round * ROWS_PER_SET + row) * 64);
  endfunction

  task automatic add_command(input logic [255:0] command);
    memory[longint'((COMMAND_BASE >> 5) + 40'(command_total))] = command;
    command_total++;
  endtask

  task automatic build_list();
    logic [255:0] command;
    logic [39:0]  payload;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        int first;
        int count;
        first   = round * 20;
        count   = (round == 0) ? 20 : 9;
        payload = PAYLOAD_BASE + 40'((engine * 64 + round * 32) * 32) + 40'(engine * 96);
        for (int beat = 0; beat < count; beat++)
          memory[longint'((payload >> 5) + 40'(beat))] = {8{32'(engine * 1000 + round * 100 + beat)}};
        command           = '0;
        command[255:254]  = 2'd1;
        command[253:251]  = 3'(engine);
        command[250:216]  = payload[39:5];
        command[25:16]    = 10'(count);
        command[9:0]      = 10'(first);
        add_command(command);
      end
      for (int row = 0; row < ROWS_PER_SET; row++) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          command          = '0;
          command[253:251] = 3'(engine);
          command[250:216] = row_address(engine, round, row) >> 5;
          for (int view = 0; view < 9; view++)
            command[24*view +: 24] = 24'((view * 3 + row) << 14);
          add_command(command);
        end
      end
    end
    command          = '0;
    command[255:254] = 2'd2;
    add_command(command);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  logic [1:0]  response;
  int          row_writes;

  initial begin
    build_list();

    repeat (20) @(posedge clk);
    rst_n     <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (20) @(posedge clk);

    register_read(12'h000, value);
    if (value != 32'h4250_0100) begin
      $display("ERROR ID reads %h", value);
      errors++;
    end

    register_set(12'h020, COMMAND_BASE[31:0]);
    register_set(12'h024, 32'(COMMAND_BASE[39:32]));
    register_set(12'h028, command_total);
    register_set(12'h02C, ROW_VOXELS - 1);
    register_set(12'h030, 1);
    register_set(12'h010, 32'h0000_0100);
    for (int view = 0; view < 9; view++) begin
      register_set(12'h040 + 12'(4 * view), 32'(1 << 14));
      register_set(12'h080 + 12'(4 * view), 32'(view + 1));
    end

    long_stall_cycle = cycle + 300;
    register_set(12'h008, 1);
    register_write(12'h02C, 5, response);
    if (response != 2'd2) begin
      $display("ERROR configuration write during a job answered %0d", response);
      errors++;
    end

    fork
      begin
        wait (irq);
      end
      begin
        repeat (40000) @(posedge clk);
        $display("ERROR no interrupt after 40000 cycles");
        errors++;
      end
    join_any
    disable fork;

    register_read(12'h00C, value);
    $display("STATUS %h at cycle %0d, %0d writes, vox_hold high %0d cycles, FIFO peak %0d", value, cycle, writes_seen,
             hold_cycles, fifo_peak);
    if (value[0] || !value[8] || !value[11] || value[9] || value[10]) begin
      $display("ERROR STATUS %h", value);
      errors++;
    end

    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      row_writes = 0;
      for (int round = 0; round < ROUNDS; round++)
        for (int row = 0; row < ROWS_PER_SET; row++)
          for (int beat = 0; beat < 2; beat++) begin
            longint key;
            key = longint'((row_address(engine, round, row) >> 5) + 40'(beat));
            if (write_count.exists(key) && write_count[key] == 1)
              row_writes++;
            else begin
              $display("ERROR engine %0d round %0d row %0d beat %0d written %0d times", engine, round, row, beat,
                       write_count.exists(key) ? write_count[key] : 0);
              errors++;
            end
          end
      $display("engine %0d: %0d row beats written", engine, row_writes);
    end
    if (writes_seen != NUM_ENGINES * ROUNDS * ROWS_PER_SET * 2) begin
      $display("ERROR %0d writes", writes_seen);
      errors++;
    end

    register_set(12'h00C, 32'h0000_0F00);
    repeat (4) @(posedge clk_cfg);
    if (irq) begin
      $display("ERROR interrupt stays after clearing");
      errors++;
    end

    if (errors == 0)
      $display("PASS bp_top smoke");
    else
      $display("FAIL bp_top smoke, %0d errors", errors);
    $finish;
  end

endmodule
