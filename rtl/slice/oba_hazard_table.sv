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

  // Next nodes found in the read cycle of each bank
  input  logic [3:0][NODE_BITS-1:0]              read_node,
  output logic [3:0]                             read_blocked,
  output logic [3:0][CONTEXT_BITS-1:0]           read_blocker,

  // Root node of the key being loaded
  input  logic [NODE_BITS-1:0]                   load_node,
  output logic                                   load_blocked,
  output logic [CONTEXT_BITS-1:0]                load_blocker
);

  // ====================================================================
  // Claim flags
  // ====================================================================

  logic gated_clk;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || (claim_set != '0) || (release_claim != '0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      claim_valid <= '0;
    end else begin
      claim_valid <= (claim_valid | claim_set) & ~release_claim;
    end
  end

  // ====================================================================
  // Compare
  // ====================================================================

  // A node counts as claimed from the cycle its claim is registered, so
  // the possible claims of this cycle are compared too. At most one claim
  // can be held on a node, and the encoded claimer is that one.
  function automatic logic [CONTEXT_BITS:0] find_claim(
    input logic [NODE_BITS-1:0]                 target,
    input logic [CONTEXTS-1:0]                  valid,
    input logic [CONTEXTS-1:0][NODE_BITS-1:0]   claimed,
    input logic [3:0]                           new_valid,
    input logic [3:0][NODE_BITS-1:0]            new_node,
    input logic [3:0][CONTEXT_BITS-1:0]         new_claimer
  );
    logic                    found;
    logic [CONTEXT_BITS-1:0] owner;
    logic [1:0]              bank;
    found = 1'b0;
    owner = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (valid[c] && (claimed[c] == target)) begin
        found = 1'b1;
        owner = owner | CONTEXT_BITS'(c);
      end
    end
    bank = target[1:0];
    if (new_valid[bank] && (new_node[bank] == target)) begin
      found = 1'b1;
      owner = new_claimer[bank];
    end
    return {found, owner};
  endfunction

  // At most one claim on a node
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_unique
    for (genvar j = i + 1; j < CONTEXTS; j++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
          !(claim_valid[i] && claim_valid[j] && (node[i] == node[j])));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      {read_blocked[b], read_blocker[b]} =
          find_claim(read_node[b], claim_valid, node, event_valid, event_node, event_claimer);
    end
    {load_blocked, load_blocker} =
        find_claim(load_node, claim_valid, node, event_valid, event_node, event_claimer);
  end

endmodule
