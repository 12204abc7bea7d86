// ----------------------------------------------------------------------
// oba_descent_engine.sv    Descent contexts, claims and reservations
// ----------------------------------------------------------------------

module oba_descent_engine
  import oba_pkg::*;
#(
  parameter int ENTRY_BITS = 2
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,
  input  logic                                        scan_en,

  // Key queue
  input  logic                                        head_valid,
  input  logic [KEY_BITS-1:0]                         head_coord,
  input  logic [NODE_BITS-1:0]                        head_root_ptr,
  input  logic                                        head_alloc_root,
  input  logic                                        head_evict,
  input  logic                                        head_frame,
  output logic                                        take,

  // Node pool
  output logic [3:0][CONTEXTS-1:0]                    request,
  output logic [CONTEXTS-1:0][CONTEXTS-1:0]           older,
  output logic [CONTEXTS-1:0][1:0]                    request_kind,
  output logic [CONTEXTS-1:0][7:0]                    request_row,
  output logic [CONTEXTS-1:0][7:0]                    request_octant,
  output logic [CONTEXTS-1:0]                         request_merge,
  output logic [CONTEXTS-1:0][SLOT_BITS-1:0]          request_value,
  output logic [CONTEXTS-1:0][ENTRY_BITS-1:0]         request_entry,
  output logic [CONTEXTS-1:0][1:0]                    request_level,
  output logic [CONTEXTS-1:0]                         request_evict,
  output logic [CONTEXTS-1:0]                         request_void,
  input  logic [3:0][CONTEXTS-1:0]                    grant,
  input  logic [3:0][CONTEXTS-1:0]                    read_owner,
  input  logic [3:0][SLOT_BITS-1:0]                   read_slot,
  input  logic [3:0][SLOT_BITS-1:0]                   decide_slot,
  input  logic [3:0][NODE_BITS-1:0]                   decide_child,
  input  logic [3:0]                                  read_entry_valid,
  input  logic [3:0][ENTRY_BITS-1:0]                  read_entry,
  input  logic [3:0]                                  decide_claim,
  input  logic [3:0]                                  decide_pass,
  input  logic [3:0][$clog2(CONTEXTS)-1:0]            decide_context,
  input  logic [3:0][NODE_BITS-1:0]                   decide_node,
  input  logic [3:0]                                  free_available,
  input  logic [3:0][7:0]                             free_row,
  input  logic [3:0]                                  free_remaining,
  output logic [3:0]                                  free_pop,
  output logic [3:0]                                  entry_release,
  output logic [ENTRY_BITS-1:0]                       entry_release_index,

  // Brick buffer
  input  logic                                        brick_available,
  input  logic [BRICK_BITS-1:0]                       brick_id,
  input  logic                                        brick_exhausted,
  output logic                                        brick_take,

  // Result queue
  output logic                                        push,
  output logic [BRICK_BITS-1:0]                       push_brick,
  output logic                                        push_new,
  output logic                                        push_frame,
  output logic                                        push_drop,
  output logic                                        push_evicted,
  input  logic                                        result_full,

  // Root link
  output logic                                        root_valid,
  output logic                                        root_fail,
  output logic [ROOT_BITS-1:0]                        root_index,
  output logic [NODE_BITS-1:0]                        root_ptr
);

  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  // ====================================================================
  // Context signals
  // ====================================================================

  logic [CONTEXTS-1:0]                  load;
  logic [CONTEXTS-1:0]                  busy;
  logic [CONTEXTS-1:0][3:0]             request_bank;
  logic [CONTEXTS-1:0]                  granted;
  logic [CONTEXTS-1:0]                  claim;
  logic [CONTEXTS-1:0][NODE_BITS-1:0]   node;
  logic [CONTEXTS-1:0]                  claim_valid;
  logic [CONTEXTS-1:0]                  reserve_request;
  logic [CONTEXTS-1:0][4:0]             reserve_need;
  logic [CONTEXTS-1:0]                  reserve_root;
  logic [CONTEXTS-1:0][ROOT_BITS-1:0]   reserve_root_index;
  logic [CONTEXTS-1:0][1:0]             reserve_bank;
  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]  reserve_entry;
  logic [CONTEXTS-1:0]                  alloc_grant;
  logic [CONTEXTS-1:0]                  alloc_fail;
  logic [3:0][NODE_BITS-1:0]            alloc_node;
  logic [3:0]                           alloc_bank;
  logic [BRICK_BITS-1:0]                alloc_brick;
  logic [CONTEXTS-1:0]                  result_request;
  logic [CONTEXTS-1:0]                  result_grant;
  logic [CONTEXTS-1:0][BRICK_BITS-1:0]  result_brick;
  logic [CONTEXTS-1:0]                  result_new;
  logic [CONTEXTS-1:0]                  result_frame;
  logic [CONTEXTS-1:0]                  result_drop;
  logic [CONTEXTS-1:0]                  result_evicted;
  logic                                 load_blocked;
  logic [CONTEXT_BITS-1:0]              load_blocker;
  logic [3:0]                           read_blocked;
  logic [3:0][CONTEXTS-1:0]             read_blocker;
  logic [3:0]                           read_event;
  logic [3:0][CONTEXT_BITS-1:0]         read_event_owner;
  logic [3:0]                           event_valid;
  logic [CONTEXTS-1:0]                  woken;
  logic [CONTEXTS-1:0][CONTEXT_BITS-1:0] wait_owner;
  logic [CONTEXTS-1:0]                  first_waiter;

  // ====================================================================
  // Context load
  // ====================================================================

  // The lowest idle context takes the oldest key.
  always_comb begin
    load = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!busy[c]) begin
        load = '0;
        load[c] = head_valid;
      end
    end
  end

  // The key leaves the queue whenever any context is idle, which is known
  // before the lowest one is found.
  assign take = head_valid && (busy != '1);

  oba_age_matrix #(
    .WIDTH (CONTEXTS)
  ) u_age (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (load),
    .older   (older)
  );

  // ====================================================================
  // Contexts
  // ====================================================================

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    oba_descent_context #(
      .CONTEXT_BITS (CONTEXT_BITS),
      .ENTRY_BITS   (ENTRY_BITS)
    ) u_context (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .load               (load[c]),
      .load_coord         (head_coord),
      .load_root_ptr      (head_root_ptr),
      .load_alloc_root    (head_alloc_root),
      .load_evict         (head_evict),
      .load_frame         (head_frame),
      .load_blocked       (load_blocked),
      .load_blocker       (load_blocker),
      .busy               (busy[c]),
      .request_bank       (request_bank[c]),
      .request_kind       (request_kind[c]),
      .request_row        (request_row[c]),
      .request_octant     (request_octant[c]),
      .request_merge      (request_merge[c]),
      .request_value      (request_value[c]),
      .request_entry      (request_entry[c]),
      .request_level      (request_level[c]),
      .request_evict      (request_evict[c]),
      .request_void       (request_void[c]),
      .granted            (granted[c]),
      .read_owned         ({read_owner[3][c], read_owner[2][c], read_owner[1][c], read_owner[0][c]}),
      .read_slot          (read_slot),
      .decide_slot        (decide_slot),
      .read_entry_valid   (read_entry_valid),
      .read_entry         (read_entry),
      .read_blocked       (read_blocked),
      .read_blocker       (read_blocker),
      .read_event         (read_event),
      .read_event_owner   (read_event_owner),
      .event_valid        (event_valid),
      .event_pass         (decide_pass),
      .event_node         (decide_node),
      .event_claimer      (decide_context),
      .claim_valid        (claim_valid),
      .first_waiter       (first_waiter[c]),
      .woken              (woken[c]),
      .wait_owner         (wait_owner[c]),
      .claim              (claim[c]),
      .node               (node[c]),
      .reserve_request    (reserve_request[c]),
      .reserve_need       (reserve_need[c]),
      .reserve_root       (reserve_root[c]),
      .reserve_root_index (reserve_root_index[c]),
      .reserve_bank       (reserve_bank[c]),
      .reserve_entry      (reserve_entry[c]),
      .alloc_grant        (alloc_grant[c]),
      .alloc_fail         (alloc_fail[c]),
      .alloc_node         (alloc_node),
      .alloc_bank         (alloc_bank),
      .alloc_brick        (alloc_brick),
      .result_request     (result_request[c]),
      .result_grant       (result_grant[c]),
      .result_brick       (result_brick[c]),
      .result_new         (result_new[c]),
      .result_frame       (result_frame[c]),
      .result_drop        (result_drop[c]),
      .result_evicted     (result_evicted[c])
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign request[b][c] = request_bank[c][b];
    end

    assign granted[c] = grant[0][c] || grant[1][c] || grant[2][c] || grant[3][c];
  end

  // ====================================================================
  // Claims
  // ====================================================================

  // The context that had the read of a bank in the previous cycle decides
  // there whether it claims the node, and the bank tells the same from
  // its own registers.
  assign event_valid = decide_claim;

  for (genvar b = 0; b < 4; b++) begin : g_claim_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decide_claim[b] |-> claim[decide_context[b]]);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $countones(decide_claim) == $countones(claim));

  // No read is made of a node that another context has claimed. The
  // fields of an access are checked in the cycle after its grant, against
  // the claims of the grant cycle, and a void read makes no access.
  function automatic logic claimed_elsewhere(input int                                  reader,
                                             input logic [NODE_BITS-1:0]                target,
                                             input logic [CONTEXTS-1:0]                 claims,
                                             input logic [CONTEXTS-1:0][NODE_BITS-1:0] nodes);
    logic found;
    found = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if ((c != reader) && claims[c] && (nodes[c] == target)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_read_check
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          grant[b][c] |=> (request_kind[c] != 2'd0) || request_void[c]
                          || !claimed_elsewhere(c, {request_row[c], 2'(b)}, $past(claim_valid), $past(node)));
    end
  end


  oba_hazard_table #(
    .CONTEXT_BITS     (CONTEXT_BITS)
  ) u_hazard (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .node             (node),
    .claim_valid      (claim_valid),
    .claim_set        (claim | (alloc_grant & reserve_root)),
    .release_claim    (result_grant),
    .event_valid      (event_valid),
    .event_node       (decide_node),
    .event_claimer    (decide_context),
    .read_node        (decide_child),
    .read_blocked     (read_blocked),
    .read_blocker     (read_blocker),
    .read_event       (read_event),
    .read_event_owner (read_event_owner),
    .load_node        (head_root_ptr),
    .load_blocked     (load_blocked),
    .load_blocker     (load_blocker)
  );

  // Of the waiters woken by one release, the oldest reads first. Waiters
  // of one claim share their wait_on, so the age order is cut into groups
  // of equal wait_on.
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older_waiter;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        older_waiter[i][j] = older[i][j] && (wait_owner[i] == wait_owner[j]);
      end
    end
  end

  oba_oldest_select #(
    .WIDTH (CONTEXTS)
  ) u_first_select (
    .request (woken),
    .older   (older_waiter),
    .grant   (first_waiter)
  );

  // ====================================================================
  // Reservation
  // ====================================================================

  oba_node_allocator #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_allocator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .reserve_request     (reserve_request),
    .older               (older),
    .reserve_need        (reserve_need),
    .reserve_root        (reserve_root),
    .reserve_root_index  (reserve_root_index),
    .reserve_bank        (reserve_bank),
    .reserve_entry       (reserve_entry),
    .alloc_grant         (alloc_grant),
    .alloc_fail          (alloc_fail),
    .alloc_node          (alloc_node),
    .alloc_bank          (alloc_bank),
    .alloc_brick         (alloc_brick),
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
    .root_valid          (root_valid),
    .root_fail           (root_fail),
    .root_index          (root_index),
    .root_ptr            (root_ptr)
  );

  // ====================================================================
  // Results
  // ====================================================================

  // One result a cycle enters the queue, oldest context first. A claim
  // is released in the same cycle, so that a later descent of the same
  // brick can only report it behind the result that allocated it.
  logic [CONTEXTS-1:0] result_pick;

  oba_oldest_select #(
    .WIDTH (CONTEXTS)
  ) u_result_select (
    .request (result_request),
    .older   (older),
    .grant   (result_pick)
  );

  assign result_grant = result_full ? '0 : result_pick;
  assign push         = (result_request != '0) && !result_full;

  always_comb begin
    push_brick   = '0;
    push_new     = 1'b0;
    push_frame   = 1'b0;
    push_drop    = 1'b0;
    push_evicted = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      push_brick   = push_brick   | ({BRICK_BITS{result_pick[c]}} & result_brick[c]);
      push_new     = push_new     | (result_pick[c] & result_new[c]);
      push_frame   = push_frame   | (result_pick[c] & result_frame[c]);
      push_drop    = push_drop    | (result_pick[c] & result_drop[c]);
      push_evicted = push_evicted | (result_pick[c] & result_evicted[c]);
    end
  end

endmodule
