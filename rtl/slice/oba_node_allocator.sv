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
  input  logic [CONTEXTS-1:0][2:0]               reserve_nodes,
  input  logic [CONTEXTS-1:0]                    reserve_root,
  input  logic [CONTEXTS-1:0][ROOT_BITS-1:0]     reserve_root_index,
  input  logic [CONTEXTS-1:0][1:0]               reserve_bank,
  input  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]    reserve_entry,
  output logic [CONTEXTS-1:0]                    alloc_grant,
  output logic [CONTEXTS-1:0]                    alloc_fail,
  output logic [3:0][NODE_BITS-1:0]              alloc_node,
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

  // ====================================================================
  // Oldest request
  // ====================================================================

  // A descent takes every node and the ID in one cycle. It waits while
  // nodes can still come from a bank, and drops when they cannot. Each
  // request is qualified by its own node count first, so the oldest
  // qualified request is granted or failed at once.
  logic [4:0]            count_grants;
  logic [4:0]            count_fails;
  logic [CONTEXTS-1:0]   ready_to_grant;
  logic [CONTEXTS-1:0]   ready_to_fail;
  logic [CONTEXTS-1:0]   pick;
  logic                  grant;
  logic                  fail;
  logic [2:0]            pick_nodes;
  logic                  pick_root;
  logic [ROOT_BITS-1:0]  pick_root_index;
  logic [1:0]            pick_bank;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic [4:0]            ready_count;
  logic [2:0]            stage_count;

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      count_grants[k] = (ready_count >= 5'(k)) && brick_available;
      count_fails[k]  = (((ready_count + 5'(stage_count)) < 5'(k)) && (free_remaining == 4'b0000))
                     || brick_exhausted;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      ready_to_grant[c] = count_grants[reserve_nodes[c]];
      ready_to_fail[c]  = count_fails[reserve_nodes[c]];
    end
  end

  oba_oldest_select #(
    .WIDTH (CONTEXTS)
  ) u_select (
    .request (reserve_request & (ready_to_grant | ready_to_fail)),
    .older   (older),
    .grant   (pick)
  );

  assign alloc_grant = pick & ready_to_grant;
  assign alloc_fail  = pick & ready_to_fail;
  assign grant       = (alloc_grant != '0);
  assign fail        = (alloc_fail != '0);

  always_comb begin
    pick_nodes      = '0;
    pick_root       = 1'b0;
    pick_root_index = '0;
    pick_bank       = '0;
    pick_entry      = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_nodes      = pick_nodes      | ({3{alloc_grant[c]}} & reserve_nodes[c]);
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

  assign free_pop = ((ready_count + 5'(stage_count)) <= 5'd12) ? free_available : 4'b0000;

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
    if (!rst_n) begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_point  <= READY_DEPTH'(1);
      write_point <= READY_DEPTH'(1);
      ready_count <= '0;
    end else begin
      read_point  <= advance(read_point, pick_nodes);
      write_point <= advance(write_point, stage_count);
      ready_count <= ready_count + 5'(stage_count) - 5'(pick_nodes);
    end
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
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [READY_DEPTH-1:0] point;
      point         = advance(read_point, 3'(3 - l));
      alloc_node[l] = '0;
      for (int e = 0; e < READY_DEPTH; e++) begin
        alloc_node[l] = alloc_node[l] | ({NODE_BITS{point[e]}} & ready_node[e]);
      end
    end
  end

  assign alloc_brick = brick_id;
  assign brick_take  = grant;

  // Held word of a failed descent
  assign entry_release       = (fail && !pick_root) ? (4'b0001 << pick_bank) : 4'b0000;
  assign entry_release_index = pick_entry;

  // ====================================================================
  // Root link
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      root_valid <= 1'b0;
      root_fail  <= 1'b0;
      root_index <= '0;
      root_ptr   <= '0;
    end else begin
      root_valid <= (grant || fail) && pick_root;
      if ((grant || fail) && pick_root) begin
        root_fail  <= fail;
        root_index <= pick_root_index;
        root_ptr   <= grant ? alloc_node[0] : '0;
      end
    end
  end

endmodule
