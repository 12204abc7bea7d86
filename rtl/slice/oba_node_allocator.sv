// ----------------------------------------------------------------------
// oba_node_allocator.sv    Reserves new nodes and brick IDs
// ----------------------------------------------------------------------

module oba_node_allocator
  import oba_pkg::*;
#(
  parameter int ENTRY_BITS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_rst_n,

  // Contexts that need nodes
  input  logic [CONTEXTS-1:0]                    reserve_request,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]      older,
  input  logic [CONTEXTS-1:0][4:0]               reserve_need,
  input  logic [CONTEXTS-1:0]                    reserve_root,
  input  logic [CONTEXTS-1:0][ROOT_BITS-1:0]     reserve_root_index,
  input  logic [CONTEXTS-1:0][1:0]               reserve_bank,
  input  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]    reserve_entry,
  output logic [CONTEXTS-1:0]                    alloc_grant,
  output logic [CONTEXTS-1:0]                    alloc_fail,
  output logic [3:0][NODE_BITS-1:0]              alloc_node,
  output logic [3:0]                             alloc_bank,
  output logic [BRICK_BITS-1:0]                  alloc_brick,

  // Free nodes
  input  logic [3:0]                             free_available,
  input  logic [3:0][7:0]                        free_row,
  input  logic [3:0]                             free_remaining,
  output logic [3:0]                             free_pop,
  output logic [3:0]                             entry_release,
  output logic [ENTRY_BITS-1:0]                  entry_release_index,

  // Brick buffer
  input  logic                                   brick_available,
  input  logic [BRICK_BITS-1:0]                  brick_id,
  input  logic                                   brick_exhausted,
  output logic                                   brick_take,

  // Root link
  output logic                                   root_valid,
  output logic                                   root_fail,
  output logic [ROOT_BITS-1:0]                   root_index,
  output logic [NODE_BITS-1:0]                   root_ptr
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ====================================================================
  // Oldest request
  // ====================================================================

  // A descent takes every node and the ID in one cycle. It waits while
  // nodes can still come from a bank, and drops when they cannot. Each
  // request is qualified by its own node count first, so the oldest
  // qualified request is granted or failed at once. The node count
  // arrives one-hot, and the nodes held are kept as a thermometer next
  // to their count, so that a request qualifies within two gates.
  logic [4:0]            count_grants;
  logic [4:0]            count_fails;
  logic [4:0]            count_short;
  logic [4:0]            ready_least;
  logic [CONTEXTS-1:0]   ready_to_grant;
  logic [CONTEXTS-1:0]   ready_to_fail;
  logic [CONTEXTS-1:0]   pick;
  logic [CONTEXTS-1:0]   granting;
  logic [CONTEXTS-1:0]   failing;
  logic                  grant;
  logic                  fail;
  logic [4:0]            pick_need;
  logic                  pick_root;
  logic [ROOT_BITS-1:0]  pick_root_index;
  logic [1:0]            pick_bank;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [4:0]            ready_count;
  logic [2:0]            stage_count;
  logic [4:0]            ready_sum;

  assign ready_sum = ready_count + 5'(stage_count);

  // Once the banks have no node left or coming, the nodes held and in
  // the fill stage only fall, so a shortage seen one cycle late is still
  // true and keeps the sum off the grant path.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      count_short <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        count_short[k] <= (ready_sum < 5'(k)) && (free_remaining == 4'b0000);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      count_grants[k] = ready_least[k] && brick_available;
      count_fails[k]  = count_short[k] || brick_exhausted;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      ready_to_grant[c] = |(reserve_need[c] & count_grants);
      ready_to_fail[c]  = |(reserve_need[c] & count_fails);
    end
  end

  // The outcome reaches the context a cycle later, registered, which
  // still requests in that cycle and is left out. A copy of the outcome
  // registers serves this mask, away from the loads of the contexts.
  logic [CONTEXTS-1:0] served;

  oba_oldest_select #(
    .WIDTH (CONTEXTS)
  ) u_select (
    .request (reserve_request & ~served & (ready_to_grant | ready_to_fail)),
    .older   (older),
    .grant   (pick)
  );

  assign granting = pick & ready_to_grant;
  assign failing  = pick & ready_to_fail;
  assign fail     = (failing != '0);

  always_comb begin
    pick_need       = '0;
    pick_root       = 1'b0;
    pick_root_index = '0;
    pick_bank       = '0;
    pick_entry      = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_need       = pick_need       | ({5{pick[c]}} & reserve_need[c]);
      pick_root       = pick_root       | (pick[c] & reserve_root[c]);
      pick_root_index = pick_root_index | ({ROOT_BITS{pick[c]}} & reserve_root_index[c]);
      pick_bank       = pick_bank       | ({2{pick[c]}} & reserve_bank[c]);
      pick_entry      = pick_entry      | ({ENTRY_BITS{pick[c]}} & reserve_entry[c]);
    end
  end

  // ====================================================================
  // Reserve buffer
  // ====================================================================

  // Free nodes of all banks meet in one buffer, so that a descent may take
  // several nodes of one bank when the others have run dry. Every bank
  // with a node ready gives one whenever the buffer and the fill stage
  // hold twelve or fewer, so that four, the most one descent needs, are
  // there in every cycle while the banks keep up. A fill passes a stage
  // register, where its places in the buffer are worked out, and the
  // bank that goes first turns with every fill. Otherwise every new root
  // node would lie in one bank, which then serializes all root rewrites.
  localparam int READY_DEPTH = 16;

  // The pointers are one-hot, so that neither side needs a decoder.
  logic [READY_DEPTH-1:0][NODE_BITS-1:0] ready_node;
  logic [READY_DEPTH-1:0]                read_point;
  logic [READY_DEPTH-1:0]                write_point;
  logic [3:0][NODE_BITS-1:0]             stage_node;
  logic [3:0]                            stage_valid;
  logic [3:0][1:0]                       stage_rank;
  logic [1:0]                            fill_first;
  logic [3:0][1:0]                       pop_rank;
  logic [2:0]                            pop_count;

  function automatic logic [READY_DEPTH-1:0] advance(input logic [READY_DEPTH-1:0] point,
                                                     input logic [2:0]             steps);
    return (point << steps) | (point >> (READY_DEPTH - 32'(steps)));
  endfunction

  // The room test compares the count held with a bound for each count in
  // the fill stage, so that the fill of this cycle does not wait for the
  // adder.
  logic room;

  always_comb begin
    room = 1'b0;
    for (int s = 0; s < 5; s++) begin
      room = room | ((stage_count == 3'(s)) && (ready_count <= 5'(12 - s)));
    end
  end

  assign free_pop = room ? free_available : 4'b0000;

  // Place of each bank's node among this fill
  always_comb begin
    logic [1:0] bank;
    pop_count = '0;
    pop_rank  = '0;
    for (int i = 0; i < 4; i++) begin
      bank           = fill_first + 2'(i);
      pop_rank[bank] = pop_count[1:0];
      pop_count      = pop_count + 3'(free_pop[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid <= '0;
      stage_count <= '0;
      fill_first  <= '0;
    end else begin
      stage_valid <= free_pop;
      stage_count <= pop_count;
      if (pop_count != 3'd0) begin
        fill_first <= fill_first + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      stage_node[b] <= {free_row[b], 2'(b)};
    end
    stage_rank <= pop_rank;
  end

  // Every outcome of the grant is worked out from registers, and the
  // node count taken only selects among them.
  logic [4:0]                    taken;
  logic [READY_DEPTH-1:0]        point_next;
  logic [4:0]                    count_next;
  logic [4:0]                    least_next;

  assign grant      = |(pick_need & count_grants);
  assign taken[4:1] = pick_need[4:1] & count_grants[4:1];
  assign taken[0]   = (taken[4:1] == 4'b0000);

  always_comb begin
    point_next    = '0;
    count_next    = '0;
    least_next    = '0;
    least_next[0] = 1'b1;
    for (int j = 0; j < 5; j++) begin
      point_next = point_next | ({READY_DEPTH{taken[j]}} & advance(read_point, 3'(j)));
      count_next = count_next | ({5{taken[j]}} & (ready_sum - 5'(j)));
      for (int k = 1; k < 5; k++) begin
        least_next[k] = least_next[k] | (taken[j] && (ready_sum >= 5'(j + k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_point  <= READY_DEPTH'(1);
      write_point <= READY_DEPTH'(1);
      ready_count <= '0;
      ready_least <= 5'b00001;
    end else begin
      read_point  <= point_next;
      write_point <= advance(write_point, stage_count);
      ready_count <= count_next;
      ready_least <= least_next;
    end
  end

  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) $onehot(taken));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) room == (ready_sum <= 5'd12));

  for (genvar k = 1; k < 5; k++) begin : g_least_check
    assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) ready_least[k] == (ready_count >= 5'(k)));
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [READY_DEPTH-1:0] point;
      point = advance(write_point, 3'(stage_rank[b]));
      for (int e = 0; e < READY_DEPTH; e++) begin
        if (stage_valid[b] && point[e]) begin
          ready_node[e] <= stage_node[b];
        end
      end
    end
  end

  // The deepest level takes the oldest node, so the node of each level
  // does not depend on how many a descent needs.
  logic [3:0][NODE_BITS-1:0] head_node;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [READY_DEPTH-1:0] point;
      point        = advance(read_point, 3'(3 - l));
      head_node[l] = '0;
      for (int e = 0; e < READY_DEPTH; e++) begin
        head_node[l] = head_node[l] | ({NODE_BITS{point[e]}} & ready_node[e]);
      end
    end
  end

  assign brick_take = grant;

  // Outcome to the contexts
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      alloc_grant <= '0;
      alloc_fail  <= '0;
      served      <= '0;
    end else begin
      alloc_grant <= granting;
      alloc_fail  <= failing;
      served      <= granting | failing;
    end
  end

  // The nodes and the ID at the head are registered in every cycle, and
  // a context reads them only with its grant.
  always_ff @(posedge clk) begin
    alloc_node  <= head_node;
    alloc_bank  <= 4'b0001 << head_node[3][1:0];
    alloc_brick <= brick_id;
  end

  // Held word of a failed descent
  assign entry_release       = (fail && !pick_root) ? (4'b0001 << pick_bank) : 4'b0000;
  assign entry_release_index = pick_entry;

  // ====================================================================
  // Root link
  // ====================================================================

  // The flops hold the complement, so that their inverting outputs drive
  // the pins with no gate between.
  logic                 root_valid_n;
  logic                 root_fail_n;
  logic [ROOT_BITS-1:0] root_index_n;
  logic [NODE_BITS-1:0] root_ptr_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      root_valid_n <= 1'b1;
      root_fail_n  <= 1'b1;
      root_index_n <= '1;
      root_ptr_n   <= '1;
    end else begin
      root_valid_n <= !((grant || fail) && pick_root);
      if ((grant || fail) && pick_root) begin
        root_fail_n  <= !fail;
        root_index_n <= ~pick_root_index;
        root_ptr_n   <= grant ? ~head_node[0] : '1;
      end
    end
  end

  assign root_valid = !root_valid_n;
  assign root_fail  = !root_fail_n;
  assign root_index = ~root_index_n;
  assign root_ptr   = ~root_ptr_n;

endmodule
