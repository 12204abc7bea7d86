// ----------------------------------------------------------------------
// oba_descent_context.sv    One in-flight descent of the slice
// ----------------------------------------------------------------------

module oba_descent_context
  import oba_pkg::*;
#(
  parameter int INDEX        = 0,
  parameter int CONTEXT_BITS = $clog2(CONTEXTS),
  parameter int ENTRY_BITS   = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Load from the key queue
  input  logic                                load,
  input  logic [KEY_BITS-1:0]                 load_coord,
  input  logic [NODE_BITS-1:0]                load_root_ptr,
  input  logic                                load_alloc_root,
  input  logic                                load_evict,
  input  logic                                load_frame,
  input  logic                                load_blocked,
  input  logic [CONTEXT_BITS-1:0]             load_blocker,
  output logic                                busy,

  // Bank request
  output logic [3:0]                          request_bank,
  output logic [1:0]                          request_kind,
  output logic [7:0]                          request_row,
  output logic [2:0]                          request_octant,
  output logic [SLOT_BITS-1:0]                request_value,
  output logic [ENTRY_BITS-1:0]               request_entry,
  output logic [1:0]                          request_level,
  output logic                                request_evict,
  input  logic                                granted,

  // Read cycle of every bank
  input  logic [3:0]                          read_valid,
  input  logic [3:0][CONTEXT_BITS-1:0]        read_context,
  input  logic [3:0][SLOT_BITS-1:0]           read_slot,
  input  logic [3:0]                          read_entry_valid,
  input  logic [3:0][ENTRY_BITS-1:0]          read_entry,
  input  logic [3:0]                          read_blocked,
  input  logic [3:0][CONTEXT_BITS-1:0]        read_blocker,

  // Claims
  input  logic [3:0]                          event_valid,
  input  logic [3:0][NODE_BITS-1:0]           event_node,
  input  logic [3:0][CONTEXT_BITS-1:0]        event_claimer,
  input  logic [CONTEXTS-1:0]                 claim_valid,
  input  logic [CONTEXTS-1:0]                 passed,
  input  logic                                first_waiter,
  input  logic [CONTEXT_BITS-1:0]             first_owner,
  output logic                                woken,
  output logic                                passing,
  output logic                                claim,
  output logic [NODE_BITS-1:0]                node,

  // Reservation
  output logic                                reserve_request,
  output logic [2:0]                          reserve_nodes,
  output logic                                reserve_root,
  output logic [ROOT_BITS-1:0]                reserve_root_index,
  output logic [1:0]                          reserve_bank,
  output logic [ENTRY_BITS-1:0]               reserve_entry,
  input  logic                                alloc_grant,
  input  logic                                alloc_fail,
  input  logic [3:0][NODE_BITS-1:0]           alloc_node,
  input  logic [BRICK_BITS-1:0]               alloc_brick,

  // Result
  output logic                                result_request,
  input  logic                                result_grant,
  output logic [BRICK_BITS-1:0]               result_brick,
  output logic                                result_new,
  output logic                                result_frame,
  output logic                                result_drop,
  output logic                                result_evicted
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_NEW   = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    READ    = 3'd1,
    WAIT    = 3'd2,
    DECIDE  = 3'd3,
    RESERVE = 3'd4,
    WRITE   = 3'd5,
    RESULT  = 3'd6
  } state_t;

  // ====================================================================
  // Descent state
  // ====================================================================

  state_t                    state;
  logic [KEY_BITS-1:0]       coord;
  logic                      frame;
  logic                      evict;
  logic                      alloc_root;
  logic [1:0]                level;
  logic [1:0]                write_level;
  logic [NODE_BITS-1:0]      write_target;
  logic [SLOT_BITS-1:0]      slot;
  logic [3:1][NODE_BITS-1:0] new_node;
  logic [BRICK_BITS-1:0]     brick;
  logic                      allocated;
  logic                      dropped;
  logic [ENTRY_BITS-1:0]     entry;
  logic                      stale;
  logic                      blocked;
  logic                      turn;
  logic [CONTEXT_BITS-1:0]   wait_on;
  logic                      next_blocked;
  logic [CONTEXT_BITS-1:0]   next_wait_on;
  logic                      claiming;
  logic                      finishing;
  logic                      deciding;
  logic [3:0]                read_request;

  // Octant at node level L is {x[3-L], y[3-L], z[3-L]}
  function automatic logic [2:0] octant(input logic [1:0] node_level);
    case (node_level)
      2'd0:    return {coord[17], coord[10], coord[3]};
      2'd1:    return {coord[16], coord[9], coord[2]};
      2'd2:    return {coord[15], coord[8], coord[1]};
      default: return {coord[14], coord[7], coord[0]};
    endcase
  endfunction

  function automatic logic [3:0] bank_bit(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // ====================================================================
  // Read outcome
  // ====================================================================

  logic slot_valid;
  logic inner;
  logic go_on;
  logic hit;
  logic must_write;
  logic reread;

  assign slot_valid = slot[SLOT_BITS-1];
  assign inner      = (level != 2'd3);
  assign go_on      = slot_valid && inner;
  assign hit        = slot_valid && !inner && !evict;
  assign must_write = evict ? (slot_valid && !inner) : !slot_valid;

  // A stale read still leads on through a valid inner slot, because a
  // valid child pointer never changes. A leaf slot can be cleared by an
  // eviction, and a claim needs a read made after the last write of the
  // node, so both read the node again once its claim is released.
  assign reread  = stale && (must_write || hit);

  // The claim and the finish of the decide cycle are registered in the
  // read cycle, since the allocator, the result arbiter and the waiters
  // start from them.
  assign claim   = claiming;
  assign passing = deciding && !claiming;

  // ====================================================================
  // Claims of other contexts
  // ====================================================================

  // A claim registered on the node that this context reads, or is about
  // to read, makes a read in flight stale and holds back a read not yet
  // granted. Both nodes are compared at once.
  logic                    node_event;
  logic                    slot_event;
  logic [CONTEXT_BITS-1:0] node_owner;
  logic [CONTEXT_BITS-1:0] slot_owner;

  assign node_event = event_valid[node[1:0]] && (event_node[node[1:0]] == node);
  assign node_owner = event_claimer[node[1:0]];
  assign slot_event = event_valid[slot[1:0]] && (event_node[slot[1:0]] == slot[NODE_BITS-1:0]);
  assign slot_owner = event_claimer[slot[1:0]];

  // ====================================================================
  // Read cycle
  // ====================================================================

  logic [1:0]           read_bank;
  logic                 read_mine;
  logic [SLOT_BITS-1:0] mine_slot;
  logic                 mine_blocked;

  assign read_bank    = node[1:0];
  assign read_mine    = (state == WAIT)
                     && read_valid[read_bank]
                     && (read_context[read_bank] == CONTEXT_BITS'(INDEX));
  assign mine_slot    = read_slot[read_bank];
  assign mine_blocked = read_blocked[read_bank];

  logic mine_valid;
  logic mine_must_write;
  logic mine_stale;
  logic mine_reread;

  assign mine_valid      = mine_slot[SLOT_BITS-1];
  assign mine_must_write = evict ? (mine_valid && !inner) : !mine_valid;
  assign mine_stale      = stale || node_event;
  assign mine_reread     = mine_stale && (mine_must_write || (mine_valid && !inner && !evict));

  // ====================================================================
  // Bank request
  // ====================================================================

  // The bank of the next read is registered, so that arbitration starts
  // from flops. A write goes to the bank of the registered write target.
  // The request fields follow from the registers.
  assign request_bank = (state == WRITE) ? bank_bit(write_target[1:0]) : read_request;

  logic [1:0] request_octant_level;

  always_comb begin
    request_row          = node[NODE_BITS-1:2];
    request_octant_level = level;
    if (state == DECIDE) begin
      request_row          = slot[NODE_BITS-1:2];
      request_octant_level = level + 2'd1;
    end
    if (state == WRITE) begin
      request_row          = write_target[NODE_BITS-1:2];
      request_octant_level = write_level;
    end
  end

  assign request_octant = octant(request_octant_level);
  assign request_level  = request_octant_level;
  assign request_entry  = entry;
  assign request_evict  = evict;

  always_comb begin
    request_kind = KIND_READ;
    if (state == WRITE) begin
      request_kind = ((write_level == level) && !alloc_root) ? KIND_MERGE : KIND_NEW;
    end
  end

  // An eviction writes the leaf slot null. Otherwise the slot points to
  // the node below, or holds the brick ID at the leaf level.
  always_comb begin
    if (evict) begin
      request_value = '0;
    end else if (write_level == 2'd3) begin
      request_value = {1'b1, 2'b00, brick};
    end else if (write_level == 2'd2) begin
      request_value = {1'b1, 5'b00000, new_node[3]};
    end else if (write_level == 2'd1) begin
      request_value = {1'b1, 5'b00000, new_node[2]};
    end else begin
      request_value = {1'b1, 5'b00000, new_node[1]};
    end
  end

  // ====================================================================
  // Reservation and result
  // ====================================================================

  assign reserve_request    = (state == RESERVE) || (claim && !evict);
  assign reserve_nodes      = alloc_root ? 3'd4 : (3'd3 - {1'b0, level});
  assign reserve_root       = alloc_root;
  assign reserve_root_index = {coord[20:18], coord[13:11], coord[6:4]};
  assign reserve_bank       = node[1:0];
  assign reserve_entry      = entry;

  assign result_request = (state == RESULT) || finishing;
  assign result_frame   = frame;
  assign result_evicted = evict;

  always_comb begin
    if (state == DECIDE) begin
      result_brick = slot_valid ? slot[BRICK_BITS-1:0] : '0;
      result_new   = 1'b0;
      result_drop  = !slot_valid;
    end else begin
      result_brick = brick;
      result_new   = allocated;
      result_drop  = dropped;
    end
  end

  assign busy = (state != IDLE);

  // ====================================================================
  // Next state
  // ====================================================================

  // A blocked context waits for the claim of wait_on to be released. All
  // waiters of one claim wake in the cycle after its release, and in the
  // next cycle every one of them but the oldest waits again, now for the
  // oldest to decide on the node (a turn). A claim on the node seen
  // meanwhile turns any waiter back to waiting for that claim. The wake
  // follows the registered claim flag, because the release itself comes
  // late in its cycle from the result arbiter.
  state_t                  state_next;
  logic [NODE_BITS-1:0]    node_next;
  logic [1:0]              level_next;
  logic                    stale_next;
  logic                    blocked_next;
  logic                    turn_next;
  logic [CONTEXT_BITS-1:0] wait_on_next;
  logic [1:0]              write_level_next;
  logic [NODE_BITS-1:0]    write_target_next;
  logic [3:0]              request_next;
  logic                    woken_next;
  logic [NODE_BITS-1:0]    first_target;
  logic [NODE_BITS-1:0]    following_target;

  assign first_target = (level == 2'd3) ? node : alloc_node[3];

  always_comb begin
    following_target = new_node[1];
    if ((write_level - 2'd1) == level) begin
      following_target = node;
    end else if (write_level == 2'd3) begin
      following_target = new_node[2];
    end
  end

  assign woken_next = (state == READ) && blocked && !turn && !node_event
                   && !claim_valid[wait_on];

  always_comb begin
    state_next        = state;
    node_next         = node;
    level_next        = level;
    stale_next        = stale;
    blocked_next      = blocked;
    turn_next         = turn;
    wait_on_next      = wait_on;
    write_level_next  = write_level;
    write_target_next = write_target;
    request_next      = read_request;

    case (state)
      IDLE: begin
        if (load) begin
          state_next   = load_alloc_root ? RESERVE : READ;
          node_next    = load_root_ptr;
          level_next   = 2'd0;
          blocked_next = load_blocked;
          turn_next    = 1'b0;
          wait_on_next = load_blocker;
          request_next = (load_alloc_root || load_blocked) ? 4'b0000 : bank_bit(load_root_ptr[1:0]);
        end
      end

      READ: begin
        if (granted) begin
          state_next   = WAIT;
          stale_next   = node_event;
          turn_next    = 1'b0;
          request_next = 4'b0000;
        end else begin
          if (node_event) begin
            blocked_next = 1'b1;
            turn_next    = 1'b0;
          end else if (woken && !first_waiter) begin
            blocked_next = 1'b1;
            turn_next    = 1'b1;
            wait_on_next = first_owner;
          end else if (turn) begin
            blocked_next = !passed[wait_on];
            turn_next    = !passed[wait_on];
          end else begin
            blocked_next = blocked && claim_valid[wait_on];
          end
          request_next = blocked_next ? 4'b0000 : bank_bit(node[1:0]);
        end
        if (node_event) begin
          wait_on_next = node_owner;
        end
      end

      WAIT: begin
        stale_next = stale || node_event;
        if (node_event) begin
          wait_on_next = node_owner;
        end
        if (read_mine) begin
          state_next   = DECIDE;
          request_next = (mine_slot[SLOT_BITS-1] && inner && !mine_blocked)
                       ? bank_bit(mine_slot[1:0]) : 4'b0000;
        end
      end

      DECIDE: begin
        request_next = 4'b0000;
        if (go_on) begin
          node_next  = slot[NODE_BITS-1:0];
          level_next = level + 2'd1;
          if (granted) begin
            state_next = WAIT;
            stale_next = slot_event;
          end else begin
            state_next   = READ;
            blocked_next = next_blocked || slot_event;
            turn_next    = 1'b0;
            request_next = (next_blocked || slot_event) ? 4'b0000 : bank_bit(slot[1:0]);
          end
          wait_on_next = slot_event ? slot_owner : next_wait_on;
        end else if (claim) begin
          if (evict || alloc_grant) begin
            state_next        = WRITE;
            write_level_next  = 2'd3;
            write_target_next = evict ? node : first_target;
          end else begin
            state_next = alloc_fail ? RESULT : RESERVE;
          end
        end else if (finishing) begin
          state_next = result_grant ? IDLE : RESULT;
        end else begin
          state_next   = READ;
          blocked_next = reread;
          turn_next    = 1'b0;
          request_next = reread ? 4'b0000 : bank_bit(node[1:0]);
        end
      end

      RESERVE: begin
        if (alloc_grant) begin
          state_next        = WRITE;
          write_level_next  = 2'd3;
          write_target_next = first_target;
          if (alloc_root) begin
            node_next = alloc_node[0];
          end
        end else if (alloc_fail) begin
          state_next = RESULT;
        end
      end

      WRITE: begin
        if (granted) begin
          if (write_level == level) begin
            state_next = RESULT;
          end else begin
            write_level_next  = write_level - 2'd1;
            write_target_next = following_target;
          end
        end
      end

      default: begin
        if (result_grant) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // ====================================================================
  // Registers
  // ====================================================================

  logic gated_clk;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || load || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      read_request <= 4'b0000;
      stale        <= 1'b0;
      blocked      <= 1'b0;
      turn         <= 1'b0;
      woken        <= 1'b0;
    end else begin
      state        <= state_next;
      read_request <= request_next;
      stale        <= stale_next;
      blocked      <= blocked_next;
      turn         <= turn_next;
      woken        <= woken_next;
    end
  end

  // Path
  always_ff @(posedge gated_clk) begin
    node         <= node_next;
    level        <= level_next;
    wait_on      <= wait_on_next;
    write_level  <= write_level_next;
    write_target <= write_target_next;
  end

  // Key
  always_ff @(posedge gated_clk) begin
    if (load) begin
      coord      <= load_coord;
      frame      <= load_frame;
      evict      <= load_evict;
      alloc_root <= load_alloc_root;
    end
  end

  // Read data, slot select and null test of the read cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      claiming  <= 1'b0;
      finishing <= 1'b0;
      deciding  <= 1'b0;
    end else begin
      deciding  <= read_mine;
      claiming  <= read_mine && mine_must_write && !mine_stale && read_entry_valid[read_bank];
      finishing <= read_mine && !(mine_valid && inner) && !mine_must_write && !mine_reread;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_mine) begin
      slot         <= mine_slot;
      next_blocked <= mine_blocked;
      next_wait_on <= read_blocker[read_bank];
      entry        <= read_entry[read_bank];
    end
  end

  // Reserved nodes and result
  always_ff @(posedge gated_clk) begin
    if (load) begin
      allocated <= 1'b0;
      dropped   <= 1'b0;
      brick     <= '0;
    end
    if (state == DECIDE) begin
      brick   <= slot_valid ? slot[BRICK_BITS-1:0] : '0;
      dropped <= !slot_valid && finishing;
    end
    if (alloc_grant) begin
      new_node  <= alloc_node[3:1];
      brick     <= alloc_brick;
      allocated <= 1'b1;
    end
    if (alloc_fail) begin
      dropped <= 1'b1;
    end
  end

endmodule
