// ============================================================================
// bp_axi_memory.sv    AXI4 memory slave with programmable stalls
// ============================================================================

module bp_axi_memory #(
  parameter logic [39:0] BASE  = 40'hA5_C000_0000,
  parameter int          BEATS = 32768
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  output logic         write_fire,
  output logic [39:0]  write_address,
  output logic [31:0]  write_strobes,
  output logic [255:0] write_data
);

  // --------------------------------------------------------------------------
  // Storage and stall settings
  // --------------------------------------------------------------------------

  logic [255:0] mem [0:BEATS-1];

  int ar_low_percent = 0;
  int aw_low_percent = 0;
  int w_low_percent  = 0;
  int r_gap_percent  = 0;
  int r_latency_min  = 1;
  int r_latency_max  = 1;
  int b_delay_min    = 0;
  int b_delay_max    = 0;
  int r_error_percent = 0;
  int b_error_percent = 0;
  bit ar_force_low   = 0;
  bit aw_force_low   = 0;
  bit w_force_low    = 0;
  int r_gap_schedule[$];

  // Traffic counters
  longint cycle           = 0;
  int     ar_count        = 0;
  int     r_count         = 0;
  int     aw_count        = 0;
  int     w_count         = 0;
  int     b_count         = 0;
  int     r_error_count   = 0;
  int     b_error_count   = 0;
  int     protocol_errors = 0;
  int     reset_cycles    = 0;

  // Off while the scan chains shift, when netlist outputs carry chain data
  bit     checks_on       = 1'b1;

  typedef struct {
    logic [39:0] address;
    int          beats;
    longint      ready_cycle;
  } burst_t;

  burst_t      read_queue[$];
  logic [39:0] aw_queue[$];
  logic [255:0] w_data_queue[$];
  logic [31:0] w_strobe_queue[$];
  longint      b_queue[$];

  int          beat_in_burst = 0;
  int          gap_left      = 0;
  bit          gap_taken     = 1'b0;

  // --------------------------------------------------------------------------
  // Address arithmetic
  // --------------------------------------------------------------------------

  function automatic bit inside_memory(input logic [39:0] address, input int beats);
    return address >= BASE && address + 40'(32 * beats) <= BASE + 40'(32 * BEATS);
  endfunction

  function automatic int beat_index(input logic [39:0] address);
    return int'((address - BASE) >> 5);
  endfunction

  function automatic bit chance(input int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    return high > low ? low + int'($urandom % (high - low + 1)) : low;
  endfunction

  task automatic clear();
    for (int i = 0; i < BEATS; i++)
      mem[i] = '0;
  endtask

  task automatic load(input string file);
    $readmemh(file, mem);
  endtask

  task automatic protocol_error(input string message);
    protocol_errors++;
    $display("ERROR: axi memory: %s at cycle %0d", message, cycle);
  endtask

  // --------------------------------------------------------------------------
  // Channel stepping
  // --------------------------------------------------------------------------

  logic [39:0]  held_araddr;
  logic [7:0]   held_arlen;
  logic         held_arvalid;
  logic [39:0]  held_awaddr;
  logic         held_awvalid;
  logic [255:0] held_wdata;
  logic [31:0]  held_wstrb;
  logic         held_wvalid;

  always @(posedge clk) begin
    cycle++;
    write_fire <= 1'b0;

    if (!rst_n) begin
      reset_cycles++;
      read_queue.delete();
      aw_queue.delete();
      w_data_queue.delete();
      w_strobe_queue.delete();
      b_queue.delete();
      beat_in_burst = 0;
      gap_left = 0;
      gap_taken = 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      held_arvalid <= 1'b0;
      held_awvalid <= 1'b0;
      held_wvalid <= 1'b0;
      // The port reset passes a two-flop synchronizer and one output register.
      if (checks_on && reset_cycles >= 4 && (arvalid || awvalid || wvalid || rready || bready))
        protocol_error($sformatf("valid or ready high in reset (ar %b aw %b w %b r %b b %b)",
                                 arvalid, awvalid, wvalid, rready, bready));
    end else begin
      reset_cycles = 0;

      // Stability of held requests
      if (held_arvalid && (!arvalid || araddr != held_araddr || arlen != held_arlen))
        protocol_error("AR request changed before its handshake");
      if (held_awvalid && (!awvalid || awaddr != held_awaddr))
        protocol_error("AW request changed before its handshake");
      if (held_wvalid && (!wvalid || wdata != held_wdata || wstrb != held_wstrb))
        protocol_error("W beat changed before its handshake");
      held_arvalid <= arvalid && !arready;
      held_araddr <= araddr;
      held_arlen <= arlen;
      held_awvalid <= awvalid && !awready;
      held_awaddr <= awaddr;
      held_wvalid <= wvalid && !wready;
      held_wdata <= wdata;
      held_wstrb <= wstrb;

      // Read address
      if (arvalid && arready) begin
        burst_t burst;
        ar_count++;
        if (arsize != 3'd5 || arburst != 2'd1 || arlen > 8'd15 || araddr[4:0] != 5'd0)
          protocol_error($sformatf("AR 0x%h len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
        if (int'(araddr[8:5]) + int'(arlen) > 15)
          protocol_error($sformatf("AR 0x%h len %0d crosses 512 bytes", araddr, arlen));
        if (!inside_memory(araddr, int'(arlen) + 1))
          protocol_error($sformatf("AR 0x%h outside the memory", araddr));
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.ready_cycle = cycle + longint'(between(r_latency_min, r_latency_max));
        read_queue.push_back(burst);
      end

      // Read data
      if (rvalid && rready) begin
        r_count++;
        if (rlast) begin
          void'(read_queue.pop_front());
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        if (gap_left > 0) begin
          gap_left--;
        end else if (read_queue.size() > 0 && read_queue[0].ready_cycle <= cycle) begin
          int gap;
          gap = 0;
          if (!gap_taken) begin
            if (r_gap_schedule.size() > 0)
              gap = r_gap_schedule.pop_front();
            else if (chance(r_gap_percent))
              gap = between(1, 4);
            gap_taken = 1'b1;
          end
          if (gap > 0) begin
            gap_left = gap - 1;
          end else begin
            gap_taken = 1'b0;
            rvalid <= 1'b1;
            rlast <= (beat_in_burst == read_queue[0].beats - 1);
            rdata <= inside_memory(read_queue[0].address, beat_in_burst + 1) ?
                     mem[beat_index(read_queue[0].address) + beat_in_burst] : {8{32'hDEAD_BEEF}};
            if (chance(r_error_percent)) begin
              rresp <= 2'd2;
              r_error_count++;
            end else begin
              rresp <= 2'd0;
            end
          end
        end
      end

      // Write address and data
      if (awvalid && awready) begin
        aw_count++;
        if (awsize != 3'd5 || awburst != 2'd1 || awlen != 8'd0 || awaddr[4:0] != 5'd0)
          protocol_error($sformatf("AW 0x%h len %0d size %0d burst %0d", awaddr, awlen, awsize, awburst));
        aw_queue.push_back(awaddr);
      end
      if (wvalid && wready) begin
        w_count++;
        if (!wlast)
          protocol_error("W beat without WLAST");
        w_data_queue.push_back(wdata);
        w_strobe_queue.push_back(wstrb);
      end
      if (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        logic [39:0]  address;
        logic [255:0] data;
        logic [31:0]  strobes;
        address = aw_queue.pop_front();
        data = w_data_queue.pop_front();
        strobes = w_strobe_queue.pop_front();
        if (!inside_memory(address, 1)) begin
          protocol_error($sformatf("write 0x%h outside the memory", address));
        end else begin
          for (int j = 0; j < 32; j++)
            if (strobes[j])
              mem[beat_index(address)][8 * j +: 8] = data[8 * j +: 8];
        end
        write_fire <= 1'b1;
        write_address <= address;
        write_strobes <= strobes;
        write_data <= data;
        b_queue.push_back(cycle + longint'(between(b_delay_min, b_delay_max)));
      end

      // Write response
      if (bvalid && bready) begin
        b_count++;
        void'(b_queue.pop_front());
      end
      if (!bvalid || bready) begin
        bvalid <= 1'b0;
        if (b_queue.size() > 0 && b_queue[0] <= cycle) begin
          bvalid <= 1'b1;
          if (chance(b_error_percent)) begin
            bresp <= 2'd2;
            b_error_count++;
          end else begin
            bresp <= 2'd0;
          end
        end
      end
    end

    arready <= !ar_force_low && !chance(ar_low_percent);
    awready <= !aw_force_low && !chance(aw_low_percent);
    wready  <= !w_force_low && !chance(w_low_percent);
  end

  // --------------------------------------------------------------------------
  // Status for the testbench
  // --------------------------------------------------------------------------

  function automatic int outstanding_writes();
    return aw_queue.size() + w_data_queue.size() + b_queue.size();
  endfunction

  function automatic int outstanding_reads();
    return read_queue.size();
  endfunction

  initial begin
    rvalid = 1'b0;
    bvalid = 1'b0;
    rlast = 1'b0;
    rresp = 2'd0;
    bresp = 2'd0;
    rdata = '0;
    arready = 1'b1;
    awready = 1'b1;
    wready = 1'b1;
    write_fire = 1'b0;
    held_arvalid = 1'b0;
    held_awvalid = 1'b0;
    held_wvalid = 1'b0;
  end

endmodule
