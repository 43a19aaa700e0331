// ============================================================================
// bp_collector_lane.sv    Voxel packing for one engine
// ============================================================================

module bp_collector_lane #(
  parameter int FIFO_DEPTH          = 16,
  parameter int HOLD_THRESHOLD      = 8,
  parameter int ADDRESS_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         main_reset_n,
  input  logic         clear,

  // From the tap
  input  logic         vox_valid,
  input  logic [15:0]  vox_data,
  input  logic         vox_last,

  // Row addresses from the loader
  input  logic         row_push,
  input  logic [34:0]  row_address,

  // Write data register selection
  input  logic         take_pack,
  input  logic         take_beat,

  output logic         pack_complete,
  output logic         pack_direct,
  output logic [255:0] pack_data,
  output logic [15:0]  pack_mask,
  output logic [34:0]  pack_address,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [15:0]  beat_mask,
  output logic [34:0]  beat_address,

  output logic         row_done,
  output logic         hold_request,
  output logic         lane_idle
);

  localparam int FIFO_WIDTH  = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int QUEUE_WIDTH = $clog2(ADDRESS_QUEUE_DEPTH);

  // ---------------------------------------------------------------------------
  // Collector input register
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic [15:0] input_data;
  logic        input_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      input_valid <= 1'b0;
      input_last  <= 1'b0;
    end else begin
      input_valid <= vox_valid;
      input_last  <= vox_last;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= vox_data;
  end

  // ---------------------------------------------------------------------------
  // Voxel FIFO
  // ---------------------------------------------------------------------------

  logic [15:0]            fifo_data [FIFO_DEPTH];
  logic                   fifo_last [FIFO_DEPTH];
  logic [FIFO_WIDTH-1:0]  fifo_head;
  logic [FIFO_WIDTH-1:0]  fifo_tail;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic [COUNT_WIDTH-1:0] fifo_count_next;
  logic                   fifo_empty;
  logic                   fifo_push;
  logic                   fifo_pop;

  logic                   pack_leaving;
  logic                   pack_accept;
  logic                   pack_write;
  logic                   source_valid;
  logic [15:0]            source_data;
  logic                   source_last;

  assign fifo_empty   = (fifo_count == '0);
  assign source_valid = !fifo_empty || input_valid;
  assign source_data  = fifo_empty ? input_data : fifo_data[fifo_head];
  assign source_last  = fifo_empty ? input_last : fifo_last[fifo_head];

  // The FIFO is bypassed while empty, so a voxel that finds the packing
  // register free reaches it in the cycle after the input register.
  assign fifo_push = input_valid && (!fifo_empty || !pack_accept) && !clear;
  assign fifo_pop  = !fifo_empty && pack_accept && !clear;

  assign fifo_count_next = fifo_count + COUNT_WIDTH'(fifo_push) - COUNT_WIDTH'(fifo_pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_tail <= (fifo_tail == FIFO_WIDTH'(FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      if (fifo_pop)
        fifo_head <= (fifo_head == FIFO_WIDTH'(FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      fifo_count <= fifo_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_tail] <= input_data;
      fifo_last[fifo_tail] <= input_last;
    end
  end

  assign hold_request = (fifo_count_next >= COUNT_WIDTH'(HOLD_THRESHOLD));

  // ---------------------------------------------------------------------------
  // Row address queue
  // ---------------------------------------------------------------------------

  logic [34:0]            queue_address [ADDRESS_QUEUE_DEPTH];
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [QUEUE_WIDTH-1:0] queue_tail;
  logic [QUEUE_WIDTH:0]   queue_count;
  logic                   queue_pop;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (row_push)
        queue_tail <= queue_tail + 1'b1;
      if (queue_pop)
        queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_WIDTH+1)'(row_push) - (QUEUE_WIDTH+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (row_push)
      queue_address[queue_tail] <= row_address;
  end

  // ---------------------------------------------------------------------------
  // Packing register
  // ---------------------------------------------------------------------------

  logic [15:0] slot_clock;
  logic [3:0]  position;
  logic        row_open;
  logic [34:0] next_address;
  logic [34:0] start_address;
  logic        beat_start;
  logic        pack_to_beat;

  assign pack_leaving = pack_complete && (take_pack || pack_to_beat);
  assign pack_accept  = !pack_complete || pack_leaving;
  assign pack_write   = source_valid && pack_accept && !clear;
  assign pack_to_beat = pack_complete && !take_pack && (!beat_valid || take_beat);

  assign beat_start    = pack_write && (position == 4'd0);
  assign start_address = row_open ? next_address : queue_address[queue_head];
  assign queue_pop     = beat_start && !row_open;
  assign row_done      = pack_write && source_last;

  for (genvar slot = 0; slot < 16; slot++) begin : pack_slot
    bp_clock_gate slot_gate (
      .clk       (clk),
      .enable    ((pack_write && position == 4'(slot)) || !main_reset_n),
      .scan_en   (scan_en),
      .clk_gated (slot_clock[slot])
    );

    logic [15:0] slot_voxel;

    always_ff @(posedge slot_clock[slot]) begin
      slot_voxel <= source_data;
    end

    assign pack_data[16*slot +: 16] = slot_voxel;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pack_complete <= 1'b0;
      pack_direct   <= 1'b0;
      pack_mask     <= '0;
      position      <= '0;
      row_open      <= 1'b0;
    end else begin
      if (pack_write) begin
        pack_mask     <= (pack_leaving ? 16'd0 : pack_mask) | (16'd1 << position);
        pack_complete <= source_last || position == 4'd15;
        pack_direct   <= fifo_empty;
        position      <= (source_last || position == 4'd15) ? 4'd0 : position + 1'b1;
        row_open      <= !source_last;
      end else if (pack_leaving) begin
        pack_mask     <= '0;
        pack_complete <= 1'b0;
        pack_direct   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      pack_address <= start_address;
      next_address <= start_address + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  logic beat_clock;

  bp_clock_gate beat_gate (
    .clk       (clk),
    .enable    (pack_to_beat || !main_reset_n),
    .scan_en   (scan_en),
    .clk_gated (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data    <= pack_data;
    beat_mask    <= pack_mask;
    beat_address <= pack_address;
  end

  always_ff @(posedge clk) begin
    if (clear)
      beat_valid <= 1'b0;
    else if (pack_to_beat)
      beat_valid <= 1'b1;
    else if (take_beat)
      beat_valid <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign lane_idle = !input_valid && fifo_empty && pack_mask == 16'd0 && !beat_valid && queue_count == '0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic tap_seen;

  always_ff @(posedge clk) begin
    tap_seen <= vox_valid && !clear;
    if (!clear) begin
      if (tap_seen)
        assert (input_valid);
      if (fifo_push)
        assert (fifo_count != COUNT_WIDTH'(FIFO_DEPTH) || fifo_pop);
      if (input_valid && fifo_empty && pack_accept)
        assert (pack_write && !fifo_push);
      if (row_push)
        assert (queue_count != (QUEUE_WIDTH+1)'(ADDRESS_QUEUE_DEPTH) || queue_pop);
      if (queue_pop)
        assert (queue_count != '0);
      if (take_pack)
        assert (pack_complete && !beat_valid);
      if (take_beat)
        assert (beat_valid);
    end
  end

endmodule
