// ============================================================================
// bp_reset_control.sv    Reset synchronizers and abort sequencing
// ============================================================================

module bp_reset_control #(
  parameter int ENGINE_RESET_CYCLES = 16,
  parameter int TAIL_CYCLES         = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_cfg,
  input  logic rst_cfg_n,

  input  logic transfers_drained,

  output logic main_reset_n,
  output logic cfg_reset_n,
  output logic abort,
  output logic engine_reset_n
);

  typedef enum logic [1:0] {
    SEQUENCE_IDLE  = 2'd0,
    SEQUENCE_RESET = 2'd1,
    SEQUENCE_TAIL  = 2'd2
  } sequence_state_t;

  localparam int COUNT_WIDTH = $clog2(ENGINE_RESET_CYCLES + 1);

  sequence_state_t        state;
  logic [COUNT_WIDTH-1:0] count;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  bp_sync #(.WIDTH(1)) main_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (main_reset_n)
  );

  bp_sync #(.WIDTH(1)) cfg_sync (
    .clk (clk_cfg),
    .d   (rst_cfg_n),
    .q   (cfg_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Abort sequence
  // ---------------------------------------------------------------------------

  sequence_state_t        state_next;
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      SEQUENCE_IDLE: begin
        if (!cfg_reset_n) begin
          state_next = SEQUENCE_RESET;
          count_next = '0;
        end
      end

      SEQUENCE_RESET: begin
        if (count != COUNT_WIDTH'(ENGINE_RESET_CYCLES))
          count_next = count + 1'b1;
        else if (cfg_reset_n && transfers_drained) begin
          state_next = SEQUENCE_TAIL;
          count_next = '0;
        end
      end

      default: begin
        if (!cfg_reset_n) begin
          state_next = SEQUENCE_RESET;
          count_next = '0;
        end else if (count == COUNT_WIDTH'(TAIL_CYCLES - 1))
          state_next = SEQUENCE_IDLE;
        else
          count_next = count + 1'b1;
      end
    endcase
  end

  // A main reset parks the sequence at the end of its engine reset phase, so
  // the engines leave reset one cycle after the main domain and the tail keeps
  // MAIN_BUSY up while that release travels through the taps.
  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      state          <= SEQUENCE_RESET;
      count          <= COUNT_WIDTH'(ENGINE_RESET_CYCLES);
      engine_reset_n <= 1'b0;
    end else begin
      state          <= state_next;
      count          <= count_next;
      engine_reset_n <= (state_next != SEQUENCE_RESET);
    end
  end

  assign abort = (state != SEQUENCE_IDLE);

endmodule
