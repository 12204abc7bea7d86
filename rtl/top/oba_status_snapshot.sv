// ----------------------------------------------------------------------
// oba_status_snapshot.sv    Core counters, sticky bits and status snapshot
// ----------------------------------------------------------------------

module oba_status_snapshot (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        map_cleared_set,
  input  logic        frame_error_set,
  input  logic        keys_inc,
  input  logic [1:0]  drops_inc,
  input  logic        entries_inc,
  input  logic        frames_inc,
  input  logic        evictions_inc,
  input  logic        evict_miss_set,
  input  logic [12:0] free_ids,

  input  logic        evict_busy,
  input  logic        clear_busy,
  input  logic        config_pending,
  input  logic        bist_running,
  input  logic        bist_fail,
  input  logic        commit_ack,
  input  logic        evict_ack,
  input  logic        clear_ack,

  input  logic        status_clear_toggle_far,
  input  logic [4:0]  held_clear_mask_far,

  output logic        snapshot_toggle,
  input  logic        snapshot_ack_far,
  output logic [31:0] snapshot_keys,
  output logic [31:0] snapshot_drops,
  output logic [31:0] snapshot_entries,
  output logic [31:0] snapshot_frames,
  output logic [31:0] snapshot_evictions,
  output logic [12:0] snapshot_free_ids,
  output logic [12:0] snapshot_min_free_ids,
  output logic [9:1]  snapshot_status,
  output logic        snapshot_commit_ack,
  output logic        snapshot_evict_ack,
  output logic        snapshot_clear_ack,
  output logic        snapshot_status_clear_ack
);

  // ====================================================================
  // Event registers
  // ====================================================================

  logic       keys_event;
  logic [1:0] drops_event;
  logic       entries_event;
  logic       frames_event;
  logic       evictions_event;
  logic       map_cleared_event;
  logic       frame_error_event;
  logic       evict_miss_event;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      keys_event        <= 1'b0;
      drops_event       <= '0;
      entries_event     <= 1'b0;
      frames_event      <= 1'b0;
      evictions_event   <= 1'b0;
      map_cleared_event <= 1'b0;
      frame_error_event <= 1'b0;
      evict_miss_event  <= 1'b0;
    end else begin
      keys_event        <= keys_inc;
      drops_event       <= drops_inc;
      entries_event     <= entries_inc;
      frames_event      <= frames_inc;
      evictions_event   <= evictions_inc;
      map_cleared_event <= map_cleared_set;
      frame_error_event <= frame_error_set;
      evict_miss_event  <= evict_miss_set;
    end
  end

  // ====================================================================
  // Counters
  // ====================================================================

  logic [31:0] keys_count;
  logic [31:0] drops_count;
  logic [31:0] entries_count;
  logic [31:0] frames_count;
  logic [31:0] evictions_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      keys_count      <= '0;
      drops_count     <= '0;
      entries_count   <= '0;
      frames_count    <= '0;
      evictions_count <= '0;
    end else begin
      keys_count      <= keys_count + 32'(keys_event);
      drops_count     <= drops_count + 32'(drops_event);
      entries_count   <= entries_count + 32'(entries_event);
      frames_count    <= frames_count + 32'(frames_event);
      evictions_count <= evictions_count + 32'(evictions_event);
    end
  end

  // ====================================================================
  // Sticky bits
  // ====================================================================

  logic       status_clear_pending;
  logic       status_clear_ack;
  logic [4:0] clear_mask;
  logic [3:0] sticky;
  logic [3:0] sticky_set;

  oba_toggle_receive u_status_clear_receive (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .toggle_in  (status_clear_toggle_far),
    .take       (1'b1),
    .pending    (status_clear_pending),
    .reference  (status_clear_ack)
  );

  // Bit order follows STATUS_CLEAR bits 1, 2, 3, 9 and 10
  assign clear_mask = status_clear_pending ? held_clear_mask_far : 5'b00000;
  assign sticky_set = {evict_miss_event, (drops_event != 2'b00), frame_error_event, map_cleared_event};

  // A set in the cycle of a clear wins, since its event came later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear_mask[3:0]) | sticky_set;
    end
  end

  // ====================================================================
  // Free ID low-water mark
  // ====================================================================

  // A re-arm loads the count of its own cycle. A change of the count in
  // that cycle is compared in the next, so no decrease is lost. The end
  // of an initialization re-arms after any re-arm taken during it.
  logic        min_rearm;
  logic [12:0] min_free_ids;
  logic [12:0] min_free_next;

  assign min_rearm     = map_cleared_event || clear_mask[4];
  assign min_free_next = (min_rearm || (free_ids < min_free_ids)) ? free_ids : min_free_ids;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      min_free_ids <= '0;
    end else begin
      min_free_ids <= min_free_next;
    end
  end

  // ====================================================================
  // Snapshot
  // ====================================================================

  // The next snapshot is loaded only after APB has acknowledged the last,
  // so the data stays still while APB copies it.
  logic snapshot_ack_sync;
  logic snapshot_free;

  oba_sync #(
    .WIDTH (1)
  ) u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (snapshot_ack_far),
    .q     (snapshot_ack_sync)
  );

  assign snapshot_free = snapshot_toggle == snapshot_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (snapshot_free) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snapshot_keys             <= '0;
      snapshot_drops            <= '0;
      snapshot_entries          <= '0;
      snapshot_frames           <= '0;
      snapshot_evictions        <= '0;
      snapshot_free_ids         <= '0;
      snapshot_min_free_ids     <= '0;
      snapshot_status           <= '0;
      snapshot_commit_ack       <= 1'b0;
      snapshot_evict_ack        <= 1'b0;
      snapshot_clear_ack        <= 1'b0;
      snapshot_status_clear_ack <= 1'b0;
    end else if (snapshot_free) begin
      snapshot_keys             <= keys_count;
      snapshot_drops            <= drops_count;
      snapshot_entries          <= entries_count;
      snapshot_frames           <= frames_count;
      snapshot_evictions        <= evictions_count;
      snapshot_free_ids         <= free_ids;
      snapshot_min_free_ids     <= min_free_next;
      snapshot_status           <= {sticky[3], bist_fail, bist_running, config_pending,
                                    clear_busy, evict_busy, sticky[2:0]};
      snapshot_commit_ack       <= commit_ack;
      snapshot_evict_ack        <= evict_ack;
      snapshot_clear_ack        <= clear_ack;
      snapshot_status_clear_ack <= status_clear_ack;
    end
  end

endmodule
