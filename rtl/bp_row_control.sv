// ============================================================================
// bp_row_control.sv    Row sequencing, configuration and freeze control
// ============================================================================

module bp_row_control (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Tile bus, hold and reset at the pins, registered at the next edge
  input  logic             incoming_reset,
  input  logic             incoming_valid,
  input  logic [1:0]       incoming_kind,
  input  logic [2:0]       incoming_engine,
  input  logic             incoming_hold,

  // Registered tile bus and hold
  input  logic             beat_valid,
  input  logic [1:0]       beat_kind,
  input  logic [2:0]       beat_engine,
  input  logic [2:0]       engine_id,
  input  logic [255:0]     beat_data,
  input  logic             hold,

  // Configuration
  output logic [8:0][23:0] view_step,
  output logic [8:0][15:0] view_weight,
  output logic [1:0]       trim,

  // Issue
  output logic             write_strobe,
  output logic [8:0][23:0] row_start,
  output logic [8:0]       lane_take,
  output logic [8:0]       lane_issue_enable,
  output logic             slot_valid,
  output logic             read_valid,

  // Stages after the SRAM
  output logic [8:0]       lane_post_enable,
  output logic             rank_enable,
  output logic             sum_enable,
  output logic             divide_enable,
  output logic             sample_valid,
  output logic             sample_last,
  output logic             output_enable,
  output logic             header_pulse,
  output logic             busy
);

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic for_engine;
  logic header_beat;
  logic steps_beat;
  logic weights_beat;

  assign for_engine   = beat_valid && (beat_engine == engine_id);
  assign write_strobe = for_engine && (beat_kind == 2'd0);
  assign header_beat  = for_engine && (beat_kind == 2'd1);
  assign steps_beat   = beat_valid && (beat_kind == 2'd2);
  assign weights_beat = beat_valid && (beat_kind == 2'd3);

  // ==========================================================================
  // Beat decode one cycle ahead
  // ==========================================================================

  // The beat and hold at the pins are what the pin registers present in the
  // next cycle. Like those registers, these terms are cleared in reset.
  logic next_for_engine;
  logic next_write;
  logic next_hold;
  logic next_advance;

  assign next_for_engine = !reset && incoming_valid && (incoming_engine == engine_id);
  assign next_write      = next_for_engine && (incoming_kind == 2'd0);
  assign next_hold       = !reset && incoming_hold;
  assign next_advance    = !next_hold && !next_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        steps_enable;
  logic        weights_enable;
  logic        header_enable;
  logic        clk_steps;
  logic        clk_weights;
  logic        clk_header;
  logic [15:0] row_length;
  logic        row_single;

  // Gate enables, loaded a cycle ahead
  always_ff @(posedge clk) begin
    steps_enable   <= incoming_reset || (!reset && incoming_valid && (incoming_kind == 2'd2));
    weights_enable <= incoming_reset || (!reset && incoming_valid && (incoming_kind == 2'd3));
    header_enable  <= incoming_reset || (next_for_engine && (incoming_kind == 2'd1));
  end

  bp_clock_gate u_gate_steps (
    .clk       (clk),
    .enable    (steps_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_steps)
  );

  bp_clock_gate u_gate_weights (
    .clk       (clk),
    .enable    (weights_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_weights)
  );

  bp_clock_gate u_gate_header (
    .clk       (clk),
    .enable    (header_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_header)
  );

  always_ff @(posedge clk_steps) begin
    view_step  <= beat_data[215:0];
    row_length <= beat_data[231:216];
    row_single <= (beat_data[231:216] == 16'd0);
  end

  always_ff @(posedge clk_weights) begin
    view_weight <= beat_data[143:0];
    trim        <= beat_data[145:144];
  end

  always_ff @(posedge clk_header)
    row_start <= beat_data[215:0];

  // ==========================================================================
  // Header slot and current row
  // ==========================================================================

  // The flag row_last marks the last slot of the current row. It is loaded
  // from the count one slot ahead, so that no compare lies in front of take.
  logic        advance;
  logic        take;
  logic        header_waiting;
  logic        row_active;
  logic        row_last;
  logic [15:0] row_remaining;
  logic        header_waiting_next;
  logic        row_active_next;
  logic        row_last_next;

  always_comb begin
    header_waiting_next = header_waiting;
    row_active_next     = row_active;
    row_last_next       = row_last;

    if (header_beat)
      header_waiting_next = 1'b1;
    else if (take)
      header_waiting_next = 1'b0;

    if (take) begin
      row_active_next = 1'b1;
      row_last_next   = row_single;
    end
    else if (advance) begin
      row_active_next = row_active && !row_last;
      row_last_next   = row_active && !row_last && (row_remaining == 16'd1);
    end

    if (reset) begin
      header_waiting_next = 1'b0;
      row_active_next     = 1'b0;
      row_last_next       = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    header_waiting <= header_waiting_next;
    row_active     <= row_active_next;
    row_last       <= row_last_next;
  end

  always_ff @(posedge clk) begin
    if (take)
      row_remaining <= row_length;
    else if (advance && row_active)
      row_remaining <= row_remaining - 16'd1;
  end

  // ==========================================================================
  // Freeze control
  // ==========================================================================

  // The stages after the SRAM load only at an edge whose SRAM access carried
  // a slot not passed on before. A slot held by the hold is read again every
  // cycle, and only its first read counts. A write cycle carries no slot.
  logic consumed;
  logic fresh;
  logic load;
  logic load_delayed;

  assign fresh = !write_strobe && !consumed;

  always_ff @(posedge clk) begin
    if (reset) begin
      consumed     <= 1'b0;
      load         <= 1'b1;
      load_delayed <= 1'b0;
    end
    else begin
      if (advance)
        consumed <= 1'b0;
      else if (!write_strobe)
        consumed <= 1'b1;
      load         <= fresh;
      load_delayed <= load;
    end
  end

  assign output_enable = load_delayed;

  // ==========================================================================
  // Issue and freeze enables
  // ==========================================================================

  // Advance, take and every clock gate enable of the issue stage and of the
  // stages after the SRAM are loaded a cycle ahead from the next state, so
  // each comes straight from a flop. Each lane and each later stage has its
  // own copies, placed beside its multiplexers and its gate, and keep stops
  // synthesis from merging them.
  logic take_next;
  logic issue_enable_next;
  logic post_enable_next;

  assign take_next         = next_advance && header_waiting_next && (!row_active_next || row_last_next);
  assign issue_enable_next = incoming_reset || (next_advance && (row_active_next || header_waiting_next));
  assign post_enable_next  = incoming_reset || reset || fresh;

  (* keep *)
  always_ff @(posedge clk) begin
    advance       <= next_advance;
    take          <= take_next;
    rank_enable   <= post_enable_next;
    sum_enable    <= post_enable_next;
    divide_enable <= post_enable_next;
  end

  for (genvar v = 0; v < 9; v++) begin : g_lane
    (* keep *)
    always_ff @(posedge clk) begin
      lane_take[v]         <= take_next;
      lane_issue_enable[v] <= issue_enable_next;
      lane_post_enable[v]  <= post_enable_next;
    end
  end

  // ==========================================================================
  // Issue slot
  // ==========================================================================

  logic slot_last;
  logic read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_last  <= 1'b0;
    end
    else if (advance) begin
      slot_valid <= row_active;
      slot_last  <= row_last;
    end
  end

  // SRAM access mirror
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_last  <= 1'b0;
    end
    else begin
      read_valid <= slot_valid;
      read_last  <= slot_last;
    end
  end

  // ==========================================================================
  // Slot valid through read and interpolation
  // ==========================================================================

  localparam int LANE_STAGES = 4;

  logic [LANE_STAGES-1:0] stage_valid;
  logic [LANE_STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end
    else if (load) begin
      stage_valid <= {stage_valid[LANE_STAGES-2:0], read_valid};
      stage_last  <= {stage_last[LANE_STAGES-2:0], read_last};
    end
  end

  assign sample_valid = stage_valid[LANE_STAGES-1];
  assign sample_last  = stage_last[LANE_STAGES-1];

  // ==========================================================================
  // Header pulse
  // ==========================================================================

  // Takes wait here until an output cycle that is not frozen.
  logic [1:0] pulse_pending;

  assign header_pulse = (pulse_pending != 2'd0) && load_delayed;

  always_ff @(posedge clk) begin
    if (reset)
      pulse_pending <= 2'd0;
    else if (take && !header_pulse)
      pulse_pending <= pulse_pending + 2'd1;
    else if (!take && header_pulse)
      pulse_pending <= pulse_pending - 2'd1;
  end

  assign busy = row_active || header_waiting || slot_valid || read_valid || (|stage_valid);

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset && take)
      assert (pulse_pending != 2'd3);
    if (!reset && hold)
      assert (!take);
    if (!reset && write_strobe)
      assert (!fresh);
  end

  // Flops loaded a cycle ahead match the decode of this cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (advance == (!hold && !write_strobe));
      assert (take == (advance && header_waiting && (!row_active || row_last)));
      assert (row_last == (row_active && (row_remaining == 16'd0)));
      assert (lane_take == {9{take}});
      assert (lane_issue_enable == {9{advance && (row_active || header_waiting)}});
      assert (lane_post_enable == {9{load}});
      assert ({rank_enable, sum_enable, divide_enable} == {3{load}});
      assert ({steps_enable, weights_enable, header_enable} == {steps_beat, weights_beat, header_beat});
    end
  end

endmodule
