// ============================================================================
// bp_job_control.sv    Job start, end and event flags
// ============================================================================

module bp_job_control #(
  parameter int NUM_ENGINES       = 8,
  parameter int END_SETTLE_CYCLES = 4
) (
  input  logic                   clk,
  input  logic                   main_reset_n,
  input  logic                   cfg_reset_n,
  input  logic                   abort,

  // Start toggle from the register clock and its echo
  input  logic                   start_toggle,
  output logic                   start_acknowledge,

  // Job end terms
  input  logic                   loader_idle,
  input  logic                   rows_idle,
  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic                   collector_idle,

  // Events
  input  logic                   command_error,
  input  logic                   read_error,
  input  logic                   write_error,

  output logic                   job_start,
  output logic                   job_active,
  output logic                   main_busy,
  output logic [3:0]             event_flags
);

  localparam int SETTLE_WIDTH = $clog2(END_SETTLE_CYCLES + 1);

  logic                    done_flag;
  logic                    read_error_flag;
  logic                    write_error_flag;
  logic                    command_error_flag;
  logic [SETTLE_WIDTH-1:0] settle_count;
  logic                    loader_seen;
  logic                    rows_seen;
  logic [NUM_ENGINES-1:0]  busy_seen;
  logic                    collector_seen;
  logic                    end_terms;
  logic                    job_end;

  // ---------------------------------------------------------------------------
  // Start toggle
  // ---------------------------------------------------------------------------

  // The echo follows the toggle in every cycle. In a reset of either domain it
  // simply takes the present value, so no start is invented afterwards.
  always_ff @(posedge clk) begin
    start_acknowledge <= start_toggle;
  end

  assign job_start = main_reset_n && cfg_reset_n && !abort && !job_active && (start_toggle != start_acknowledge);

  // ---------------------------------------------------------------------------
  // Job end
  // ---------------------------------------------------------------------------

  // Each end term passes two registers, the engine busy bits one each before
  // their OR, so all terms arrive in step and the job ends two cycles after
  // the unregistered terms would end it.
  always_ff @(posedge clk) begin
    if (!main_reset_n || abort) begin
      loader_seen    <= 1'b0;
      rows_seen      <= 1'b0;
      busy_seen      <= '1;
      collector_seen <= 1'b0;
      end_terms      <= 1'b0;
    end else begin
      loader_seen    <= loader_idle;
      rows_seen      <= rows_idle;
      busy_seen      <= engine_busy;
      collector_seen <= collector_idle;
      end_terms      <= loader_seen && rows_seen && !(|busy_seen) && collector_seen;
    end
  end

  assign job_end = job_active && end_terms && (settle_count == SETTLE_WIDTH'(END_SETTLE_CYCLES));

  always_ff @(posedge clk) begin
    if (!main_reset_n || abort || !job_active || !end_terms)
      settle_count <= '0;
    else if (settle_count != SETTLE_WIDTH'(END_SETTLE_CYCLES))
      settle_count <= settle_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!main_reset_n || abort)
      job_active <= 1'b0;
    else if (job_start)
      job_active <= 1'b1;
    else if (job_end)
      job_active <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Event flags
  // ---------------------------------------------------------------------------

  // Flags are levels that last until the next start. Events of an aborted job
  // are not recorded.
  always_ff @(posedge clk) begin
    if (!main_reset_n || job_start) begin
      done_flag          <= 1'b0;
      read_error_flag    <= 1'b0;
      write_error_flag   <= 1'b0;
      command_error_flag <= 1'b0;
    end else if (job_active && !abort) begin
      if (job_end)
        done_flag <= 1'b1;
      if (read_error)
        read_error_flag <= 1'b1;
      if (write_error)
        write_error_flag <= 1'b1;
      if (command_error)
        command_error_flag <= 1'b1;
    end
  end

  assign event_flags = {command_error_flag, write_error_flag, read_error_flag, done_flag};
  assign main_busy   = job_active || abort || !main_reset_n;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (main_reset_n && cfg_reset_n && job_active)
      assert (start_toggle == start_acknowledge);
  end

endmodule
