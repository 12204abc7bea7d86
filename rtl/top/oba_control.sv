// ----------------------------------------------------------------------
// oba_control.sv    Register, test port and memory test control
// ----------------------------------------------------------------------

module oba_control
  import oba_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n_sync,
  input  logic        core_rst_n,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        scan_en,
  input  logic        test_mode,

  output config_t     cfg_pending,
  output logic        cfg_pending_valid,
  input  logic        cfg_taken,
  input  logic        cfg_hold,

  output logic        evict_request,
  output logic [20:0] evict_key,
  input  logic        evict_busy,
  input  logic        evict_active,
  output logic        clear_request,
  output logic        clear_waiting,
  input  logic        clear_busy,

  input  logic        core_ready,
  input  logic        map_cleared_set,
  input  logic        frame_error_set,
  input  logic        keys_inc,
  input  logic [1:0]  drops_inc,
  input  logic        entries_inc,
  input  logic        frames_inc,
  input  logic        evictions_inc,
  input  logic        evict_miss_set,
  input  logic [12:0] free_ids,

  output logic        bist_request,
  input  logic        core_idle,
  output logic        bist_active,
  output logic        bist_finished,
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

  // ====================================================================
  // Resets
  // ====================================================================

  // Each domain has its own reset. The core reset also has a copy in the
  // APB domain, which clears the APB ends of the handshakes into the core
  // while the core end takes their toggles as its reference, and it clears
  // the TCK end of the BIST start asynchronously (oba_tap). No reset of
  // another domain enters the core, so a reset of the APB or of the TAP
  // alone changes no toggle that the core receives and creates no event.
  logic apb_rst_n;
  logic core_rst_apb_n;
  logic tck_rst_n;

  oba_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  oba_reset_sync u_core_reset_apb (
    .clk         (apb_pclk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_apb_n)
  );

  oba_reset_sync u_tap_reset_tck (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .rst_n       (tck_rst_n)
  );

  // ====================================================================
  // APB domain
  // ====================================================================

  config_t     held_config;
  logic        commit_toggle;
  logic        evict_toggle;
  logic [20:0] held_evict_key;
  logic        clear_toggle;
  logic        status_clear_toggle;
  logic [4:0]  held_clear_mask;
  logic        snapshot_toggle;
  logic        snapshot_ack;
  logic [31:0] snapshot_keys;
  logic [31:0] snapshot_drops;
  logic [31:0] snapshot_entries;
  logic [31:0] snapshot_frames;
  logic [31:0] snapshot_evictions;
  logic [12:0] snapshot_free_ids;
  logic [12:0] snapshot_min_free_ids;
  logic [9:1]  snapshot_status;
  logic        snapshot_commit_ack;
  logic        snapshot_evict_ack;
  logic        snapshot_clear_ack;
  logic        snapshot_status_clear_ack;

  oba_apb_regs u_apb_regs (
    .apb_pclk                  (apb_pclk),
    .rst_n                     (apb_rst_n),
    .core_rst_n                (core_rst_apb_n),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_paddr                 (apb_paddr),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .core_ready_far            (core_ready),
    .held_config               (held_config),
    .commit_toggle             (commit_toggle),
    .evict_toggle              (evict_toggle),
    .held_evict_key            (held_evict_key),
    .clear_toggle              (clear_toggle),
    .status_clear_toggle       (status_clear_toggle),
    .held_clear_mask           (held_clear_mask),
    .snapshot_toggle_far       (snapshot_toggle),
    .snapshot_ack              (snapshot_ack),
    .snapshot_keys             (snapshot_keys),
    .snapshot_drops            (snapshot_drops),
    .snapshot_entries          (snapshot_entries),
    .snapshot_frames           (snapshot_frames),
    .snapshot_evictions        (snapshot_evictions),
    .snapshot_free_ids         (snapshot_free_ids),
    .snapshot_min_free_ids     (snapshot_min_free_ids),
    .snapshot_status           (snapshot_status),
    .snapshot_commit_ack       (snapshot_commit_ack),
    .snapshot_evict_ack        (snapshot_evict_ack),
    .snapshot_clear_ack        (snapshot_clear_ack),
    .snapshot_status_clear_ack (snapshot_status_clear_ack)
  );

  // ====================================================================
  // Core ends of the APB requests
  // ====================================================================

  logic commit_ack;
  logic evict_ack;
  logic clear_ack;
  logic evict_busy_status;
  logic evict_running;
  logic clear_busy_status;
  logic bist_running;
  logic bist_done;
  logic bist_fail;

  oba_config_receive u_config_receive (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .hold              (cfg_hold),
    .commit_toggle_far (commit_toggle),
    .held_config_far   (held_config),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_taken         (cfg_taken),
    .commit_ack        (commit_ack)
  );

  oba_apb_commands u_apb_commands (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_sync),
    .core_ready         (core_ready),
    .bist_busy          (bist_running),
    .evict_toggle_far   (evict_toggle),
    .held_evict_key_far (held_evict_key),
    .evict_request      (evict_request),
    .evict_key          (evict_key),
    .evict_busy         (evict_busy),
    .evict_active       (evict_active),
    .evict_running      (evict_running),
    .evict_ack          (evict_ack),
    .evict_busy_status  (evict_busy_status),
    .clear_toggle_far   (clear_toggle),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .clear_ack          (clear_ack),
    .clear_waiting      (clear_waiting),
    .clear_busy_status  (clear_busy_status)
  );

  oba_status_snapshot u_status_snapshot (
    .core_clk                  (core_clk),
    .rst_n                     (core_rst_n_sync),
    .map_cleared_set           (map_cleared_set),
    .frame_error_set           (frame_error_set),
    .keys_inc                  (keys_inc),
    .drops_inc                 (drops_inc),
    .entries_inc               (entries_inc),
    .frames_inc                (frames_inc),
    .evictions_inc             (evictions_inc),
    .evict_miss_set            (evict_miss_set),
    .free_ids                  (free_ids),
    .evict_busy                (evict_busy_status),
    .clear_busy                (clear_busy_status),
    .config_pending            (cfg_pending_valid),
    .bist_running              (bist_running),
    .bist_fail                 (bist_fail),
    .commit_ack                (commit_ack),
    .evict_ack                 (evict_ack),
    .clear_ack                 (clear_ack),
    .status_clear_toggle_far   (status_clear_toggle),
    .held_clear_mask_far       (held_clear_mask),
    .snapshot_toggle           (snapshot_toggle),
    .snapshot_ack_far          (snapshot_ack),
    .snapshot_keys             (snapshot_keys),
    .snapshot_drops            (snapshot_drops),
    .snapshot_entries          (snapshot_entries),
    .snapshot_frames           (snapshot_frames),
    .snapshot_evictions        (snapshot_evictions),
    .snapshot_free_ids         (snapshot_free_ids),
    .snapshot_min_free_ids     (snapshot_min_free_ids),
    .snapshot_status           (snapshot_status),
    .snapshot_commit_ack       (snapshot_commit_ack),
    .snapshot_evict_ack        (snapshot_evict_ack),
    .snapshot_clear_ack        (snapshot_clear_ack),
    .snapshot_status_clear_ack (snapshot_status_clear_ack)
  );

  // ====================================================================
  // Test port and memory test
  // ====================================================================

  logic bist_start_toggle;

  oba_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tck_rst_n         (tck_rst_n),
    .core_rst_n        (core_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_start_toggle (bist_start_toggle),
    .bist_status_far   ({bist_running, bist_fail, bist_done})
  );

  oba_bist_sequencer u_bist_sequencer (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n_sync),
    .start_toggle_far (bist_start_toggle),
    .core_idle        (core_idle),
    .core_ready       (core_ready),
    .clear_busy       (clear_busy_status),
    .evict_running    (evict_running),
    .bist_request     (bist_request),
    .bist_active      (bist_active),
    .bist_finished    (bist_finished),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_root        (bist_root),
    .bist_free        (bist_free),
    .bist_map0        (bist_map0),
    .bist_map1        (bist_map1),
    .rdata_root       (rdata_root),
    .rdata_map0       (rdata_map0),
    .rdata_map1       (rdata_map1),
    .rdata_free       (rdata_free),
    .slice_bist_start (slice_bist_start),
    .slice_bist_done  (slice_bist_done),
    .slice_bist_fail  (slice_bist_fail)
  );

endmodule
