// ----------------------------------------------------------------------
// oba_hazard_table.sv    Node claims of the descent contexts
// ----------------------------------------------------------------------

module oba_hazard_table
  import oba_pkg::*;
#(
  parameter int CONTEXT_BITS = $clog2(CONTEXTS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Claimed node of each context
  input  logic [CONTEXTS-1:0][NODE_BITS-1:0]     node,
  output logic [CONTEXTS-1:0]                    claim_valid,

  // Claims registered this cycle, and reads that may claim in this
  // cycle, at most one a bank
  input  logic [CONTEXTS-1:0]                    claim_set,
  input  logic [CONTEXTS-1:0]                    release_claim,
  input  logic [3:0]                             event_valid,
  input  logic [3:0][NODE_BITS-1:0]              event_node,
  input  logic [3:0][CONTEXT_BITS-1:0]           event_claimer,

  // Next node found by the read of each bank, in its decide cycle
  input  logic [3:0][NODE_BITS-1:0]              read_node,
  output logic [3:0]                             read_blocked,
  output logic [3:0][CONTEXTS-1:0]               read_blocker,
  output logic [3:0]                             read_event,
  output logic [3:0][CONTEXT_BITS-1:0]           read_event_owner,

  // Root node of the key being loaded
  input  logic [NODE_BITS-1:0]                   load_node,
  output logic                                   load_blocked,
  output logic [CONTEXT_BITS-1:0]                load_blocker
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ====================================================================
  // Claim flags
  // ====================================================================

  logic gated_clk;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!unit_rst_n || (claim_set != '0) || (release_claim != '0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      claim_valid <= '0;
    end else begin
      claim_valid <= (claim_valid | claim_set) & ~release_claim;
    end
  end

  // ====================================================================
  // Compare
  // ====================================================================

  // A node counts as claimed from the cycle its claim is registered, so
  // the possible claims of this cycle are compared too, those of all four
  // banks at once. At most one claim can be held on a node, so at most
  // one owner is found.
  function automatic logic [CONTEXTS-1:0] find_owner(
    input logic [NODE_BITS-1:0]                 target,
    input logic [CONTEXTS-1:0]                  valid,
    input logic [CONTEXTS-1:0][NODE_BITS-1:0]   claimed,
    input logic [3:0]                           new_valid,
    input logic [3:0][NODE_BITS-1:0]            new_node,
    input logic [3:0][CONTEXT_BITS-1:0]         new_claimer
  );
    logic [CONTEXTS-1:0] owner;
    for (int c = 0; c < CONTEXTS; c++) begin
      owner[c] = valid[c] && (claimed[c] == target);
      for (int b = 0; b < 4; b++) begin
        owner[c] = owner[c] || (new_valid[b] && (new_node[b] == target) && (new_claimer[b] == CONTEXT_BITS'(c)));
      end
    end
    return owner;
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] encode(input logic [CONTEXTS-1:0] owner);
    logic [CONTEXT_BITS-1:0] index;
    index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      index = index | ({CONTEXT_BITS{owner[c]}} & CONTEXT_BITS'(c));
    end
    return index;
  endfunction

  // At most one claim on a node
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_unique
    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_other
      assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
          !(claim_valid[i] && claim_valid[j] && (node[i] == node[j])));
    end
  end

  logic [3:0][CONTEXTS-1:0] read_owner;
  logic [CONTEXTS-1:0]      load_owner;

  // The next node is checked against registered claims only. A claim
  // made in its decide cycle is seen by the context itself, which marks a
  // read granted in that cycle stale.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_owner[b] = find_owner(read_node[b], claim_valid, node, '0, event_node, event_claimer);
    end
    load_owner = find_owner(load_node, claim_valid, node, event_valid, event_node, event_claimer);
  end

  assign load_blocked = (load_owner != '0);
  assign load_blocker = encode(load_owner);

  // The read data arrive late from the macros, so the next node is checked
  // in the decide cycle from the bank's register of the read, with its
  // owner one-hot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_blocked[b] = (read_owner[b] != '0);
    end
  end

  assign read_blocker = read_owner;

  // Claims made in the decide cycle on the next node, which the context
  // itself takes into account
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_event[b]       = 1'b0;
      read_event_owner[b] = '0;
      for (int e = 0; e < 4; e++) begin
        if (event_valid[e] && (event_node[e] == read_node[b])) begin
          read_event[b]       = 1'b1;
          read_event_owner[b] = read_event_owner[b] | event_claimer[e];
        end
      end
    end
  end

endmodule
