// ============================================================================
// bp_loader.sv    Command and tile loader, AXI4 read master
// ============================================================================

module bp_loader #(
  parameter int NUM_ENGINES         = 8,
  parameter int ADDRESS_QUEUE_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   main_reset_n,
  input  logic                   abort,

  // Job
  input  logic                   job_start,
  input  logic                   job_active,
  output logic                   loader_idle,
  output logic                   reads_drained,
  output logic                   command_error,
  output logic                   read_error,

  // Configuration
  input  logic [34:0]            command_base,
  input  logic [19:0]            command_count,
  input  logic [15:0]            row_length,
  input  logic [1:0]             trim,
  input  logic [215:0]           steps,
  input  logic [143:0]           weights,

  // AXI4 read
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

  // Tile bus
  output logic [NUM_ENGINES-1:0] tile_select,
  output logic [1:0]             tile_kind,
  output logic [2:0]             tile_engine,
  output logic [11:0]            tile_index,
  output logic [255:0]           tile_data,

  // Engine and collector bookkeeping
  input  logic [NUM_ENGINES-1:0] header_taken,
  input  logic [NUM_ENGINES-1:0] row_done,
  output logic                   rows_idle,
  output logic [NUM_ENGINES-1:0] row_push,
  output logic [34:0]            row_address
);

  localparam int QUEUE_DEPTH    = 8;
  localparam int TRACK_DEPTH    = 4;
  localparam int ROW_WIDTH      = $clog2(ADDRESS_QUEUE_DEPTH + 1);
  localparam int TILE_BEATS     = 576;

  localparam logic [1:0] KIND_TILE    = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_STEPS   = 2'd2;
  localparam logic [1:0] KIND_WEIGHTS = 2'd3;

  typedef enum logic [2:0] {
    SLOT_IDLE    = 3'd0,
    SLOT_PARTIAL = 3'd1,
    SLOT_PRODUCT = 3'd2,
    SLOT_INDEX   = 3'd3,
    SLOT_WAIT    = 3'd4,
    SLOT_STREAM  = 3'd5
  } slot_state_t;

  logic clear;

  assign clear = !main_reset_n || abort;

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  logic         read_valid;
  logic [255:0] read_data;
  logic [1:0]   read_response;
  logic         read_last;
  logic         read_clock;

  assign m_axi_rready = main_reset_n;

  bp_clock_gate read_gate (
    .clk       (clk),
    .enable    (m_axi_rvalid || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data     <= m_axi_rdata;
    read_response <= m_axi_rresp;
    read_last     <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= m_axi_rvalid;
  end

  // ---------------------------------------------------------------------------
  // Read tracking
  // ---------------------------------------------------------------------------

  logic       track_payload [TRACK_DEPTH];
  logic [3:0] track_last    [TRACK_DEPTH];
  logic [1:0] track_head;
  logic [1:0] track_tail;
  logic [2:0] track_count;
  logic [3:0] track_beat;
  logic       track_push;
  logic       track_pop;
  logic       read_is_payload;
  logic       read_is_command;

  assign read_is_payload = read_valid && track_payload[track_head];
  assign read_is_command = read_valid && !track_payload[track_head];
  assign track_pop       = read_valid && (track_beat == track_last[track_head]);

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      track_head  <= '0;
      track_tail  <= '0;
      track_count <= '0;
      track_beat  <= '0;
    end else begin
      if (track_push)
        track_tail <= track_tail + 1'b1;
      if (track_pop) begin
        track_head <= track_head + 1'b1;
        track_beat <= '0;
      end else if (read_valid)
        track_beat <= track_beat + 1'b1;
      track_count <= track_count + 3'(track_push) - 3'(track_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------

  logic [255:0]           queue_data      [QUEUE_DEPTH];
  logic                   queue_malformed [QUEUE_DEPTH];
  logic                   queue_tile      [QUEUE_DEPTH];
  logic [NUM_ENGINES-1:0] queue_select    [QUEUE_DEPTH];
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic [3:0]   queue_count;
  logic [3:0]   queue_inflight;
  logic [3:0]   queue_space;
  logic         queue_push;
  logic         queue_pop;
  logic         arriving_malformed;
  logic [10:0]  arriving_end;
  logic [NUM_ENGINES-1:0] arriving_select;
  logic [QUEUE_DEPTH-1:0] queue_clock;

  assign queue_push  = read_is_command && !abort;
  assign queue_space = 4'(QUEUE_DEPTH) - queue_count - queue_inflight;

  // Malformed commands are found on arrival, so the head is decoded from one flag.
  assign arriving_end       = 11'(read_data[9:0]) + 11'(read_data[25:16]);
  assign arriving_malformed = read_data[255]
                           || (32'(read_data[253:251]) >= NUM_ENGINES)
                           || (read_data[254] && (read_data[25:16] == 10'd0 || arriving_end > 11'(TILE_BEATS)));

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : arriving_decode
    assign arriving_select[engine] = (read_data[253:251] == 3'(engine));
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
    bp_clock_gate entry_gate (
      .clk       (clk),
      .enable    ((queue_push && queue_tail == 3'(entry)) || !main_reset_n),
      .scan_en   (scan_en),
      .clk_gated (queue_clock[entry])
    );

    logic [255:0]           entry_data;
    logic                   entry_malformed;
    logic                   entry_tile;
    logic [NUM_ENGINES-1:0] entry_select;

    always_ff @(posedge queue_clock[entry]) begin
      entry_data      <= read_data;
      entry_malformed <= arriving_malformed;
      entry_tile      <= read_data[254];
      entry_select    <= arriving_select;
    end

    assign queue_data[entry]      = entry_data;
    assign queue_malformed[entry] = entry_malformed;
    assign queue_tile[entry]      = entry_tile;
    assign queue_select[entry]    = entry_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------

  logic [255:0]           head_data;
  logic [2:0]             head_engine;
  logic                   head_valid;
  logic                   head_malformed;
  logic                   head_is_tile;
  logic [NUM_ENGINES-1:0] head_select;
  logic [2:0]             second_entry;
  logic                   upcoming_malformed;
  logic                   upcoming_tile;
  logic [NUM_ENGINES-1:0] upcoming_select;

  assign head_data   = queue_data[queue_head];
  assign head_engine = head_data[253:251];

  // The decode of the next head is registered, so dispatch starts from flops.
  // It comes from the entry behind the head, or from the arriving command
  // when that entry is written in this cycle.
  assign second_entry = queue_head + 1'b1;

  always_comb begin
    if (queue_pop && queue_count >= 4'd2) begin
      upcoming_malformed = queue_malformed[second_entry];
      upcoming_tile      = queue_tile[second_entry];
      upcoming_select    = queue_select[second_entry];
    end else if (queue_pop || !head_valid) begin
      upcoming_malformed = arriving_malformed;
      upcoming_tile      = read_data[254];
      upcoming_select    = arriving_select;
    end else begin
      upcoming_malformed = head_malformed;
      upcoming_tile      = head_is_tile;
      upcoming_select    = head_select;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      head_valid <= 1'b0;
    else
      head_valid <= (queue_count + 4'(queue_push) - 4'(queue_pop)) != 4'd0;
  end

  always_ff @(posedge clk) begin
    head_malformed <= upcoming_malformed;
    head_is_tile   <= upcoming_tile;
    head_select    <= upcoming_select;
  end

  // ---------------------------------------------------------------------------
  // Credits and row counts
  // ---------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0] credit;
  logic [ROW_WIDTH-1:0]   row_count [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] row_room;
  logic [NUM_ENGINES-1:0] header_send;

  // The collector's row-done strobes are registered before they reach the
  // counters, so that the count is never one long path from the voxel FIFOs.
  logic [NUM_ENGINES-1:0] row_done_seen;

  always_ff @(posedge clk) begin
    if (clear)
      row_done_seen <= '0;
    else
      row_done_seen <= row_done;
  end

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : engine_count
    assign row_room[engine] = (row_count[engine] < ROW_WIDTH'(ADDRESS_QUEUE_DEPTH));

    always_ff @(posedge clk) begin
      if (clear) begin
        credit[engine]    <= 1'b1;
        row_count[engine] <= '0;
      end else begin
        if (header_send[engine])
          credit[engine] <= 1'b0;
        else if (header_taken[engine])
          credit[engine] <= 1'b1;
        row_count[engine] <= row_count[engine] + ROW_WIDTH'(row_push[engine]) - ROW_WIDTH'(row_done_seen[engine]);
      end
    end

    always_ff @(posedge clk) begin
      if (!clear) begin
        assert (!(header_taken[engine] && credit[engine]));
        assert (!(row_done_seen[engine] && row_count[engine] == '0 && !row_push[engine]));
      end
    end
  end

  always_comb begin
    rows_idle = 1'b1;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (row_count[engine] != '0)
        rows_idle = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Tile slot
  // ---------------------------------------------------------------------------

  slot_state_t slot_state;
  logic [2:0]  slot_engine;
  logic [NUM_ENGINES-1:0] slot_select;
  logic [9:0]  slot_first;
  logic [34:0] slot_address;
  logic [9:0]  slot_request_left;
  logic [9:0]  slot_receive_left;
  logic [16:0] partial_high;
  logic [17:0] partial_low;
  logic [24:0] slot_product;
  logic [7:0]  index_address;
  logic [3:0]  index_view;
  logic [7:0]  first_address;
  logic [3:0]  first_view;
  logic        slot_busy;
  logic        slot_load;
  logic        slot_rows_clear;

  assign slot_busy = (slot_state != SLOT_IDLE);

  // Word n = 4 * first beat; n / 9 is (n * 7282) >> 16 for every n below 2304.
  assign first_address = slot_product[23:16];
  assign first_view    = 4'(12'(slot_first) * 12'd4 - 12'(first_address) * 12'd9);

  always_comb begin
    slot_rows_clear = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++)
      if (slot_select[engine] && row_count[engine] == '0)
        slot_rows_clear = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      slot_state <= SLOT_IDLE;
    else begin
      case (slot_state)
        SLOT_IDLE:    if (slot_load) slot_state <= SLOT_PARTIAL;
        SLOT_PARTIAL: slot_state <= SLOT_PRODUCT;
        SLOT_PRODUCT: slot_state <= SLOT_INDEX;
        SLOT_INDEX:   slot_state <= SLOT_WAIT;
        SLOT_WAIT:    if (slot_rows_clear) slot_state <= SLOT_STREAM;
        default:      if (read_is_payload && slot_receive_left == 10'd1) slot_state <= SLOT_IDLE;
      endcase
    end
  end

  logic        address_valid;
  logic        request_payload;
  logic        request_command;
  logic        address_load;
  logic        address_is_payload;
  logic [4:0]  payload_length;
  logic [4:0]  command_length;

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_engine       <= head_engine;
      slot_select       <= head_select;
      slot_first        <= head_data[9:0];
      slot_address      <= head_data[250:216];
      slot_request_left <= head_data[25:16];
      slot_receive_left <= head_data[25:16];
    end else begin
      if (address_load && address_is_payload) begin
        slot_address      <= slot_address + 35'(payload_length);
        slot_request_left <= slot_request_left - 10'(payload_length);
      end
      if (read_is_payload)
        slot_receive_left <= slot_receive_left - 1'b1;
    end
  end

  // first * 29128 in two steps, 29128 being 0x71 * 256 + 0xC8
  always_ff @(posedge clk) begin
    partial_high <= 17'(slot_first) * 17'h71;
    partial_low  <= 18'(slot_first) * 18'hC8;
    slot_product <= {partial_high, 8'd0} + 25'(partial_low);
  end

  // Each beat advances four words, so the view steps by 4 mod 9.
  always_ff @(posedge clk) begin
    if (slot_state == SLOT_INDEX) begin
      index_address <= first_address;
      index_view    <= first_view;
    end else if (read_is_payload) begin
      if (index_view >= 4'd5) begin
        index_address <= index_address + 1'b1;
        index_view    <= index_view - 4'd5;
      end else
        index_view <= index_view + 4'd4;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  logic send_steps;
  logic send_weights;
  logic bus_free;
  logic head_skip;
  logic head_header;
  logic head_ready;
  logic header_allowed;
  logic header_waiting;
  logic park_valid;
  logic park_load;
  logic park_send;
  logic park_sent;
  logic park_pending;
  logic park_clock;
  logic [255:0]           park_data;
  logic [NUM_ENGINES-1:0] park_select;

  assign bus_free = !send_steps && !send_weights && !(read_is_payload && !abort);

  assign header_allowed = |(head_select & credit & row_room)
                       && !(slot_busy && |(head_select & slot_select))
                       && !(park_valid && |(head_select & park_select));

  // A header for the tile slot's engine is parked, so that headers for the
  // other engines behind it are not held up by the stream.
  assign head_skip   = head_valid && head_malformed;
  assign slot_load   = head_valid && !head_malformed && head_is_tile && !slot_busy && !park_valid && !clear;
  assign park_load   = head_valid && !head_malformed && !head_is_tile && slot_busy && |(head_select & slot_select)
                    && !park_valid && !clear;
  assign park_send   = park_valid && !slot_busy && |(park_select & credit & row_room) && bus_free && !clear;
  assign head_ready  = head_valid && !head_malformed && !head_is_tile && header_allowed;
  assign head_header = head_ready && bus_free && !park_send && !clear;
  assign queue_pop   = head_skip || slot_load || park_load || head_header;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : header_decode
    assign header_send[engine] = (head_header && head_select[engine]) || (park_send && park_select[engine]);
  end

  // Parked header
  always_ff @(posedge clk) begin
    if (clear) begin
      park_valid <= 1'b0;
      park_sent  <= 1'b0;
    end else begin
      if (park_load)
        park_valid <= 1'b1;
      else if (park_send)
        park_valid <= 1'b0;
      park_sent <= park_send;
    end
  end

  // The parked header stays pending until its row is counted.
  assign park_pending = park_valid || park_sent;

  bp_clock_gate park_gate (
    .clk       (clk),
    .enable    (park_load || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (park_clock)
  );

  always_ff @(posedge park_clock) begin
    park_data   <= head_data;
    park_select <= head_select;
  end

  // Payload reads pause while a header waits only for the bus, since the
  // beats of back-to-back bursts would leave it no free cycle.
  always_ff @(posedge clk) begin
    if (clear)
      header_waiting <= 1'b0;
    else
      header_waiting <= head_ready && !bus_free;
  end

  assign command_error = head_skip && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      send_steps   <= 1'b0;
      send_weights <= 1'b0;
    end else begin
      send_steps   <= job_start;
      send_weights <= send_steps;
    end
  end

  // ---------------------------------------------------------------------------
  // Command fetch
  // ---------------------------------------------------------------------------

  logic [34:0] fetch_address;
  logic [19:0] fetch_left;
  logic [19:0] commands_left;
  logic        command_taken;
  logic [4:0]  fetch_boundary;
  logic [4:0]  fetch_want;
  logic        fetch_enough;
  logic [4:0]  payload_boundary;
  logic        prefer_payload;

  assign fetch_boundary = 5'd16 - 5'(fetch_address[3:0]);
  assign fetch_want     = (fetch_left < 20'(fetch_boundary)) ? 5'(fetch_left) : fetch_boundary;
  assign command_length = (5'(queue_space) < fetch_want) ? 5'(queue_space) : fetch_want;
  assign fetch_enough   = (command_length == fetch_want) || (queue_space >= 4'd4);

  assign payload_boundary = 5'd16 - 5'(slot_address[3:0]);
  assign payload_length   = (slot_request_left < 10'(payload_boundary)) ? 5'(slot_request_left) : payload_boundary;

  assign request_command = job_active && fetch_left != 20'd0 && command_length != 5'd0 && fetch_enough;
  assign request_payload = slot_state == SLOT_STREAM && slot_request_left != 10'd0 && !header_waiting;

  assign address_load       = !clear && !address_valid && track_count != 3'(TRACK_DEPTH) && (request_command || request_payload);
  assign address_is_payload = request_payload && (!request_command || prefer_payload);
  assign track_push         = address_load;

  always_ff @(posedge clk) begin
    if (job_start)
      fetch_address <= command_base;
    else if (address_load && !address_is_payload)
      fetch_address <= fetch_address + 35'(command_length);
  end

  // The count of commands left follows the pops one cycle late, in step with
  // the row counts.
  always_ff @(posedge clk) begin
    if (clear)
      command_taken <= 1'b0;
    else
      command_taken <= queue_pop;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_left    <= '0;
      commands_left <= '0;
    end else if (job_start) begin
      fetch_left    <= command_count;
      commands_left <= command_count;
    end else begin
      if (address_load && !address_is_payload)
        fetch_left <= fetch_left - 20'(command_length);
      if (command_taken)
        commands_left <= commands_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_inflight <= '0;
      prefer_payload <= 1'b0;
    end else begin
      queue_inflight <= queue_inflight + ((address_load && !address_is_payload) ? 4'(command_length) : 4'd0) - 4'(queue_push);
      if (address_load)
        prefer_payload <= !address_is_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Address channel
  // ---------------------------------------------------------------------------

  logic [34:0] address_block;
  logic [3:0]  address_last;

  // The valid output is also gated by the reset, so it is low from the first
  // cycle of a reset.
  always_ff @(posedge clk) begin
    if (!main_reset_n)
      address_valid <= 1'b0;
    else if (address_load)
      address_valid <= 1'b1;
    else if (m_axi_arready)
      address_valid <= 1'b0;
  end

  assign m_axi_arvalid = address_valid && main_reset_n;

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_block <= address_is_payload ? slot_address : fetch_address;
      address_last  <= address_is_payload ? 4'(payload_length - 5'd1) : 4'(command_length - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      track_payload[track_tail] <= address_is_payload;
      track_last[track_tail]    <= address_is_payload ? 4'(payload_length - 5'd1) : 4'(command_length - 5'd1);
    end
  end

  assign m_axi_araddr  = {address_block, 5'd0};
  assign m_axi_arlen   = {4'd0, address_last};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  assign reads_drained = !address_valid && track_count == 3'd0;
  assign read_error    = read_valid && read_response != 2'd0 && !clear;

  // ---------------------------------------------------------------------------
  // Tile bus output register
  // ---------------------------------------------------------------------------

  logic                   output_load;
  logic [NUM_ENGINES-1:0] select_next;
  logic [1:0]             kind_next;
  logic [2:0]             engine_next;
  logic [11:0]            index_next;
  logic [255:0]           data_next;
  logic                   output_clock;
  logic                   payload_forward;

  assign payload_forward = read_is_payload && !abort;
  assign output_load     = !clear && (send_steps || send_weights || payload_forward || head_header || park_send);

  always_comb begin
    select_next = '0;
    kind_next   = KIND_HEADER;
    engine_next = head_engine;
    index_next  = '0;
    data_next   = head_data;
    if (park_send) begin
      engine_next = park_data[253:251];
      data_next   = park_data;
    end
    if (send_steps) begin
      select_next = '1;
      kind_next   = KIND_STEPS;
      engine_next = '0;
      data_next   = {24'd0, row_length, steps};
    end else if (send_weights) begin
      select_next = '1;
      kind_next   = KIND_WEIGHTS;
      engine_next = '0;
      data_next   = {110'd0, trim, weights};
    end else if (payload_forward) begin
      kind_next   = KIND_TILE;
      engine_next = slot_engine;
      index_next  = {index_view, index_address};
      data_next   = read_data;
      select_next = slot_select;
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        select_next[engine] = header_send[engine];
    end
  end

  bp_clock_gate output_gate (
    .clk       (clk),
    .enable    (output_load || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (output_clock)
  );

  always_ff @(posedge output_clock) begin
    tile_kind   <= kind_next;
    tile_engine <= engine_next;
    tile_index  <= index_next;
    tile_data   <= data_next;
  end

  always_ff @(posedge clk) begin
    if (clear)
      tile_select <= '0;
    else
      tile_select <= output_load ? select_next : '0;
  end

  // ---------------------------------------------------------------------------
  // Row address push
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (clear)
      row_push <= '0;
    else
      row_push <= header_send;
  end

  always_ff @(posedge clk) begin
    if (park_send)
      row_address <= park_data[250:216];
    else if (head_header)
      row_address <= head_data[250:216];
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign loader_idle = commands_left == 20'd0 && !slot_busy && !park_pending && reads_drained && !send_steps && !send_weights;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic payload_expected;

  always_ff @(posedge clk) begin
    if (clear)
      payload_expected <= 1'b0;
    else
      payload_expected <= payload_forward;
  end

  always_ff @(posedge clk) begin
    if (!clear) begin
      if (payload_expected)
        assert (tile_select != '0 && tile_kind == KIND_TILE);
      if (queue_push)
        assert (queue_count + queue_inflight <= 4'(QUEUE_DEPTH) && queue_inflight != 4'd0);
      assert (head_valid == (queue_count != 4'd0));
      if (head_valid)
        assert (head_malformed == queue_malformed[queue_head] && head_is_tile == queue_tile[queue_head]
                && head_select == queue_select[queue_head]);
      if (read_is_payload)
        assert (slot_state == SLOT_STREAM);
      if (park_load)
        assert (!park_valid);
      if (park_valid && slot_busy)
        assert (park_select == slot_select);
      if (park_send)
        assert (!head_header && !payload_forward);
      if (track_pop)
        assert (read_last);
    end
    if (main_reset_n && read_valid)
      assert (track_count != 3'd0);
  end

endmodule
