// ----------------------------------------------------------------------
// oba_node_pool.sv    Four node banks and their test routing
// ----------------------------------------------------------------------

module oba_node_pool
  import oba_pkg::*;
#(
  parameter int ENTRIES    = 4,
  parameter int ENTRY_BITS = 2
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // Memory test
  input  logic [1:0]                                  bist_bank,
  input  sram_bist_t                                  bist,
  output logic [NODE_WORD_BITS-1:0]                   bist_rdata,

  // Initialization
  input  logic                                        init_active,
  input  logic                                        init_write,
  input  logic [4:0]                                  init_group,

  // Context requests
  input  logic [3:0][CONTEXTS-1:0]                    request,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]           older,
  input  logic [CONTEXTS-1:0][1:0]                    request_kind,
  input  logic [CONTEXTS-1:0][7:0]                    request_row,
  input  logic [CONTEXTS-1:0][7:0]                    request_octant,
  input  logic [CONTEXTS-1:0]                         request_merge,
  input  logic [CONTEXTS-1:0][SLOT_BITS-1:0]          request_value,
  input  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]         request_entry,
  input  logic [CONTEXTS-1:0][1:0]                    request_level,
  input  logic [CONTEXTS-1:0]                         request_evict,
  input  logic [CONTEXTS-1:0]                         request_void,
  output logic [3:0][CONTEXTS-1:0]                    grant,

  // Read cycle
  output logic [3:0][CONTEXTS-1:0]                    result_owner,
  output logic [3:0][SLOT_BITS-1:0]                   result_slot,
  output logic [3:0][SLOT_BITS-1:0]                   decide_slot,
  output logic [3:0][NODE_BITS-1:0]                   decide_child,
  output logic [3:0]                                  result_entry_valid,
  output logic [3:0][ENTRY_BITS-1:0]                  result_entry,

  // Claim decision
  output logic [3:0]                                  decide_claim,
  output logic [3:0]                                  decide_pass,
  output logic [3:0][$clog2(CONTEXTS)-1:0]            decide_context,
  output logic [3:0][NODE_BITS-1:0]                   decide_node,

  // Free nodes
  output logic [3:0]                                  free_available,
  output logic [3:0][7:0]                             free_row,
  output logic [3:0]                                  free_remaining,
  input  logic [3:0]                                  free_pop,
  input  logic [3:0]                                  entry_release,
  input  logic [ENTRY_BITS-1:0]                       entry_release_index
);

  logic [3:0][NODE_WORD_BITS-1:0] bank_rdata;

  // The March engine drives one bank at a time
  assign bist_rdata = bank_rdata[bist_bank];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_bist_t bank_bist;

    assign bank_bist = (bist_bank == 2'(b)) ? bist : '0;

    oba_node_bank #(
      .BANK       (b),
      .ENTRIES    (ENTRIES),
      .ENTRY_BITS (ENTRY_BITS)
    ) u_bank (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .bist                (bank_bist),
      .bist_rdata          (bank_rdata[b]),
      .init_active         (init_active),
      .init_write          (init_write),
      .init_group          (init_group),
      .request             (request[b]),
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
      .grant               (grant[b]),
      .result_owner        (result_owner[b]),
      .result_slot         (result_slot[b]),
      .decide_slot         (decide_slot[b]),
      .decide_child        (decide_child[b]),
      .result_entry_valid  (result_entry_valid[b]),
      .result_entry        (result_entry[b]),
      .decide_context      (decide_context[b]),
      .decide_node         (decide_node[b]),
      .decide_claim        (decide_claim[b]),
      .decide_pass         (decide_pass[b]),
      .free_available      (free_available[b]),
      .free_row            (free_row[b]),
      .free_remaining      (free_remaining[b]),
      .free_pop            (free_pop[b]),
      .entry_release       (entry_release[b]),
      .entry_release_index (entry_release_index)
    );
  end

endmodule
