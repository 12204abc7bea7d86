// ----------------------------------------------------------------------
// oba_node_bank.sv    One node bank with its access pipeline
// ----------------------------------------------------------------------

module oba_node_bank
  import oba_pkg::*;
#(
  parameter int BANK       = 0,
  parameter int ENTRIES    = 4,
  parameter int ENTRY_BITS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  sram_bist_t                            bist,
  output logic [NODE_WORD_BITS-1:0]             bist_rdata,

  // Initialization
  input  logic                                  init_active,
  input  logic                                  init_write,
  input  logic [4:0]                            init_group,

  // Context requests
  input  logic [CONTEXTS-1:0]                   request,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]     older,
  input  logic [CONTEXTS-1:0][1:0]              request_kind,
  input  logic [CONTEXTS-1:0][7:0]              request_row,
  input  logic [CONTEXTS-1:0][7:0]              request_octant,
  input  logic [CONTEXTS-1:0]                   request_merge,
  input  logic [CONTEXTS-1:0][SLOT_BITS-1:0]    request_value,
  input  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]   request_entry,
  input  logic [CONTEXTS-1:0][1:0]              request_level,
  input  logic [CONTEXTS-1:0]                   request_evict,
  input  logic [CONTEXTS-1:0]                   request_void,
  output logic [CONTEXTS-1:0]                   grant,

  // Read cycle
  output logic [CONTEXTS-1:0]                   result_owner,
  output logic [SLOT_BITS-1:0]                  result_slot,
  output logic [SLOT_BITS-1:0]                  decide_slot,
  output logic [NODE_BITS-1:0]                  decide_child,
  output logic                                  result_entry_valid,
  output logic [ENTRY_BITS-1:0]                 result_entry,

  // Claim made in the cycle after the read, or a decision without one
  output logic                                  decide_claim,
  output logic                                  decide_pass,
  output logic [$clog2(CONTEXTS)-1:0]           decide_context,
  output logic [NODE_BITS-1:0]                  decide_node,

  // Free nodes
  output logic                                  free_available,
  output logic [7:0]                            free_row,
  output logic                                  free_remaining,
  input  logic                                  free_pop,
  input  logic                                  entry_release,
  input  logic [ENTRY_BITS-1:0]                 entry_release_index
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int CONTEXT_BITS = $clog2(CONTEXTS);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd2;

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  // ====================================================================
  // Arbitration
  // ====================================================================

  logic                    head_valid;
  logic [7:0]              head_row;
  logic                    refill_pending;
  logic                    queue_room;
  logic                    refill_request;
  logic [CONTEXTS-1:0]     context_grant;

  // Refills go first, so that the free-node queue never runs dry while
  // the bank has groups left.
  assign refill_request = !init_active && head_valid && !refill_pending && queue_room;

  oba_oldest_select #(
    .WIDTH (CONTEXTS)
  ) u_select (
    .request (request),
    .older   (older),
    .grant   (context_grant)
  );

  assign grant = (refill_request || init_write) ? '0 : context_grant;

  // ====================================================================
  // Address cycle
  // ====================================================================

  // Only the grant is registered in the arbitration cycle. The fields of
  // the granted access are taken from its context in the address cycle,
  // which still holds them there, so that the field multiplexer stays off
  // the arbitration path.
  logic                    address_valid;
  logic                    address_init;
  logic                    address_refill;
  logic                    address_merge;
  logic [ENTRY_BITS-1:0]   address_entry;
  logic [7:0]              address_fixed_row;
  logic [CONTEXTS-1:0]     address_owner;
  logic                    grant_merge;
  logic [ENTRY_BITS-1:0]   grant_entry;

  // The held word to merge into is chosen in the arbitration cycle, so
  // that it waits ready at the start of the address cycle.
  always_comb begin
    grant_merge = 1'b0;
    grant_entry = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_merge = grant_merge | (context_grant[c] & request_merge[c]);
      grant_entry = grant_entry | ({ENTRY_BITS{context_grant[c]}} & request_entry[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      address_valid  <= 1'b0;
      address_init   <= 1'b0;
      address_refill <= 1'b0;
      address_merge  <= 1'b0;
      address_owner  <= '0;
    end else begin
      address_valid  <= refill_request || init_write || (context_grant != '0);
      address_init   <= init_write;
      address_refill <= refill_request;
      address_merge  <= !refill_request && !init_write && grant_merge;
      address_owner  <= grant;
    end
  end

  always_ff @(posedge clk) begin
    address_fixed_row <= refill_request ? head_row : {init_group, 3'b000};
    address_entry     <= grant_entry;
  end

  // Fields of the granted access
  logic [1:0]              pick_kind;
  logic [7:0]              pick_row;
  logic [7:0]              pick_octant;
  logic [SLOT_BITS-1:0]    pick_value;
  logic [1:0]              pick_level;
  logic                    pick_evict;
  logic [CONTEXT_BITS-1:0] pick_context;

  always_comb begin
    pick_kind    = '0;
    pick_row     = '0;
    pick_octant  = '0;
    pick_value   = '0;
    pick_level   = '0;
    pick_evict   = 1'b0;
    pick_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      pick_kind    = pick_kind    | ({2{address_owner[c]}} & request_kind[c]);
      pick_row     = pick_row     | ({8{address_owner[c]}} & request_row[c]);
      pick_octant  = pick_octant  | ({8{address_owner[c]}} & request_octant[c]);
      pick_value   = pick_value   | ({SLOT_BITS{address_owner[c]}} & request_value[c]);
      pick_level   = pick_level   | ({2{address_owner[c]}} & request_level[c]);
      pick_evict   = pick_evict   | (address_owner[c] & request_evict[c]);
      pick_context = pick_context | ({CONTEXT_BITS{address_owner[c]}} & CONTEXT_BITS'(c));
    end
  end

  logic                    address_write;
  logic [7:0]              address_row;
  logic [7:0]              address_octant;
  logic [SLOT_BITS-1:0]    address_value;
  logic [1:0]              address_level;
  logic                    address_evict;
  logic [CONTEXT_BITS-1:0] address_context;

  assign address_write   = address_init || (!address_refill && (pick_kind != KIND_READ));
  assign address_row     = (address_refill || address_init) ? address_fixed_row : pick_row;
  assign address_octant  = pick_octant;
  assign address_value   = pick_value;
  assign address_level   = pick_level;

  // A read granted while its node turned out claimed is void: its context
  // says so in the address cycle, and the read reaches no context.
  logic address_void;

  assign address_void = |(address_owner & request_void);

  // The merge flag taken with the grant agrees with the kind of the access
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
      (address_valid && !address_refill && !address_init) |-> (address_merge == (pick_kind == KIND_MERGE)));
  assign address_evict   = pick_evict;
  assign address_context = pick_context;

  // Group head written at initialization
  logic [NODE_WORD_BITS-1:0] init_word;

  always_comb begin
    init_word[SLOT_BITS-1:0] = '0;
    if (address_fixed_row[7:3] != 5'd31) begin
      init_word[SLOT_BITS-1:0] = {1'b1, 5'b0, address_fixed_row[7:3] + 5'd1, 3'b000, BANK_INDEX};
    end
    for (int s = 1; s < 8; s++) begin
      init_word[SLOT_BITS*s +: SLOT_BITS] = {1'b1, 5'b0, address_fixed_row[7:3], 3'(s), BANK_INDEX};
    end
  end

  // Write data: the held word with one slot replaced, or an empty node
  // with one slot set
  logic [ENTRIES-1:0][NODE_WORD_BITS-1:0] word;
  logic [NODE_WORD_BITS-1:0]              write_base;
  logic [NODE_WORD_BITS-1:0]              write_word;

  assign write_base = address_merge ? word[address_entry] : '0;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      if (address_octant[s]) begin
        write_word[SLOT_BITS*s +: SLOT_BITS] = address_value;
      end else begin
        write_word[SLOT_BITS*s +: SLOT_BITS] = write_base[SLOT_BITS*s +: SLOT_BITS];
      end
    end
  end

  // A claim registered on the row of a read in flight makes the read
  // stale. Claims of this cycle and of the grant cycle are seen here.
  logic       prior_claim;
  logic [7:0] prior_row;
  logic [7:0] decide_row;
  logic       address_stale;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      prior_claim <= 1'b0;
    end else begin
      prior_claim <= decide_claim;
    end
  end

  always_ff @(posedge clk) begin
    prior_row <= decide_row;
  end

  assign address_stale = (prior_claim && (prior_row == address_row))
                      || (decide_claim && (decide_row == address_row));

  logic [NODE_WORD_BITS-1:0] read_word;

  oba_sram_256x128 u_sram (
    .clk     (clk),
    .ce      (address_valid),
    .we      (address_write),
    .addr    (address_row),
    .wdata   (address_init ? init_word : write_word),
    .rdata   (read_word),
    .scan_en (scan_en),
    .bist    (bist)
  );

  assign bist_rdata = read_word;

  // ====================================================================
  // Read cycle
  // ====================================================================

  logic                    read_valid;
  logic                    read_refill;
  logic                    read_stale;
  logic [7:0]              read_row;
  logic [7:0]              read_octant;
  logic [1:0]              read_level;
  logic                    read_evict;
  logic [CONTEXT_BITS-1:0] read_context;
  logic [CONTEXTS-1:0]     read_owner;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_valid  <= 1'b0;
      read_refill <= 1'b0;
      read_owner  <= '0;
    end else begin
      read_valid  <= address_valid && !address_write && !address_refill && !address_void;
      read_refill <= address_refill;
      read_owner  <= (address_valid && !address_write && !address_refill && !address_void) ? address_owner : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_stale   <= address_stale;
    read_row     <= address_row;
    read_octant  <= address_octant;
    read_level   <= address_level;
    read_evict   <= address_evict;
    read_context <= address_context;
  end

  // Slot select and null test. The octant is held one-hot, because the
  // select fans out to all 128 bits just after the macro's late output.
  logic wants_claim;

  always_comb begin
    result_slot = '0;
    for (int s = 0; s < 8; s++) begin
      result_slot = result_slot | ({SLOT_BITS{read_octant[s]}} & read_word[SLOT_BITS*s +: SLOT_BITS]);
    end
  end

  assign result_owner = read_owner;
  assign wants_claim  = read_evict ? ((read_level == 2'd3) && result_slot[SLOT_BITS-1])
                                   : !result_slot[SLOT_BITS-1];

  // ====================================================================
  // Held words
  // ====================================================================

  // A read that may lead to a claim keeps its word in a free entry at
  // once, because the macro output is gone a cycle later. The entry is
  // given back if the context does not claim, after the merge write, or
  // when its reservation fails.
  logic [ENTRIES-1:0]    entry_busy;
  logic [ENTRIES-1:0]    entry_free_mask;
  logic                  entry_found;
  logic [ENTRY_BITS-1:0] entry_chosen;
  logic                  capture;
  logic [ENTRIES-1:0]    capture_mask;
  logic [ENTRIES-1:0]    release_mask;

  assign entry_free_mask = ~entry_busy;

  always_comb begin
    entry_found  = 1'b0;
    entry_chosen = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free_mask[e]) begin
        entry_found  = 1'b1;
        entry_chosen = ENTRY_BITS'(e);
      end
    end
  end

  assign capture            = read_valid && wants_claim && entry_found;
  assign result_entry_valid = capture;
  assign result_entry       = entry_chosen;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    assign capture_mask[e] = capture && (entry_chosen == ENTRY_BITS'(e));

    oba_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_mask[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [NODE_WORD_BITS-1:0] held_word;

    always_ff @(posedge entry_clk) begin
      held_word <= read_word;
    end

    assign word[e] = held_word;
  end

  // ====================================================================
  // Claim decision
  // ====================================================================

  logic                  decide_valid;
  logic                  decide_entry_valid;
  logic                  decide_stale;
  logic [ENTRY_BITS-1:0] decide_entry;

  // The context claims exactly when its read kept a word and is not
  // stale, which the bank knows from its own registers.
  assign decide_claim = decide_entry_valid && !decide_stale;
  assign decide_pass  = decide_valid && !decide_claim;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      decide_valid       <= 1'b0;
      decide_entry_valid <= 1'b0;
    end else begin
      decide_valid       <= read_valid;
      decide_entry_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    decide_stale   <= read_stale || (decide_claim && (decide_row == read_row));
    decide_context <= read_context;
    decide_slot    <= result_slot;
    decide_child   <= result_slot[NODE_BITS-1:0];
    decide_row     <= read_row;
    decide_entry   <= entry_chosen;
  end

  assign decide_node = {decide_row, BANK_INDEX};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_mask[e] = (decide_entry_valid && decide_stale && (decide_entry == ENTRY_BITS'(e)))
                     || (address_valid && address_merge && (address_entry == ENTRY_BITS'(e)))
                     || (entry_release && (entry_release_index == ENTRY_BITS'(e)));
    end
  end

  // A merge writes a word held for it
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1)
      (address_valid && address_merge) |-> entry_busy[address_entry]);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      entry_busy <= '0;
    end else begin
      entry_busy <= (entry_busy | capture_mask) & ~release_mask;
    end
  end

  // ====================================================================
  // Free list
  // ====================================================================

  logic [7:0][7:0] refill_rows;

  always_comb begin
    refill_rows[0] = read_row;
    for (int s = 1; s < 8; s++) begin
      refill_rows[s] = read_word[SLOT_BITS*s + 2 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head_valid     <= 1'b1;
      head_row       <= '0;
      refill_pending <= 1'b0;
    end else begin
      if (refill_request) begin
        refill_pending <= 1'b1;
      end else if (read_refill) begin
        refill_pending <= 1'b0;
      end
      if (read_refill) begin
        head_valid <= read_word[SLOT_BITS-1];
        head_row   <= read_word[9:2];
      end
    end
  end

  oba_free_node_queue u_queue (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .push      (read_refill),
    .push_rows (refill_rows),
    .pop       (free_pop),
    .head_row  (free_row),
    .available (free_available),
    .room      (queue_room)
  );

  assign free_remaining = free_available || refill_pending || head_valid;

endmodule
