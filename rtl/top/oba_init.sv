// ----------------------------------------------------------------------
// oba_init.sv    Initialization, map clear and slice resets
// ----------------------------------------------------------------------

module oba_init
  import oba_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Requests
  input  logic              clear_request,
  input  logic              clear_waiting,
  input  logic              bist_request,
  input  logic              bist_active,
  input  logic              bist_finished,

  // Drain state
  input  logic              fe_stopped,
  input  logic              dispatch_idle,
  input  logic              merge_idle,

  // Resets and table fill
  output logic              datapath_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              fill_active,
  output logic [10:0]       fill_index,

  // State
  output logic              init_active,
  output logic              stop_request,
  output logic              core_idle,
  output logic              core_ready,
  output logic              clear_busy,
  output logic              map_cleared_set
);

  // Slices see at least this many cycles of reset, and their credit
  // counters are back at three before the fill starts.
  localparam int RESET_CYCLES = 8;
  localparam int FILL_CYCLES  = 2048;

  typedef enum logic [1:0] {
    INIT_RESET,
    INIT_FILL,
    INIT_RUN
  } init_state_t;

  init_state_t state;
  init_state_t state_next;
  logic [10:0] counter;
  logic        clear_pending;
  logic        drained;
  logic        restart;

  // ====================================================================
  // Sequence
  // ====================================================================

  assign restart = (clear_pending && drained && !bist_active) || bist_finished;

  always_comb begin
    state_next = state;
    case (state)
      INIT_RESET: begin
        if (counter == 11'(RESET_CYCLES - 1)) begin
          state_next = INIT_FILL;
        end
      end
      INIT_FILL: begin
        if (counter == 11'(FILL_CYCLES - 1)) begin
          state_next = INIT_RUN;
        end
      end
      default: begin
        if (restart) begin
          state_next = INIT_RESET;
        end
      end
    endcase
  end

  // The counter wraps to zero at the end of the fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= INIT_RESET;
      counter <= '0;
    end else begin
      state <= state_next;
      if ((state == INIT_RUN) || ((state == INIT_RESET) && (state_next == INIT_FILL))) begin
        counter <= '0;
      end else begin
        counter <= counter + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_request) begin
      clear_pending <= 1'b1;
    end else if ((state == INIT_RUN) && (state_next == INIT_RESET)) begin
      clear_pending <= 1'b0;
    end
  end

  // ====================================================================
  // Registered controls
  // ====================================================================

  // The resets follow the next state, so the fill starts in the first
  // cycle after the data path has left reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_rst_n  <= 1'b0;
      slice_rst_n     <= '0;
      fill_active     <= 1'b0;
      fill_index      <= '0;
      init_active     <= 1'b1;
      core_ready      <= 1'b0;
      map_cleared_set <= 1'b0;
    end else begin
      datapath_rst_n  <= state_next != INIT_RESET;
      slice_rst_n     <= {SLICES{state_next != INIT_RESET}};
      fill_active     <= state_next == INIT_FILL;
      fill_index      <= (state_next == INIT_FILL && state == INIT_FILL) ? counter + 1'b1 : '0;
      init_active     <= state_next != INIT_RUN;
      core_ready      <= state_next == INIT_RUN;
      map_cleared_set <= (state == INIT_FILL) && (state_next == INIT_RUN);
    end
  end

  // ====================================================================
  // Drain and idle
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (state == INIT_RUN) && fe_stopped && dispatch_idle && merge_idle;
    end
  end

  // The front end stays stopped from the BIST request until initialization
  // has started, so no beat is taken in the cycles between them. A map
  // clear stops it from its arrival, also while it waits behind a BIST run
  // or an eviction, so no beat is taken between the two initializations.
  assign stop_request = clear_waiting || clear_pending || bist_request || bist_active || bist_finished;

  // A pending map clear takes the idle core before a BIST can
  assign core_idle    = drained && !clear_pending;
  assign clear_busy   = clear_pending || (state != INIT_RUN);

endmodule
