// ----------------------------------------------------------------------
// oba_descent_context.sv    One in-flight descent of the slice
// ----------------------------------------------------------------------

module oba_descent_context
  import oba_pkg::*;
#(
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
  output logic [7:0]                          request_octant,
  output logic                                request_merge,
  output logic [SLOT_BITS-1:0]                request_value,
  output logic [ENTRY_BITS-1:0]               request_entry,
  output logic [1:0]                          request_level,
  output logic                                request_evict,
  output logic                                request_void,
  input  logic                                granted,

  // Read cycle of every bank
  input  logic [3:0]                          read_owned,
  input  logic [3:0][SLOT_BITS-1:0]           read_slot,
  input  logic [3:0][SLOT_BITS-1:0]           decide_slot,
  input  logic [3:0]                          read_entry_valid,
  input  logic [3:0][ENTRY_BITS-1:0]          read_entry,
  input  logic [3:0]                          read_blocked,
  input  logic [3:0][CONTEXTS-1:0]            read_blocker,
  input  logic [3:0]                          read_event,
  input  logic [3:0][CONTEXT_BITS-1:0]        read_event_owner,

  // Claims
  input  logic [3:0]                          event_valid,
  input  logic [3:0]                          event_pass,
  input  logic [3:0][NODE_BITS-1:0]           event_node,
  input  logic [3:0][CONTEXT_BITS-1:0]        event_claimer,
  input  logic [CONTEXTS-1:0]                 claim_valid,
  input  logic                                first_waiter,
  output logic                                woken,
  output logic [CONTEXT_BITS-1:0]             wait_owner,
  output logic                                claim,
  output logic [NODE_BITS-1:0]                node,

  // Reservation
  output logic                                reserve_request,
  output logic [4:0]                          reserve_need,
  output logic                                reserve_root,
  output logic [ROOT_BITS-1:0]                reserve_root_index,
  output logic [1:0]                          reserve_bank,
  output logic [ENTRY_BITS-1:0]               reserve_entry,
  input  logic                                alloc_grant,
  input  logic                                alloc_fail,
  input  logic [3:0][NODE_BITS-1:0]           alloc_node,
  input  logic [3:0]                          alloc_bank,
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

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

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
  logic [NODE_BITS-1:0]      following_target;
  logic [NODE_BITS-1:0]      first_target;
  logic [3:0]                first_bank;
  logic [3:0]                node_bank;
  logic [3:0]                data_bank;
  logic [SLOT_BITS-1:0]      slot;
  logic [3:0]                slot_bank;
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
  logic                      claim_reserve;
  logic                      write_last;
  logic                      write_done;
  logic                      finishing;
  logic                      deciding;
  logic                      reading;
  logic                      waiting;
  logic                      writing;
  logic                      reserving;
  logic [3:0]                read_request;
  logic [3:0]                follow_request;
  logic                      follow_last;
  logic                      granted_q;

  // Octant at node level L is {x[3-L], y[3-L], z[3-L]}
  // verilator lint_off UNUSEDSIGNAL
  // The bits of the root index select no octant.
  function automatic logic [2:0] octant(input logic [KEY_BITS-1:0] key, input logic [1:0] node_level);
    case (node_level)
      2'd0:    return {key[17], key[10], key[3]};
      2'd1:    return {key[16], key[9], key[2]};
      2'd2:    return {key[15], key[8], key[1]};
      default: return {key[14], key[7], key[0]};
    endcase
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [3:0] bank_bit(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // The banks of the node and of the slot are also held one-hot, which
  // keeps the decode and the fan-out of the index bits off the selects
  // of bank signals. The node's bank has two copies, one for control and
  // one for the wide data selects.
  function automatic logic [CONTEXT_BITS-1:0] owner_of(input logic [3:0]                    bank,
                                                       input logic [3:0][CONTEXT_BITS-1:0]  value);
    logic [CONTEXT_BITS-1:0] result;
    result = '0;
    for (int b = 0; b < 4; b++) begin
      result = result | ({CONTEXT_BITS{bank[b]}} & value[b]);
    end
    return result;
  endfunction

  // ====================================================================
  // Read outcome
  // ====================================================================

  logic slot_valid;
  logic inner;
  logic go_on;
  logic reread;

  assign slot_valid = slot[SLOT_BITS-1];
  assign inner      = (level != 2'd3);

  // The outcome of the read is registered in the read cycle, so that the
  // decide cycle steers its state from flops: the way on through a valid
  // inner slot, the claim, the finish, and the read made again. A stale
  // read still leads on through a valid inner slot, because a valid
  // child pointer never changes. A leaf slot can be cleared by an
  // eviction, and a claim needs a read made after the last write of the
  // node, so both read the node again once its claim is released.
  assign claim = claiming;

  // ====================================================================
  // Claims of other contexts
  // ====================================================================

  // A claim registered on the node that this context reads, or is about
  // to read, makes a read in flight stale and blocks a read not yet
  // granted.
  logic                    node_event;
  logic                    node_pass;
  logic                    slot_event;
  logic [CONTEXT_BITS-1:0] node_owner;
  logic [CONTEXT_BITS-1:0] slot_owner;

  // The node's row is compared with the event of every bank at once, and
  // its bank only selects the result, which keeps the node's bank register
  // off the start of the compare.
  logic [3:0] node_match;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      node_match[b] = node_bank[b] && (event_node[b][NODE_BITS-1:2] == node[NODE_BITS-1:2]);
    end
  end

  assign node_event = |(event_valid & node_match);
  assign node_pass  = |(event_pass & node_match);
  assign node_owner = owner_of(data_bank, event_claimer);
  assign slot_event = |(read_event & node_bank);
  assign slot_owner = owner_of(data_bank, read_event_owner);

  // ====================================================================
  // Read cycle
  // ====================================================================

  logic                 read_mine;
  logic [SLOT_BITS-1:0] mine_slot;
  logic                 mine_valid;
  logic                 mine_must_write;
  logic                 mine_stale;
  logic                 mine_reread;

  assign read_mine = waiting && |(read_owned & node_bank);

  always_comb begin
    mine_slot = '0;
    for (int b = 0; b < 4; b++) begin
      mine_slot = mine_slot | ({SLOT_BITS{data_bank[b]}} & read_slot[b]);
    end
  end

  assign mine_valid      = mine_slot[SLOT_BITS-1];
  assign mine_must_write = evict ? (mine_valid && !inner) : !mine_valid;
  assign mine_stale      = stale || node_event;
  assign mine_reread     = mine_stale && (mine_must_write || (mine_valid && !inner && !evict));

  // ====================================================================
  // Decide cycle
  // ====================================================================

  // The slot is taken from the bank's register of the read, so that the
  // macro output reaches only the few bits that the read cycle needs in
  // every context.
  always_comb begin
    slot = '0;
    for (int b = 0; b < 4; b++) begin
      slot = slot | ({SLOT_BITS{data_bank[b]}} & decide_slot[b]);
    end
  end

  // The claim check of the next node is made here from the bank's
  // register of the read, since the macro data come too late in the read
  // cycle, and the check of a loaded key's root node comes late from the
  // key queue. The first request for such a node therefore goes out
  // unchecked, and a read granted for it, or in the cycle of a claim on
  // it, is void: the context stays blocked in READ, and tells the bank so
  // in the address cycle.
  logic [CONTEXTS-1:0] next_owner;

  assign next_blocked = |(read_blocked & node_bank);

  always_comb begin
    next_owner   = '0;
    next_wait_on = '0;
    for (int b = 0; b < 4; b++) begin
      next_owner = next_owner | ({CONTEXTS{data_bank[b]}} & read_blocker[b]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      next_wait_on = next_wait_on | ({CONTEXT_BITS{next_owner[c]}} & CONTEXT_BITS'(c));
    end
  end

  assign request_void = reading && blocked;

  // ====================================================================
  // Bank request
  // ====================================================================

  // The bank of the next access, read or write, is registered, so that
  // arbitration starts from flops. The request fields follow from the
  // registers. A grant is seen a cycle late, registered, so in the cycle
  // after a grant the context asks for the access that follows it, which
  // is the next write of an allocation and otherwise none. Likewise the
  // first write is asked for in the cycle in which the registered grant
  // of the allocator arrives.
  assign request_bank = ((granted_q ? follow_request : read_request) & ~{4{reading && blocked}})
                      | ({4{alloc_grant}} & first_bank);

  // The bank takes the fields of an access in the cycle after its grant,
  // when the registers still describe it. A read then stands in READ with
  // its node, and a write in WRITE before its registers move on.
  logic [1:0] request_octant_level;

  always_comb begin
    request_row          = node[NODE_BITS-1:2];
    request_octant_level = level;
    if (writing) begin
      request_row          = write_target[NODE_BITS-1:2];
      request_octant_level = write_level;
    end
  end

  assign request_level  = request_octant_level;
  assign request_entry  = entry;
  assign request_evict  = evict;

  always_comb begin
    request_kind = KIND_READ;
    if (writing) begin
      request_kind = ((write_level == level) && !alloc_root) ? KIND_MERGE : KIND_NEW;
    end
  end

  // Whether the write asked for in this cycle merges into the held word,
  // which the bank registers with the grant, since it selects that word
  // early in the address cycle
  assign request_merge = !alloc_root && (granted_q ? follow_last : (alloc_grant ? (level == 2'd3) : write_last));

  // ====================================================================
  // Reservation and result
  // ====================================================================

  assign reserve_request    = reserving || claim_reserve;
  assign reserve_root       = alloc_root;
  assign reserve_root_index = {coord[20:18], coord[13:11], coord[6:4]};
  assign reserve_bank       = node[1:0];
  assign reserve_entry      = entry;

  assign result_request = (state == RESULT) || finishing || write_done;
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

  // The busy flag and the states that start a request have registers of
  // their own, since arbitration and the choice of the context that takes
  // the next key start from them.
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) busy == (state != IDLE));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) reading == (state == READ));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) waiting == (state == WAIT));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) writing == (state == WRITE));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) reserving == (state == RESERVE));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) write_last == ((state == WRITE) && (write_level == level)));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) deciding == (state == DECIDE));

  // ====================================================================
  // Next state
  // ====================================================================

  // A blocked context waits for the claim of wait_on to be released. All
  // waiters of one claim wake in the cycle after its release, and in the
  // next cycle every one of them but the oldest waits again (a turn),
  // until a bank reports a decision on the node without a claim. A claim
  // on the node seen meanwhile turns any waiter back to waiting for that
  // claim. Waiters of different claims can wake in the same cycle, so the
  // oldest is chosen among those with the same wait_on, and the turn ends
  // on the node itself rather than on the oldest waiter. The wake follows
  // the registered claim flag, because the release itself comes late in
  // its cycle from the result arbiter.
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

  assign first_target = (level == 2'd3) ? node : alloc_node[3];
  assign first_bank   = (level == 2'd3) ? node_bank : alloc_bank;

  // Root flag of the next cycle, for the one-hot count of the nodes that
  // a reservation takes
  logic root_next;

  assign root_next = busy ? alloc_root : load_alloc_root;

  // Node written after the one at write level, which is the node of the
  // level above, or the node read last once the new nodes are done
  function automatic logic [NODE_BITS-1:0] following_of(input logic [1:0]                 from_level,
                                                        input logic [1:0]                 read_level,
                                                        input logic [2:1][NODE_BITS-1:0]  taken,
                                                        input logic [NODE_BITS-1:0]       last_read);
    if ((from_level - 2'd1) == read_level) begin
      return last_read;
    end else if (from_level == 2'd3) begin
      return taken[2];
    end
    return taken[1];
  endfunction

  assign following_target = following_of(write_level, level, new_node[2:1], node);

  assign write_done = granted_q && write_last;

  // The claim flags are widened to the index range, since CONTEXTS need
  // not be a power of two.
  logic [2**CONTEXT_BITS-1:0] claim_held;

  assign claim_held = (2**CONTEXT_BITS)'(claim_valid);

  // Blocked flag of a context in READ, which its request also follows
  logic wait_next;

  always_comb begin
    if (node_event) begin
      wait_next = 1'b1;
    end else if (woken && !first_waiter) begin
      wait_next = 1'b1;
    end else if (turn) begin
      wait_next = !node_pass;
    end else begin
      wait_next = blocked && claim_held[wait_on];
    end
  end
  assign wait_owner = wait_on;
  assign woken_next = reading && blocked && !turn && !node_event
                   && !claim_held[wait_on] && !granted_q;

  // Wake order of the waiters of one claim. A release wakes every waiter,
  // only the oldest then asks for the node, and the others keep their
  // turn until a bank decides on the node without a claim.
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
                   (reading && blocked && !turn && !node_event && !claim_held[wait_on] && !granted_q) |=> woken);
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
                   (reading && woken && !node_event && first_waiter) |=> (reading && !blocked));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
                   (reading && woken && !node_event && !first_waiter) |=> (blocked && turn));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
                   (reading && turn && !node_pass) |=> blocked);

  always_comb begin
    state_next        = state;
    node_next         = node;
    level_next        = level;
    write_level_next  = write_level;
    write_target_next = write_target;

    case (state)
      // The path registers of an idle context mean nothing, so they
      // follow the oldest key whether it is loaded or not, and only the
      // state and the request wait for the load.
      IDLE: begin
        node_next  = load_root_ptr;
        level_next = 2'd0;
        if (load) begin
          state_next = load_alloc_root ? RESERVE : READ;
        end
      end

      WAIT: begin
        if (read_mine) begin
          state_next = DECIDE;
        end
      end

      DECIDE: begin
        if (go_on) begin
          node_next  = slot[NODE_BITS-1:0];
          level_next = level + 2'd1;
          state_next = READ;
        end else if (claim) begin
          if (evict) begin
            state_next        = WRITE;
            write_level_next  = 2'd3;
            write_target_next = node;
          end else begin
            state_next = RESERVE;
          end
        end else if (finishing) begin
          state_next = RESULT;
        end else begin
          state_next = READ;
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

      default: begin
      end
    endcase

    // The registered grant of the cycle before. A read then waits for its
    // data with the claims seen in both cycles, and a write moves on to
    // the node that follows. Blocked and turn matter only in READ and are
    // set anew on every way into it, so a grant leaves them alone. The
    // result grant comes late in the cycle and only steers the last
    // multiplexer.
    if (granted_q) begin
      if (state == WRITE) begin
        if (write_level == level) begin
          state_next = RESULT;
        end else begin
          write_level_next  = write_level - 2'd1;
          write_target_next = following_target;
        end
      end else if (!blocked) begin
        state_next = WAIT;
      end
    end
    if (result_grant) begin
      state_next = IDLE;
    end
  end

  // Request of the next cycle, worked out beside the state machine from
  // the one-hot state registers, since the claim checks of READ and the
  // macro data of WAIT arrive late. The states are exclusive, so the
  // terms are simply joined.
  logic [3:0] request_load;
  logic [3:0] request_read;
  logic [3:0] request_wait;
  logic [3:0] request_decide;
  logic [3:0] request_reserve;
  logic [3:0] request_write;

  assign request_load = (!busy && load && !load_alloc_root) ? bank_bit(load_root_ptr[1:0]) : 4'b0000;
  assign request_read = (reading && !wait_next && !(granted_q && !blocked)) ? node_bank : 4'b0000;
  assign request_wait = (waiting && read_mine && mine_slot[SLOT_BITS-1] && inner)
                      ? bank_bit(mine_slot[1:0]) : 4'b0000;

  always_comb begin
    request_decide = 4'b0000;
    if (deciding) begin
      if (go_on) begin
        request_decide = slot_bank;
      end else if (claim) begin
        request_decide = evict ? node_bank : 4'b0000;
      end else if (!finishing && !reread) begin
        request_decide = node_bank;
      end
    end
  end

  assign request_reserve = (reserving && alloc_grant) ? first_bank : 4'b0000;

  always_comb begin
    request_write = 4'b0000;
    if (writing) begin
      request_write = read_request;
      if (granted_q) begin
        request_write = write_last ? 4'b0000 : bank_bit(following_target[1:0]);
      end
    end
  end

  assign request_next = request_load | request_read | request_wait | request_decide
                      | request_reserve | request_write;

  // Claims seen on the node from its grant until its data arrive make the
  // read stale, starting afresh in every cycle of READ before the grant,
  // and a claim in the decide cycle on the next node likewise. The flag
  // matters only on the way into WAIT and in it.
  always_comb begin
    stale_next = stale;
    if (reading || waiting) begin
      stale_next = node_event || (stale && (waiting || granted_q));
    end
    if (deciding) begin
      stale_next = slot_event;
    end
  end

  // State flags of the next cycle, each worked out from its own causes
  // rather than from the decoded next state, which the late grants and
  // the load reach last
  logic busy_next;
  logic reading_next;
  logic waiting_next;
  logic writing_next;
  logic write_last_next;
  logic reserving_next;

  assign busy_next       = (busy && !result_grant) || load;
  assign reading_next    = (!busy && load && !load_alloc_root)
                        || (reading && !(granted_q && !blocked))
                        || (deciding && (go_on || (!claim && !finishing)));
  assign waiting_next    = (reading && granted_q && !blocked) || (waiting && !read_mine);
  assign writing_next    = (deciding && claim && evict) || (reserving && alloc_grant)
                        || (writing && !(granted_q && write_last));
  assign write_last_next = (deciding && claim && evict) || (reserving && alloc_grant && (level == 2'd3))
                        || (writing && (granted_q ? (!write_last && ((write_level - 2'd1) == level)) : write_last));
  assign reserving_next  = (!busy && load && load_alloc_root) || (deciding && claim && !evict)
                        || (reserving && !alloc_grant && !alloc_fail);

  // Level of the access of the next cycle, for its octant
  logic [1:0] octant_level;

  always_comb begin
    octant_level = level;
    if (!busy) begin
      octant_level = 2'd0;
    end
    if (deciding && go_on) begin
      octant_level = level + 2'd1;
    end
    if (writing) begin
      octant_level = (granted_q && !write_last) ? (write_level - 2'd1) : write_level;
    end
    if ((deciding && claim && evict) || (reserving && alloc_grant)) begin
      octant_level = 2'd3;
    end
  end

  // Waiting registers, which matter only in READ and are set anew on
  // every way into it. Each is worked out from the state registers beside
  // the state machine, since the claim checks arrive late.
  always_comb begin
    blocked_next = blocked;
    turn_next    = turn;
    wait_on_next = wait_on;
    if (!busy) begin
      blocked_next = load_blocked;
      turn_next    = 1'b0;
      wait_on_next = load_blocker;
    end
    if (reading) begin
      blocked_next = wait_next;
      if (node_event) begin
        turn_next = 1'b0;
      end else if (woken && !first_waiter) begin
        turn_next = 1'b1;
      end else if (turn) begin
        turn_next = !node_pass;
      end
    end
    if ((reading || waiting) && node_event) begin
      wait_on_next = node_owner;
    end
    if (deciding && go_on) begin
      blocked_next = next_blocked || slot_event;
      turn_next    = 1'b0;
      wait_on_next = slot_event ? slot_owner : next_wait_on;
    end
    if (deciding && !go_on && !claim && !finishing) begin
      blocked_next = reread;
      turn_next    = 1'b0;
    end
  end

  // Bank of the write after the next one, asked for in the cycle after
  // the next one is granted
  // verilator lint_off UNUSEDSIGNAL
  // Only the banks of the nodes are asked for.
  logic [NODE_BITS-1:0] reserve_follow;
  logic [NODE_BITS-1:0] granted_follow;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]           follow_next;
  logic                 follow_last_next;

  assign reserve_follow = following_of(2'd3, level, alloc_node[2:1], node);
  assign granted_follow = following_of(write_level - 2'd1, level, new_node[2:1], node);

  always_comb begin
    follow_next      = 4'b0000;
    follow_last_next = 1'b0;
    if ((state == RESERVE) && alloc_grant && (level != 2'd3)) begin
      follow_next      = bank_bit(reserve_follow[1:0]);
      follow_last_next = (level == 2'd2);
    end
    if (state == WRITE) begin
      if (!granted_q && (write_level != level)) begin
        follow_next      = bank_bit(following_target[1:0]);
        follow_last_next = ((write_level - 2'd1) == level);
      end
      if (granted_q && (write_level != level) && ((write_level - 2'd1) != level)) begin
        follow_next      = bank_bit(granted_follow[1:0]);
        follow_last_next = ((write_level - 2'd2) == level);
      end
    end
  end

  // An eviction writes the leaf slot null. Otherwise the slot points to
  // the node below, or holds the brick ID at the leaf level. The value is
  // registered with the write it belongs to, since it reaches the macro's
  // data pins in the address cycle.
  logic [SLOT_BITS-1:0] value_next;
  logic [KEY_BITS-1:0]  coord_next;

  // The octant of the access is registered too, one-hot
  assign coord_next = busy ? coord : load_coord;

  always_comb begin
    value_next = request_value;
    if (alloc_grant) begin
      value_next = {1'b1, 2'b00, alloc_brick};
    end
    if (granted_q && writing) begin
      if (write_level == 2'd3) begin
        value_next = {1'b1, 5'b00000, new_node[3]};
      end else if (write_level == 2'd2) begin
        value_next = {1'b1, 5'b00000, new_node[2]};
      end else begin
        value_next = {1'b1, 5'b00000, new_node[1]};
      end
    end
    if (evict) begin
      value_next = '0;
    end
  end

  // ====================================================================
  // Registers
  // ====================================================================

  logic gated_clk;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!unit_rst_n || load || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Control
  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      state          <= IDLE;
      busy           <= 1'b0;
      reading        <= 1'b0;
      waiting        <= 1'b0;
      writing        <= 1'b0;
      write_last     <= 1'b0;
      reserving      <= 1'b0;
      read_request   <= 4'b0000;
      follow_request <= 4'b0000;
      follow_last    <= 1'b0;
      granted_q      <= 1'b0;
      stale          <= 1'b0;
      blocked        <= 1'b0;
      turn           <= 1'b0;
      woken          <= 1'b0;
    end else begin
      state          <= state_next;
      busy           <= busy_next;
      reading        <= reading_next;
      waiting        <= waiting_next;
      writing        <= writing_next;
      write_last     <= write_last_next;
      reserving      <= reserving_next;
      read_request   <= request_next;
      follow_request <= follow_next;
      follow_last    <= follow_last_next;
      granted_q      <= granted;
      stale          <= stale_next;
      blocked        <= blocked_next;
      turn           <= turn_next;
      woken          <= woken_next;
    end
  end

  // Path
  always_ff @(posedge gated_clk) begin
    node           <= node_next;
    node_bank      <= bank_bit(node_next[1:0]);
    data_bank      <= bank_bit(node_next[1:0]);
    reserve_need   <= 5'b00001 << (root_next ? 3'd4 : (3'd3 - {1'b0, level_next}));
    level          <= level_next;
    wait_on        <= wait_on_next;
    write_level    <= write_level_next;
    write_target   <= write_target_next;
    request_value  <= value_next;
    request_octant <= 8'b0000_0001 << octant(coord_next, octant_level);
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

  // Read data, slot select and null test of the read cycle. A claim by a
  // lookup asks for its reservation at once, which a register of its own
  // tells the allocator.
  logic claiming_next;

  assign claiming_next = read_mine && mine_must_write && !mine_stale && |(read_entry_valid & node_bank);

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      go_on         <= 1'b0;
      reread        <= 1'b0;
      claiming      <= 1'b0;
      claim_reserve <= 1'b0;
      finishing     <= 1'b0;
      deciding      <= 1'b0;
    end else begin
      deciding      <= read_mine;
      go_on         <= read_mine && mine_valid && inner;
      reread        <= read_mine && mine_reread;
      claiming      <= claiming_next;
      claim_reserve <= claiming_next && !evict;
      finishing     <= read_mine && !(mine_valid && inner) && !mine_must_write && !mine_reread;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_mine) begin
      slot_bank <= bank_bit(mine_slot[1:0]);
      entry     <= read_entry[node[1:0]];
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
