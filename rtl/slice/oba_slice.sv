// ----------------------------------------------------------------------
// oba_slice.sv    Octree slice partition
// ----------------------------------------------------------------------

module oba_slice
  import oba_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Key link
  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [KEY_BITS-1:0]    key_coord,
  input  logic [NODE_BITS-1:0]   key_root_ptr,
  input  logic                   key_alloc_root,
  input  logic                   key_evict,
  input  logic                   key_frame,

  // Result link
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [BRICK_BITS-1:0]  res_brick,
  output logic                   res_new,
  output logic                   res_frame,
  output logic                   res_drop,
  output logic                   res_evicted,

  // Root link
  output logic                   root_valid,
  output logic                   root_fail,
  output logic [ROOT_BITS-1:0]   root_index,
  output logic [NODE_BITS-1:0]   root_ptr,

  // Brick link
  output logic                   brick_credit,
  input  logic                   brick_gnt_valid,
  input  logic [BRICK_BITS-1:0]  brick_gnt_id,
  input  logic                   brick_empty,

  // Test
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after placement.
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out
);

  localparam int WORD_ENTRIES = 4;
  localparam int ENTRY_BITS   = $clog2(WORD_ENTRIES);

  assign scan_out = '0;

  // ====================================================================
  // Resets
  // ====================================================================

  // core_rst_n arrives from a flop at the top and is registered once more
  // before it fans out. The output flops also take it straight from the
  // pin, and the pin gates every valid and ready, so that none is offered
  // at the first edge of a reset. In test mode the pin drives the reset
  // directly, so scan controls it. The logic behind the node banks is held
  // in reset for the whole memory test, which then ends in a fresh
  // initialization.
  logic reset_register;
  logic slice_rst_n;
  logic bist_running;
  logic logic_rst_n;
  logic port_rst_n;
  logic bist_port_rst_n;

  always_ff @(posedge core_clk) begin
    reset_register <= core_rst_n;
  end

  assign slice_rst_n     = test_mode ? core_rst_n : reset_register;
  assign logic_rst_n     = slice_rst_n && !bist_running;
  assign port_rst_n      = core_rst_n && logic_rst_n;
  assign bist_port_rst_n = core_rst_n && slice_rst_n;

  logic queue_key_ready;
  logic queue_res_valid;
  logic engine_root_valid;
  logic buffer_brick_credit;

  assign key_ready    = queue_key_ready && port_rst_n;
  assign res_valid    = queue_res_valid && port_rst_n;
  assign root_valid   = engine_root_valid && port_rst_n;
  assign brick_credit = buffer_brick_credit && port_rst_n;

  // ====================================================================
  // Initialization and memory test
  // ====================================================================

  logic                      init_active;
  logic [4:0]                init_group;
  logic [1:0]                bist_bank;
  sram_bist_t                bist;
  logic [NODE_WORD_BITS-1:0] bist_rdata;

  oba_slice_init u_init (
    .clk    (core_clk),
    .rst_n  (logic_rst_n),
    .active (init_active),
    .group  (init_group)
  );

  // No key is taken while the node lists are linked
  assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1) !(init_active && key_ready));

  oba_slice_bist u_bist (
    .clk        (core_clk),
    .rst_n      (slice_rst_n),
    .port_rst_n (bist_port_rst_n),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .running    (bist_running),
    .bank       (bist_bank),
    .bist       (bist),
    .rdata      (bist_rdata)
  );

  // ====================================================================
  // Key queue
  // ====================================================================

  logic                  head_valid;
  logic [KEY_BITS-1:0]   head_coord;
  logic [NODE_BITS-1:0]  head_root_ptr;
  logic                  head_alloc_root;
  logic                  head_evict;
  logic                  head_frame;
  logic                  take;

  oba_key_queue u_key_queue (
    .clk             (core_clk),
    .rst_n           (logic_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .enable          (!init_active),
    .key_valid       (key_valid),
    .key_ready       (queue_key_ready),
    .key_coord       (key_coord),
    .key_root_ptr    (key_root_ptr),
    .key_alloc_root  (key_alloc_root),
    .key_evict       (key_evict),
    .key_frame       (key_frame),
    .head_valid      (head_valid),
    .head_coord      (head_coord),
    .head_root_ptr   (head_root_ptr),
    .head_alloc_root (head_alloc_root),
    .head_evict      (head_evict),
    .head_frame      (head_frame),
    .take            (take)
  );

  // ====================================================================
  // Descent engine
  // ====================================================================

  logic [3:0][CONTEXTS-1:0]                request;
  logic [CONTEXTS-1:0][CONTEXTS-1:0]       older;
  logic [CONTEXTS-1:0][1:0]                request_kind;
  logic [CONTEXTS-1:0][7:0]                request_row;
  logic [CONTEXTS-1:0][7:0]                request_octant;
  logic [CONTEXTS-1:0]                     request_merge;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0]      request_value;
  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]     request_entry;
  logic [CONTEXTS-1:0][1:0]                request_level;
  logic [CONTEXTS-1:0]                     request_evict;
  logic [CONTEXTS-1:0]                     request_void;
  logic [3:0][CONTEXTS-1:0]                grant;
  logic [3:0][CONTEXTS-1:0]                read_owner;
  logic [3:0][SLOT_BITS-1:0]               read_slot;
  logic [3:0][SLOT_BITS-1:0]               decide_slot;
  logic [3:0][NODE_BITS-1:0]               decide_child;
  logic [3:0]                              read_entry_valid;
  logic [3:0][ENTRY_BITS-1:0]              read_entry;
  logic [3:0][$clog2(CONTEXTS)-1:0]        decide_context;
  logic [3:0][NODE_BITS-1:0]               decide_node;
  logic [3:0]                              decide_claim;
  logic [3:0]                              decide_pass;
  logic [3:0]                              free_available;
  logic [3:0][7:0]                         free_row;
  logic [3:0]                              free_remaining;
  logic [3:0]                              free_pop;
  logic [3:0]                              entry_release;
  logic [ENTRY_BITS-1:0]                   entry_release_index;
  logic                                    brick_available;
  logic [BRICK_BITS-1:0]                   brick_id;
  logic                                    brick_exhausted;
  logic                                    brick_take;
  logic                                    push;
  logic [BRICK_BITS-1:0]                   push_brick;
  logic                                    push_new;
  logic                                    push_frame;
  logic                                    push_drop;
  logic                                    push_evicted;
  logic                                    result_full;

  oba_descent_engine #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_engine (
    .clk                 (core_clk),
    .rst_n               (logic_rst_n),
    .port_rst_n          (port_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_coord          (head_coord),
    .head_root_ptr       (head_root_ptr),
    .head_alloc_root     (head_alloc_root),
    .head_evict          (head_evict),
    .head_frame          (head_frame),
    .take                (take),
    .request             (request),
    .older               (older),
    .request_kind        (request_kind),
    .request_row         (request_row),
    .request_octant      (request_octant),
    .request_merge       (request_merge),
    .request_value       (request_value),
    .request_entry       (request_entry),
    .request_level       (request_level),
    .request_evict       (request_evict),
    .request_void        (request_void),
    .grant               (grant),
    .read_owner          (read_owner),
    .read_slot           (read_slot),
    .decide_slot         (decide_slot),
    .decide_child        (decide_child),
    .read_entry_valid    (read_entry_valid),
    .read_entry          (read_entry),
    .decide_claim        (decide_claim),
    .decide_pass         (decide_pass),
    .decide_context      (decide_context),
    .decide_node         (decide_node),
    .free_available      (free_available),
    .free_row            (free_row),
    .free_remaining      (free_remaining),
    .free_pop            (free_pop),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index),
    .brick_available     (brick_available),
    .brick_id            (brick_id),
    .brick_exhausted     (brick_exhausted),
    .brick_take          (brick_take),
    .push                (push),
    .push_brick          (push_brick),
    .push_new            (push_new),
    .push_frame          (push_frame),
    .push_drop           (push_drop),
    .push_evicted        (push_evicted),
    .result_full         (result_full),
    .root_valid          (engine_root_valid),
    .root_fail           (root_fail),
    .root_index          (root_index),
    .root_ptr            (root_ptr)
  );

  // ====================================================================
  // Node pool
  // ====================================================================

  oba_node_pool #(
    .ENTRIES    (WORD_ENTRIES),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_pool (
    .clk                 (core_clk),
    .rst_n               (logic_rst_n),
    .scan_en             (scan_en),
    .bist_bank           (bist_bank),
    .bist                (bist),
    .bist_rdata          (bist_rdata),
    .init_active         (init_active),
    .init_write          (init_active),
    .init_group          (init_group),
    .request             (request),
    .older               (older),
    .request_kind        (request_kind),
    .request_row         (request_row),
    .request_octant      (request_octant),
    .request_merge       (request_merge),
    .request_value       (request_value),
    .request_entry       (request_entry),
    .request_level       (request_level),
    .request_evict       (request_evict),
    .request_void        (request_void),
    .grant               (grant),
    .result_owner        (read_owner),
    .result_slot         (read_slot),
    .decide_slot         (decide_slot),
    .decide_child        (decide_child),
    .result_entry_valid  (read_entry_valid),
    .result_entry        (read_entry),
    .decide_claim        (decide_claim),
    .decide_pass         (decide_pass),
    .decide_context      (decide_context),
    .decide_node         (decide_node),
    .free_available      (free_available),
    .free_row            (free_row),
    .free_remaining      (free_remaining),
    .free_pop            (free_pop),
    .entry_release       (entry_release),
    .entry_release_index (entry_release_index)
  );

  // ====================================================================
  // Brick buffer and result queue
  // ====================================================================

  oba_brick_buffer u_brick_buffer (
    .clk             (core_clk),
    .rst_n           (logic_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .brick_credit    (buffer_brick_credit),
    .brick_gnt_valid (brick_gnt_valid),
    .brick_gnt_id    (brick_gnt_id),
    .brick_empty     (brick_empty),
    .available       (brick_available),
    .head_id         (brick_id),
    .exhausted       (brick_exhausted),
    .take            (brick_take)
  );

  oba_result_queue u_result_queue (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_brick   (push_brick),
    .push_new     (push_new),
    .push_frame   (push_frame),
    .push_drop    (push_drop),
    .push_evicted (push_evicted),
    .full         (result_full),
    .res_valid    (queue_res_valid),
    .res_ready    (res_ready),
    .res_brick    (res_brick),
    .res_new      (res_new),
    .res_frame    (res_frame),
    .res_drop     (res_drop),
    .res_evicted  (res_evicted)
  );

endmodule
