// ----------------------------------------------------------------------
// oba_bist_sequencer.sv    Top memory test sequencer
// ----------------------------------------------------------------------

module oba_bist_sequencer
  import oba_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        start_toggle_far,
  input  logic        core_idle,
  input  logic        evict_running,
  input  logic        core_ready,
  input  logic        clear_busy,

  output logic        bist_request,
  output logic        bist_active,
  output logic        bist_finished,
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,

  output sram_bist_t  bist_root,
  output sram_bist_t  bist_free,
  output sram_bist_t  bist_map0,
  output sram_bist_t  bist_map1,
  input  logic [31:0] rdata_root,
  input  logic [31:0] rdata_map0,
  input  logic [31:0] rdata_map1,
  input  logic [38:0] rdata_free,

  output logic [3:0]  slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [3:0]  slice_bist_fail
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    RUN_TOP,
    START_SLICES,
    WAIT_SLICES_CLEAR,
    WAIT_SLICES_DONE,
    FINISH,
    WAIT_INIT_START,
    WAIT_INIT_END
  } state_t;

  state_t state;

  // ====================================================================
  // Start from the test port
  // ====================================================================

  logic start_pending;

  oba_toggle_receive u_start_receive (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .toggle_in  (start_toggle_far),
    .take       (1'b1),
    .pending    (start_pending),
    .reference  ()
  );

  // ====================================================================
  // March engines
  // ====================================================================

  logic       march_start;
  logic [3:0] march_done;
  logic [3:0] march_fail;
  logic [3:0] march_finished;

  oba_march #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_march_root (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (),
    .done      (march_done[0]),
    .fail      (march_fail[0]),
    .bist      (bist_root),
    .ram_rdata (rdata_root)
  );

  oba_march #(
    .ADDR_BITS (11),
    .DATA_BITS (39)
  ) u_march_free (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (),
    .done      (march_done[1]),
    .fail      (march_fail[1]),
    .bist      (bist_free),
    .ram_rdata (rdata_free)
  );

  oba_march #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_march_map0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (),
    .done      (march_done[2]),
    .fail      (march_fail[2]),
    .bist      (bist_map0),
    .ram_rdata (rdata_map0)
  );

  oba_march #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_march_map1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (),
    .done      (march_done[3]),
    .fail      (march_fail[3]),
    .bist      (bist_map1),
    .ram_rdata (rdata_map1)
  );

  // ====================================================================
  // Sequence
  // ====================================================================

  // The slices clear bist_done a few cycles after bist_start, so their
  // done levels are first seen low and only then awaited high.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      march_start      <= 1'b0;
      march_finished   <= '0;
      slice_bist_start <= '0;
      bist_finished    <= 1'b0;
      bist_running     <= 1'b0;
      bist_done        <= 1'b0;
      bist_fail        <= 1'b0;
    end else begin
      march_start      <= 1'b0;
      slice_bist_start <= '0;
      bist_finished    <= 1'b0;

      unique case (state)
        IDLE: begin
          if (start_pending) begin
            state        <= WAIT_IDLE;
            bist_running <= 1'b1;
            bist_done    <= 1'b0;
            bist_fail    <= 1'b0;
          end
        end

        WAIT_IDLE: begin
          if (core_idle && core_ready && !clear_busy && !evict_running) begin
            state          <= RUN_TOP;
            march_start    <= 1'b1;
            march_finished <= '0;
          end
        end

        RUN_TOP: begin
          march_finished <= march_finished | march_done;
          if ((march_finished | march_done) == 4'b1111) begin
            state     <= START_SLICES;
            bist_fail <= |march_fail;
          end
        end

        START_SLICES: begin
          state            <= WAIT_SLICES_CLEAR;
          slice_bist_start <= 4'b1111;
        end

        WAIT_SLICES_CLEAR: begin
          if (slice_bist_done == 4'b0000) begin
            state <= WAIT_SLICES_DONE;
          end
        end

        WAIT_SLICES_DONE: begin
          if (slice_bist_done == 4'b1111) begin
            state     <= FINISH;
            bist_fail <= bist_fail || (|slice_bist_fail);
          end
        end

        FINISH: begin
          state         <= WAIT_INIT_START;
          bist_finished <= 1'b1;
        end

        // The run counts as running, and not done, until the initialization
        // after it has ended
        WAIT_INIT_START: begin
          if (!core_ready) begin
            state <= WAIT_INIT_END;
          end
        end

        WAIT_INIT_END: begin
          if (core_ready) begin
            state        <= IDLE;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign bist_request = (state != IDLE) && (state != WAIT_INIT_START) && (state != WAIT_INIT_END);
  assign bist_active  = bist_request && (state != WAIT_IDLE);

endmodule
