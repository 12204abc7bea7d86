// ----------------------------------------------------------------------
// oba_top.sv    Octree brick allocator top level
// ----------------------------------------------------------------------

module oba_top
  import oba_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] depth_tdata,
  input  logic        depth_tvalid,
  output logic        depth_tready,
  input  logic        depth_tuser,
  input  logic        depth_tlast,

  output logic [63:0] vis_tdata,
  output logic [7:0]  vis_tkeep,
  output logic        vis_tvalid,
  input  logic        vis_tready,
  output logic        vis_tlast,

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
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // ====================================================================
  // Core reset
  // ====================================================================

  logic rst_n;

  oba_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  // ====================================================================
  // Declarations
  // ====================================================================

  // Control
  config_t                              cfg_pending;
  logic                                 cfg_pending_valid;
  logic                                 cfg_taken;
  logic                                 cfg_hold;
  logic                                 evict_request;
  logic [KEY_BITS-1:0]                  evict_key;
  logic                                 evict_busy;
  logic                                 evict_active;
  logic                                 merge_tvalid;
  logic                                 clear_request;
  logic                                 clear_waiting;
  logic                                 clear_busy;
  logic                                 core_ready;
  logic                                 map_cleared_set;
  logic                                 frame_error_set;
  logic [1:0]                           drops_inc;
  logic                                 evict_miss_set;
  logic [BRICK_BITS-1:0]                free_ids;
  logic                                 bist_request;
  logic                                 core_idle;
  logic                                 bist_active;
  logic                                 bist_finished;
  sram_bist_t                           bist_root;
  sram_bist_t                           bist_free;
  sram_bist_t                           bist_map0;
  sram_bist_t                           bist_map1;
  logic [31:0]                          rdata_root;
  logic [31:0]                          rdata_map0;
  logic [31:0]                          rdata_map1;
  logic [38:0]                          rdata_free;
  logic [SLICES-1:0]                    slice_bist_start;
  logic [SLICES-1:0]                    slice_bist_done;
  logic [SLICES-1:0]                    slice_bist_fail;

  // Initialization
  logic                                 datapath_rst_n;
  logic [SLICES-1:0]                    slice_rst_n;
  logic [SLICES-1:0]                    slice_port_rst_n;
  logic                                 fill_active;
  logic [10:0]                          fill_index;
  logic                                 init_active;
  logic                                 stop_request;

  // Front end
  logic                                 fe_stopped;
  logic [1:0]                           bitmap_clean;
  logic                                 fe_valid;
  logic                                 fe_ready;
  logic [KEY_BITS-1:0]                  fe_coord;
  logic                                 fe_eof;
  logic                                 fe_frame;

  // Dispatch
  logic                                 quarantine_full;
  logic                                 eviction_done;
  logic                                 dispatch_evict_miss;
  logic                                 result_done;
  logic                                 result_frame;
  logic                                 close_request;
  logic                                 close_done;
  logic                                 frame_open;
  logic                                 frame_parity;
  logic                                 next_parity;
  logic                                 keys_inc;
  logic                                 dispatch_drop;
  logic                                 dispatch_idle;

  // Merge and bitmap
  logic                                 bitmap_valid;
  logic                                 bitmap_parity;
  logic [BRICK_BITS-1:0]                bitmap_id;
  logic                                 bitmap_take;
  logic                                 bitmap_decided;
  logic                                 bitmap_seen;
  logic                                 evicted_valid;
  logic [BRICK_BITS-1:0]                evicted_id;
  logic                                 merge_evict_miss;
  logic                                 entries_inc;
  logic                                 merge_drop;
  logic                                 frames_inc;
  logic                                 merge_idle;
  logic                                 evictions_inc;

  // Slice links
  logic [SLICES-1:0]                    key_valid;
  logic [SLICES-1:0]                    key_ready;
  logic [SLICES-1:0][KEY_BITS-1:0]      key_coord;
  logic [SLICES-1:0][NODE_BITS-1:0]     key_root_ptr;
  logic [SLICES-1:0]                    key_alloc_root;
  logic [SLICES-1:0]                    key_evict;
  logic [SLICES-1:0]                    key_frame;
  logic [SLICES-1:0]                    res_valid;
  logic [SLICES-1:0]                    res_ready;
  logic [SLICES-1:0][BRICK_BITS-1:0]    res_brick;
  logic [SLICES-1:0]                    res_new;
  logic [SLICES-1:0]                    res_frame;
  logic [SLICES-1:0]                    res_drop;
  logic [SLICES-1:0]                    res_evicted;
  logic [SLICES-1:0]                    root_valid;
  logic [SLICES-1:0]                    root_fail;
  logic [SLICES-1:0][ROOT_BITS-1:0]     root_index;
  logic [SLICES-1:0][NODE_BITS-1:0]     root_ptr;
  logic [SLICES-1:0]                    brick_credit;
  logic [SLICES-1:0]                    brick_gnt_valid;
  logic [SLICES-1:0][BRICK_BITS-1:0]    brick_gnt_id;
  logic [SLICES-1:0]                    brick_empty;

  assign drops_inc      = {dispatch_drop && merge_drop, dispatch_drop ^ merge_drop};
  assign evict_miss_set = dispatch_evict_miss || merge_evict_miss;

  // ====================================================================
  // Registers, commands, TAP and BIST
  // ====================================================================

  oba_control u_control (
    .core_clk          (core_clk),
    .core_rst_n_sync   (rst_n),
    .core_rst_n        (core_rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_taken         (cfg_taken),
    .cfg_hold          (cfg_hold),
    .evict_request     (evict_request),
    .evict_key         (evict_key),
    .evict_busy        (evict_busy),
    .evict_active      (evict_active),
    .clear_request     (clear_request),
    .clear_waiting     (clear_waiting),
    .clear_busy        (clear_busy),
    .core_ready        (core_ready),
    .map_cleared_set   (map_cleared_set),
    .frame_error_set   (frame_error_set),
    .keys_inc          (keys_inc),
    .drops_inc         (drops_inc),
    .entries_inc       (entries_inc),
    .frames_inc        (frames_inc),
    .evictions_inc     (evictions_inc),
    .evict_miss_set    (evict_miss_set),
    .free_ids          (free_ids),
    .bist_request      (bist_request),
    .core_idle         (core_idle),
    .bist_active       (bist_active),
    .bist_finished     (bist_finished),
    .bist_root         (bist_root),
    .bist_free         (bist_free),
    .bist_map0         (bist_map0),
    .bist_map1         (bist_map1),
    .rdata_root        (rdata_root),
    .rdata_map0        (rdata_map0),
    .rdata_map1        (rdata_map1),
    .rdata_free        (rdata_free),
    .slice_bist_start  (slice_bist_start),
    .slice_bist_done   (slice_bist_done),
    .slice_bist_fail   (slice_bist_fail)
  );

  // ====================================================================
  // Initialization
  // ====================================================================

  oba_init u_init (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .clear_request   (clear_request),
    .clear_waiting   (clear_waiting),
    .bist_request    (bist_request),
    .bist_active     (bist_active),
    .bist_finished   (bist_finished),
    .fe_stopped      (fe_stopped),
    .dispatch_idle   (dispatch_idle),
    .merge_idle      (merge_idle),
    .datapath_rst_n  (datapath_rst_n),
    .slice_rst_n     (slice_rst_n),
    .fill_active     (fill_active),
    .fill_index      (fill_index),
    .init_active     (init_active),
    .stop_request    (stop_request),
    .core_idle       (core_idle),
    .core_ready      (core_ready),
    .clear_busy      (clear_busy),
    .map_cleared_set (map_cleared_set)
  );

  // ====================================================================
  // Ray front end
  // ====================================================================

  oba_ray_front u_ray_front (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .depth_tdata       (depth_tdata),
    .depth_tvalid      (depth_tvalid),
    .depth_tuser       (depth_tuser),
    .depth_tlast       (depth_tlast),
    .depth_tready      (depth_tready),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_taken         (cfg_taken),
    .cfg_hold          (cfg_hold),
    .init_active       (init_active),
    .stop_request      (stop_request),
    .fe_stopped        (fe_stopped),
    .bitmap_clean      (bitmap_clean),
    .key_valid         (fe_valid),
    .key_ready         (fe_ready),
    .key_coord         (fe_coord),
    .key_eof           (fe_eof),
    .key_frame         (fe_frame),
    .frame_error_set   (frame_error_set)
  );

  // ====================================================================
  // Dispatch
  // ====================================================================

  oba_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .enable          (core_ready),
    .fill_active     (fill_active),
    .fill_index      (fill_index),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .fe_coord        (fe_coord),
    .fe_eof          (fe_eof),
    .fe_frame        (fe_frame),
    .evict_request   (evict_request),
    .evict_key       (evict_key),
    .quarantine_full (quarantine_full),
    .eviction_done   (eviction_done),
    .evict_busy      (evict_busy),
    .evict_active    (evict_active),
    .evict_miss      (dispatch_evict_miss),
    .result_done     (result_done),
    .result_frame    (result_frame),
    .close_done      (close_done),
    .close_request   (close_request),
    .frame_open      (frame_open),
    .frame_parity    (frame_parity),
    .next_parity     (next_parity),
    .key_taken       (keys_inc),
    .key_dropped     (dispatch_drop),
    .idle            (dispatch_idle),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_coord       (key_coord),
    .key_root_ptr    (key_root_ptr),
    .key_alloc_root  (key_alloc_root),
    .key_evict       (key_evict),
    .key_frame       (key_frame),
    .root_valid      (root_valid),
    .root_fail       (root_fail),
    .root_index      (root_index),
    .root_ptr        (root_ptr),
    .root_bist       (bist_root),
    .root_rdata      (rdata_root)
  );

  // ====================================================================
  // Brick free list
  // ====================================================================

  oba_brick_free_list u_free_list (
    .clk             (core_clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en),
    .enable          (core_ready),
    .fill_active     (fill_active),
    .fill_index      (fill_index),
    .evicted_valid   (evicted_valid),
    .evicted_id      (evicted_id),
    .frame_open      (frame_open),
    .frame_close     (close_done),
    .quarantine_full (quarantine_full),
    .id_returned     (evictions_inc),
    .free_ids        (free_ids),
    .brick_credit    (brick_credit),
    .brick_gnt_valid (brick_gnt_valid),
    .brick_gnt_id    (brick_gnt_id),
    .brick_empty     (brick_empty),
    .free_bist       (bist_free),
    .free_rdata      (rdata_free)
  );

  // ====================================================================
  // Visited bitmap
  // ====================================================================

  oba_visited_bitmap u_bitmap (
    .clk            (core_clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en),
    .fill_active    (fill_active),
    .fill_index     (fill_index),
    .request_valid  (bitmap_valid),
    .request_parity (bitmap_parity),
    .request_id     (bitmap_id),
    .take           (bitmap_take),
    .decided        (bitmap_decided),
    .seen           (bitmap_seen),
    .frame_close    (close_done),
    .close_parity   (frame_parity),
    .next_parity    (next_parity),
    .bitmap_clean   (bitmap_clean),
    .map0_bist      (bist_map0),
    .map1_bist      (bist_map1),
    .map0_rdata     (rdata_map0),
    .map1_rdata     (rdata_map1)
  );

  // ====================================================================
  // Result merge
  // ====================================================================

  oba_result_merge u_merge (
    .clk            (core_clk),
    .rst_n          (datapath_rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_brick      (res_brick),
    .res_new        (res_new),
    .res_frame      (res_frame),
    .res_drop       (res_drop),
    .res_evicted    (res_evicted),
    .bitmap_valid   (bitmap_valid),
    .bitmap_parity  (bitmap_parity),
    .bitmap_id      (bitmap_id),
    .bitmap_take    (bitmap_take),
    .bitmap_decided (bitmap_decided),
    .bitmap_seen    (bitmap_seen),
    .result_done    (result_done),
    .result_frame   (result_frame),
    .close_request  (close_request),
    .close_done     (close_done),
    .evicted_valid  (evicted_valid),
    .evicted_id     (evicted_id),
    .eviction_done  (eviction_done),
    .evict_miss     (merge_evict_miss),
    .entry_sent     (entries_inc),
    .key_dropped    (merge_drop),
    .frame_closed   (frames_inc),
    .idle           (merge_idle),
    .vis_tdata      (vis_tdata),
    .vis_tkeep      (vis_tkeep),
    .vis_tvalid     (merge_tvalid),
    .vis_tready     (vis_tready && rst_n),
    .vis_tlast      (vis_tlast)
  );

  // The merge is reset two edges after core_rst_n falls, so the
  // synchronized reset closes the stream from the first edge
  assign vis_tvalid = merge_tvalid && rst_n;

  // ====================================================================
  // Slices
  // ====================================================================

  // The slice reset is a registered output of the initialization, one edge
  // behind core_rst_n. The synchronized reset reaches the slices at once,
  // so that no key is handed over from the first edge of a core reset.
  assign slice_port_rst_n = slice_rst_n & {SLICES{rst_n}};

  oba_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_port_rst_n[0]),
    .key_valid       (key_valid[0]),
    .key_ready       (key_ready[0]),
    .key_coord       (key_coord[0]),
    .key_root_ptr    (key_root_ptr[0]),
    .key_alloc_root  (key_alloc_root[0]),
    .key_evict       (key_evict[0]),
    .key_frame       (key_frame[0]),
    .res_valid       (res_valid[0]),
    .res_ready       (res_ready[0]),
    .res_brick       (res_brick[0]),
    .res_new         (res_new[0]),
    .res_frame       (res_frame[0]),
    .res_drop        (res_drop[0]),
    .res_evicted     (res_evicted[0]),
    .root_valid      (root_valid[0]),
    .root_fail       (root_fail[0]),
    .root_index      (root_index[0]),
    .root_ptr        (root_ptr[0]),
    .brick_credit    (brick_credit[0]),
    .brick_gnt_valid (brick_gnt_valid[0]),
    .brick_gnt_id    (brick_gnt_id[0]),
    .brick_empty     (brick_empty[0]),
    .bist_start      (slice_bist_start[0]),
    .bist_done       (slice_bist_done[0]),
    .bist_fail       (slice_bist_fail[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  oba_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_port_rst_n[1]),
    .key_valid       (key_valid[1]),
    .key_ready       (key_ready[1]),
    .key_coord       (key_coord[1]),
    .key_root_ptr    (key_root_ptr[1]),
    .key_alloc_root  (key_alloc_root[1]),
    .key_evict       (key_evict[1]),
    .key_frame       (key_frame[1]),
    .res_valid       (res_valid[1]),
    .res_ready       (res_ready[1]),
    .res_brick       (res_brick[1]),
    .res_new         (res_new[1]),
    .res_frame       (res_frame[1]),
    .res_drop        (res_drop[1]),
    .res_evicted     (res_evicted[1]),
    .root_valid      (root_valid[1]),
    .root_fail       (root_fail[1]),
    .root_index      (root_index[1]),
    .root_ptr        (root_ptr[1]),
    .brick_credit    (brick_credit[1]),
    .brick_gnt_valid (brick_gnt_valid[1]),
    .brick_gnt_id    (brick_gnt_id[1]),
    .brick_empty     (brick_empty[1]),
    .bist_start      (slice_bist_start[1]),
    .bist_done       (slice_bist_done[1]),
    .bist_fail       (slice_bist_fail[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  oba_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_port_rst_n[2]),
    .key_valid       (key_valid[2]),
    .key_ready       (key_ready[2]),
    .key_coord       (key_coord[2]),
    .key_root_ptr    (key_root_ptr[2]),
    .key_alloc_root  (key_alloc_root[2]),
    .key_evict       (key_evict[2]),
    .key_frame       (key_frame[2]),
    .res_valid       (res_valid[2]),
    .res_ready       (res_ready[2]),
    .res_brick       (res_brick[2]),
    .res_new         (res_new[2]),
    .res_frame       (res_frame[2]),
    .res_drop        (res_drop[2]),
    .res_evicted     (res_evicted[2]),
    .root_valid      (root_valid[2]),
    .root_fail       (root_fail[2]),
    .root_index      (root_index[2]),
    .root_ptr        (root_ptr[2]),
    .brick_credit    (brick_credit[2]),
    .brick_gnt_valid (brick_gnt_valid[2]),
    .brick_gnt_id    (brick_gnt_id[2]),
    .brick_empty     (brick_empty[2]),
    .bist_start      (slice_bist_start[2]),
    .bist_done       (slice_bist_done[2]),
    .bist_fail       (slice_bist_fail[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  oba_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_port_rst_n[3]),
    .key_valid       (key_valid[3]),
    .key_ready       (key_ready[3]),
    .key_coord       (key_coord[3]),
    .key_root_ptr    (key_root_ptr[3]),
    .key_alloc_root  (key_alloc_root[3]),
    .key_evict       (key_evict[3]),
    .key_frame       (key_frame[3]),
    .res_valid       (res_valid[3]),
    .res_ready       (res_ready[3]),
    .res_brick       (res_brick[3]),
    .res_new         (res_new[3]),
    .res_frame       (res_frame[3]),
    .res_drop        (res_drop[3]),
    .res_evicted     (res_evicted[3]),
    .root_valid      (root_valid[3]),
    .root_fail       (root_fail[3]),
    .root_index      (root_index[3]),
    .root_ptr        (root_ptr[3]),
    .brick_credit    (brick_credit[3]),
    .brick_gnt_valid (brick_gnt_valid[3]),
    .brick_gnt_id    (brick_gnt_id[3]),
    .brick_empty     (brick_empty[3]),
    .bist_start      (slice_bist_start[3]),
    .bist_done       (slice_bist_done[3]),
    .bist_fail       (slice_bist_fail[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // Top chains are stitched after placement
  assign scan_out[3:0] = 4'b0000;

endmodule
