// ----------------------------------------------------------------------
// oba_apb_commands.sv    Core end of the eviction and map-clear commands
// ----------------------------------------------------------------------

module oba_apb_commands (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        bist_busy,

  input  logic        evict_toggle_far,
  input  logic [20:0] held_evict_key_far,
  output logic        evict_request,
  output logic [20:0] evict_key,
  input  logic        evict_busy,
  input  logic        evict_active,
  output logic        evict_running,
  output logic        evict_ack,
  output logic        evict_busy_status,

  input  logic        clear_toggle_far,
  output logic        clear_request,
  input  logic        clear_busy,
  output logic        clear_ack,
  output logic        clear_waiting,
  output logic        clear_busy_status
);

  // Busy inputs may rise one cycle after a request, so each request is
  // followed by two cycles in which its own busy flag stands in for them.
  localparam int HOLD_CYCLES = 2;

  logic       evict_pending;
  logic       evict_take;
  logic [1:0] evict_hold;
  logic       clear_pending;
  logic       clear_take;
  logic [1:0] clear_hold;

  // ====================================================================
  // Eviction
  // ====================================================================

  assign evict_take = evict_pending && core_ready && !evict_busy && (evict_hold == '0)
                      && !clear_busy_status && !bist_busy;

  oba_toggle_receive u_evict_receive (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .toggle_in  (evict_toggle_far),
    .take       (evict_take),
    .pending    (evict_pending),
    .reference  (evict_ack)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evict_request <= 1'b0;
      evict_key     <= '0;
      evict_hold    <= '0;
    end else begin
      evict_request <= evict_take;
      if (evict_take) begin
        evict_key  <= held_evict_key_far;
        evict_hold <= 2'(HOLD_CYCLES);
      end else if (evict_hold != '0) begin
        evict_hold <= evict_hold - 1'b1;
      end
    end
  end

  // Map clear and BIST also refuse evictions
  assign evict_busy_status = evict_busy || (evict_hold != '0) || evict_request
                             || clear_busy_status || bist_busy;

  // A taken eviction runs to its end before a map clear or BIST starts, so
  // it always acts on the map as it was when it was taken. Eviction wins a
  // tie with a clear taken in the same cycle.
  assign evict_running = evict_take || evict_request || (evict_hold != '0) || evict_active;

  // ====================================================================
  // Map clear
  // ====================================================================

  assign clear_take = clear_pending && core_ready && !clear_busy && !bist_busy && (clear_hold == '0)
                      && !evict_running;

  oba_toggle_receive u_clear_receive (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .toggle_in  (clear_toggle_far),
    .take       (clear_take),
    .pending    (clear_pending),
    .reference  (clear_ack)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_request <= 1'b0;
      clear_hold    <= '0;
    end else begin
      clear_request <= clear_take;
      if (clear_take) begin
        clear_hold <= 2'(HOLD_CYCLES);
      end else if (clear_hold != '0) begin
        clear_hold <= clear_hold - 1'b1;
      end
    end
  end

  assign clear_busy_status = clear_busy || (clear_hold != '0) || clear_request;

  // A map clear that has arrived and waits to be taken (behind a BIST run
  // or an eviction) already stops the depth input
  assign clear_waiting = clear_pending;

endmodule
