// ============================================================================
// bp_axil_master.sv    AXI4-Lite master serving queued register requests
// ============================================================================

module bp_axil_master (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  longint      bench_cycle,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,
  input  logic        irq
);

  // A transfer cut short by rst_cfg_n returns this code in place of a response.
  localparam logic [1:0] LOST = 2'd3;

  typedef struct packed {
    logic        is_read;
    logic        check_data;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [1:0]  want_response;
    logic [31:0] mask;
  } request_t;

  longint cycle           = 0;
  longint accept_cycle    = 0;
  int     protocol_errors = 0;
  int     check_errors    = 0;
  int     reset_cycles    = 0;

  // Off while the scan chains shift, when netlist outputs carry chain data
  bit     checks_on       = 1'b1;

  // Register cycles that BREADY or RREADY stay low after a request is taken
  int     response_stall  = 0;
  int     stalled_seen    = 0;

  // While this is set, a read queued at the falling edge of clk_cfg that ends
  // the previous transfer is presented at that edge and not one register
  // cycle later, so back-to-back reads are taken every second register cycle.
  bit      back_to_back = 1'b0;
  realtime transfer_end = -1.0;

  // Request queue and results
  request_t    requests[$];
  int          issued    = 0;
  int          completed = 0;
  logic [1:0]  responses [int];
  logic [31:0] read_data [int];

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Port checks in reset
  // --------------------------------------------------------------------------

  always @(posedge clk_cfg) begin
    cycle++;
    if (!rst_cfg_n) begin
      reset_cycles++;
      // The port reset passes a two-flop synchronizer and one output register.
      if (checks_on && reset_cycles >= 4 && (awready || wready || arready || bvalid || rvalid || irq)) begin
        protocol_errors++;
        $display("ERROR: axi-lite: ready, valid or irq high in reset at cycle %0d", cycle);
      end
    end else begin
      reset_cycles = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // Returns the ticket; the request is done once completed exceeds it. A
  // request that wants LOST takes any response unchecked.
  function automatic int push(input bit is_read, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, input logic [1:0] want_response,
                              input bit check_data, input logic [31:0] mask);
    request_t request;
    request.is_read = is_read;
    request.check_data = check_data;
    request.address = address;
    request.data = data;
    request.strobes = strobes;
    request.want_response = want_response;
    request.mask = mask;
    requests.push_back(request);
    issued++;
    return issued - 1;
  endfunction

  function automatic void judge(input int ticket, input request_t request, input logic [1:0] response,
                                input logic [31:0] data);
    responses[ticket] = response;
    read_data[ticket] = data;
    if (request.want_response == LOST)
      return;
    if (response !== request.want_response) begin
      check_errors++;
      if (request.is_read)
        $display("ERROR: read of 0x%03h answered %0d, expected %0d (cycle %0d)",
                 request.address, response, request.want_response, bench_cycle);
      else
        $display("ERROR: write 0x%h to 0x%03h answered %0d, expected %0d (cycle %0d)",
                 request.data, request.address, response, request.want_response, bench_cycle);
    end
    if (request.check_data && (data & request.mask) !== (request.data & request.mask)) begin
      check_errors++;
      $display("ERROR: register 0x%03h: got 0x%h, expected 0x%h (cycle %0d)",
               request.address, data & request.mask, request.data & request.mask, bench_cycle);
    end
  endfunction

  function automatic void stall_error(input string message);
    protocol_errors++;
    $display("ERROR: axi-lite: %s at cycle %0d", message, cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // Requests change at the falling edge of clk_cfg and handshakes are judged at
  // the falling edge of clk before the next rising edge of clk_cfg, so that no
  // bench assignment shares a time step with a register-file edge.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_seen;
    address_done = 1'b0;
    data_done = 1'b0;
    response = LOST;
    @(negedge clk_cfg);
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(negedge clk);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
    end
    accept_cycle = cycle;
    if (response_stall > 0) begin
      bready = 1'b0;
      response_seen = 1'b0;
      for (int i = 0; i < response_stall; i++) begin
        @(negedge clk);
        if (response_seen && (!bvalid || bresp !== response))
          stall_error("B response changed while BREADY was low");
        if (bvalid && (awready || wready))
          stall_error("write channel ready while a B response waits");
        if (bvalid && !response_seen) begin
          response_seen = 1'b1;
          response = bresp;
          stalled_seen++;
        end
        @(negedge clk_cfg);
        if (!rst_cfg_n) begin
          bready = 1'b1;
          response = LOST;
          return;
        end
      end
      bready = 1'b1;
    end
    do begin
      @(negedge clk);
      response_seen = bvalid;
      response = bresp;
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        response = LOST;
        return;
      end
    end while (!response_seen);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    bit response_seen;
    response = LOST;
    data = '0;
    if (!back_to_back || $realtime != transfer_end)
      @(negedge clk_cfg);
    araddr = address;
    arvalid = 1'b1;
    do begin
      @(negedge clk);
      taken = arvalid && arready;
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        arvalid = 1'b0;
        return;
      end
    end while (!taken);
    arvalid = 1'b0;
    accept_cycle = cycle;
    if (response_stall > 0) begin
      logic [31:0] held_data;
      rready = 1'b0;
      response_seen = 1'b0;
      held_data = '0;
      for (int i = 0; i < response_stall; i++) begin
        @(negedge clk);
        if (response_seen && (!rvalid || rdata !== held_data || rresp !== response))
          stall_error("R response changed while RREADY was low");
        if (rvalid && arready)
          stall_error("AR ready while an R response waits");
        if (rvalid && !response_seen) begin
          response_seen = 1'b1;
          held_data = rdata;
          response = rresp;
          stalled_seen++;
        end
        @(negedge clk_cfg);
        if (!rst_cfg_n) begin
          rready = 1'b1;
          response = LOST;
          return;
        end
      end
      rready = 1'b1;
    end
    do begin
      @(negedge clk);
      response_seen = rvalid;
      data = rdata;
      response = rresp;
      @(negedge clk_cfg);
      if (!rst_cfg_n) begin
        response = LOST;
        return;
      end
    end while (!response_seen);
  endtask

  // Server: one transfer at a time, in request order
  always begin
    request_t    request;
    logic [1:0]  response;
    logic [31:0] data;
    wait (requests.size() > 0);
    request = requests[0];
    data = '0;
    if (request.is_read)
      read(request.address, data, response);
    else
      write(request.address, request.data, request.strobes, response);
    transfer_end = $realtime;
    judge(completed, request, response, data);
    void'(requests.pop_front());
    completed++;
  end

endmodule
