// ----------------------------------------------------------------------
// oba_dispatch.sv    Root table lookup and key dispatch to slices
// ----------------------------------------------------------------------

module oba_dispatch
  import oba_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  enable,

  // Initialization
  input  logic                                  fill_active,
  input  logic [10:0]                           fill_index,

  // Front end
  input  logic                                  fe_valid,
  output logic                                  fe_ready,
  input  logic [KEY_BITS-1:0]                   fe_coord,
  input  logic                                  fe_eof,
  input  logic                                  fe_frame,

  // Eviction command
  input  logic                                  evict_request,
  input  logic [KEY_BITS-1:0]                   evict_key,
  input  logic                                  quarantine_full,
  input  logic                                  eviction_done,
  output logic                                  evict_busy,
  output logic                                  evict_active,
  output logic                                  evict_miss,

  // Frames
  input  logic                                  result_done,
  input  logic                                  result_frame,
  input  logic                                  close_done,
  output logic                                  close_request,
  output logic                                  frame_open,
  output logic                                  frame_parity,
  output logic                                  next_parity,

  // Events and state
  output logic                                  key_taken,
  output logic                                  key_dropped,
  output logic                                  idle,

  // Slice key links
  output logic [SLICES-1:0]                     key_valid,
  input  logic [SLICES-1:0]                     key_ready,
  output logic [SLICES-1:0][KEY_BITS-1:0]       key_coord,
  output logic [SLICES-1:0][NODE_BITS-1:0]      key_root_ptr,
  output logic [SLICES-1:0]                     key_alloc_root,
  output logic [SLICES-1:0]                     key_evict,
  output logic [SLICES-1:0]                     key_frame,

  // Slice root links
  input  logic [SLICES-1:0]                     root_valid,
  input  logic [SLICES-1:0]                     root_fail,
  input  logic [SLICES-1:0][ROOT_BITS-1:0]      root_index,
  input  logic [SLICES-1:0][NODE_BITS-1:0]      root_ptr,

  // Root table test port
  input  sram_bist_t                            root_bist,
  output logic [31:0]                           root_rdata
);

  localparam int ENTRIES     = 16;
  localparam int ENTRY_BITS  = 4;
  localparam int HOLD_DEPTH  = 16;
  localparam int LINK_DEPTH  = 4;
  localparam int LINK_WIDTH  = KEY_BITS + NODE_BITS + 3;
  localparam int COUNT_BITS  = 10;
  localparam int STORE_FORCE = 4;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_PENDING,
    ENTRY_WRITTEN,
    ENTRY_FAILED
  } entry_state_t;

  typedef struct packed {
    logic [KEY_BITS-1:0]   coord;
    logic                  frame;
    logic                  evict;
    logic                  replay;
    logic [ENTRY_BITS-1:0] entry;
  } item_t;

  typedef struct packed {
    logic [KEY_BITS-1:0]   coord;
    logic                  frame;
    logic                  evict;
    logic [ENTRY_BITS-1:0] entry;
  } held_t;

  function automatic logic [ROOT_BITS-1:0] root_of(input logic [KEY_BITS-1:0] coord);
    return {coord[20:18], coord[13:11], coord[6:4]};
  endfunction

  function automatic logic [1:0] slice_of(input logic [ROOT_BITS-1:0] root);
    return root[1:0] ^ root[3:2] ^ root[5:4] ^ root[7:6] ^ {1'b0, root[8]};
  endfunction

  // Half of a root word that belongs to the sibling of a root, as {valid, pointer}
  function automatic logic [NODE_BITS:0] sibling_half(input logic [31:0] word, input logic root_low);
    return root_low ? {word[15], word[NODE_BITS-1:0]} : {word[31], word[16+NODE_BITS-1:16]};
  endfunction

  // ====================================================================
  // Declarations
  // ====================================================================

  // Register table of pending and recently written roots
  entry_state_t          entry_state   [ENTRIES];
  logic [ROOT_BITS-1:0]  entry_root    [ENTRIES];
  logic [1:0]            entry_slice   [ENTRIES];
  logic [NODE_BITS-1:0]  entry_pointer [ENTRIES];
  logic [NODE_BITS:0]    entry_sibling [ENTRIES];
  logic                  entry_stored  [ENTRIES];
  logic [4:0]            entry_holds   [ENTRIES];

  // Lookup pipeline
  logic                  p0_valid;
  item_t                 p0_item;
  logic                  p0_free;
  logic                  p0_advance;
  logic                  p1_valid;
  item_t                 p1_item;
  logic                  p2_valid;
  item_t                 p2_item;
  logic [ROOT_BITS-1:0]  p2_root;
  logic [ENTRIES-1:0]    p2_match;
  logic                  p2_ahead;
  logic                  p2_macro_valid;
  logic [NODE_BITS-1:0]  p2_macro_pointer;
  logic [NODE_BITS:0]    p2_sibling;

  // Reservations
  logic [2:0]            slice_credit [SLICES];
  logic [4:0]            hold_credit;
  logic [4:0]            entry_credit;

  // Root table port
  logic                  root_ce;
  logic                  root_we;
  logic [7:0]            root_addr;
  logic [31:0]           root_wdata;

  // ====================================================================
  // Hold buffer
  // ====================================================================

  logic                  hold_push;
  held_t                 hold_push_data;
  logic                  hold_pop;
  held_t                 hold_head;
  logic                  hold_empty;
  logic                  hold_full;
  logic [4:0]            hold_count;

  oba_fifo #(
    .WIDTH ($bits(held_t)),
    .DEPTH (HOLD_DEPTH)
  ) u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (hold_push),
    .push_data (hold_push_data),
    .full      (hold_full),
    .pop       (hold_pop),
    .pop_data  (hold_head),
    .empty     (hold_empty),
    .count     (hold_count)
  );

  // Replay register
  // The head of the hold buffer moves here once its root is resolved, so
  // the accept logic below sees a register and a precomputed slice.
  logic                  replay_valid;
  held_t                 replay_item;
  logic [1:0]            replay_slice;
  logic                  replay_go;

  assign hold_pop = !replay_valid && !hold_empty && (entry_state[hold_head.entry] != ENTRY_PENDING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_item  <= '0;
      replay_slice <= '0;
    end else if (hold_pop) begin
      replay_valid <= 1'b1;
      replay_item  <= hold_head;
      replay_slice <= slice_of(root_of(hold_head.coord));
    end else if (replay_go) begin
      replay_valid <= 1'b0;
    end
  end

  // ====================================================================
  // Front end input queue
  // ====================================================================

  // Keys from the front end enter a two-entry queue, so fe_ready comes from
  // a register and the accept logic below starts from registers.
  typedef struct packed {
    logic [KEY_BITS-1:0] coord;
    logic                eof;
    logic                frame;
    logic [1:0]          slice;
  } front_t;

  front_t                front_push;
  front_t                front;
  logic                  front_valid;
  logic                  front_empty;
  logic                  front_full;
  logic [1:0]            front_count;
  logic                  front_take;

  assign front_push  = '{coord: fe_coord, eof: fe_eof, frame: fe_frame, slice: slice_of(root_of(fe_coord))};
  assign fe_ready    = rst_n && !front_full;
  assign front_valid = front_count != 2'd0;

  oba_fifo #(
    .WIDTH ($bits(front_t)),
    .DEPTH (2)
  ) u_front (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fe_valid),
    .push_data (front_push),
    .full      (front_full),
    .pop       (front_take),
    .pop_data  (front),
    .empty     (front_empty),
    .count     (front_count)
  );

  // ====================================================================
  // Eviction command
  // ====================================================================

  logic                  evict_command_valid;
  logic [KEY_BITS-1:0]   evict_command_key;
  logic                  evict_in_flight;
  logic                  evict_ready;
  logic                  evict_go;
  logic                  p2_evict_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_command_valid <= 1'b0;
      evict_command_key   <= '0;
    end else if (evict_request && !evict_command_valid) begin
      evict_command_valid <= 1'b1;
      evict_command_key   <= evict_key;
    end else if (evict_go) begin
      evict_command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_in_flight <= 1'b0;
    end else if (evict_go) begin
      evict_in_flight <= 1'b1;
    end else if (p2_evict_miss || eviction_done) begin
      evict_in_flight <= 1'b0;
    end
  end

  assign evict_ready = evict_command_valid && !evict_in_flight && !quarantine_full;
  assign evict_busy  = evict_command_valid || evict_in_flight || quarantine_full;
  assign evict_active = evict_command_valid || evict_in_flight;

  // ====================================================================
  // Frame state
  // ====================================================================

  logic                  marker_seen;
  logic [COUNT_BITS-1:0] in_flight [2];
  logic                  front_open_ok;

  assign front_open_ok = !frame_open || !marker_seen;

  // ====================================================================
  // Accept
  // ====================================================================

  // Replays of held keys come first, then an eviction, then the front end.
  // A replay needs no hold or table reservation, because its root entry is
  // resolved and stays allocated until the replay has left the pipeline.
  logic                  front_ready;
  logic                  front_key_take;
  logic                  new_room;
  logic [1:0]            evict_slice;
  logic                  accept_new;
  logic [1:0]            accept_slice;

  assign evict_slice = slice_of(root_of(evict_command_key));
  assign new_room    = (hold_credit != '0) && (entry_credit != '0);

  assign replay_go = enable && replay_valid && p0_free && (slice_credit[replay_slice] != '0);
  assign evict_go  = enable && !replay_valid && evict_ready && p0_free && new_room
                     && (slice_credit[evict_slice] != '0);
  assign front_ready = enable && !replay_valid && !evict_ready && front_open_ok
                       && (front.eof || (p0_free && new_room && (slice_credit[front.slice] != '0)));

  assign front_take     = front_valid && front_ready;
  assign front_key_take = front_take && !front.eof;

  assign accept_new   = evict_go || front_key_take;
  assign accept_slice = replay_go ? replay_slice : (evict_go ? evict_slice : front.slice);

  // ====================================================================
  // Stage 0: root table read
  // ====================================================================

  logic                  store_port;
  logic [ROOT_BITS-1:0]  p0_root;

  assign p0_root    = root_of(p0_item.coord);
  assign p0_advance = p0_valid && !fill_active && (p0_item.replay || !store_port);
  assign p0_free    = !p0_valid || p0_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else if (p0_free) begin
      p0_valid <= replay_go || evict_go || front_key_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_item <= '0;
    end else if (p0_free) begin
      if (replay_go) begin
        p0_item <= '{coord: replay_item.coord, frame: replay_item.frame, evict: replay_item.evict,
                     replay: 1'b1, entry: replay_item.entry};
      end else if (evict_go) begin
        p0_item <= '{coord: evict_command_key, frame: 1'b0, evict: 1'b1, replay: 1'b0, entry: '0};
      end else if (front_key_take) begin
        p0_item <= '{coord: front.coord, frame: front.frame, evict: 1'b0, replay: 1'b0, entry: '0};
      end
    end
  end

  // ====================================================================
  // Stage 1: read data and table compare
  // ====================================================================

  logic [ROOT_BITS-1:0]  p1_root;
  logic [ENTRIES-1:0]    p1_match;
  logic [15:0]           p1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_item  <= '0;
    end else begin
      p1_valid <= p0_advance;
      if (p0_advance) begin
        p1_item <= p0_item;
      end
    end
  end

  assign p1_root = root_of(p1_item.coord);
  assign p1_half = p1_root[0] ? root_rdata[31:16] : root_rdata[15:0];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      p1_match[i] = (entry_state[i] != ENTRY_FREE) && (entry_root[i] == p1_root);
    end
  end

  // The item ahead may create an entry for the same root in this cycle,
  // which the compare above cannot see yet. A store to the item's word in
  // this cycle also replaces the sibling half that the item read.
  logic                  store_active;
  logic [ROOT_BITS-1:0]  store_root;
  logic [31:0]           store_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid         <= 1'b0;
      p2_item          <= '0;
      p2_match         <= '0;
      p2_ahead         <= 1'b0;
      p2_macro_valid   <= 1'b0;
      p2_macro_pointer <= '0;
      p2_sibling       <= '0;
    end else begin
      p2_valid <= p1_valid;
      if (p1_valid) begin
        p2_item          <= p1_item;
        p2_match         <= p1_item.replay ? ENTRIES'(1) << p1_item.entry : p1_match;
        p2_ahead         <= !p1_item.replay && p2_valid && (p2_root == p1_root);
        p2_macro_valid   <= p1_half[15];
        p2_macro_pointer <= p1_half[NODE_BITS-1:0];
        if (store_active && (store_root[8:1] == p1_root[8:1])) begin
          p2_sibling <= sibling_half(store_wdata, p1_root[0]);
        end else begin
          p2_sibling <= sibling_half(root_rdata, p1_root[0]);
        end
      end
    end
  end

  // ====================================================================
  // Stage 2: decision
  // ====================================================================

  logic                  created_last;
  logic [ENTRY_BITS-1:0] created_index;
  logic [ENTRIES-1:0]    match_vector;
  logic [ENTRY_BITS-1:0] match_index;
  logic                  match_any;
  entry_state_t          match_state;
  logic [NODE_BITS-1:0]  match_pointer;
  logic                  p2_pending;
  logic                  p2_written;
  logic                  p2_failed;
  logic                  p2_absent;
  logic                  p2_to_slice;
  logic                  p2_to_hold;
  logic                  p2_create;
  logic                  p2_drop;
  logic [NODE_BITS-1:0]  p2_pointer;
  logic [1:0]            p2_slice;
  logic [ENTRY_BITS-1:0] free_index;
  logic [SLICES-1:0]     link_push;
  logic [LINK_WIDTH-1:0] link_push_data;

  always_comb begin
    match_vector = p2_match;
    if (p2_ahead && created_last) begin
      match_vector[created_index] = 1'b1;
    end
  end

  // The match vector is one-hot, so state and pointer are selected by AND-OR
  always_comb begin
    match_index   = '0;
    match_state   = ENTRY_FREE;
    match_pointer = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (match_vector[i]) begin
        match_index = ENTRY_BITS'(i);
      end
      match_state   = entry_state_t'(match_state | (entry_state[i] & {2{match_vector[i]}}));
      match_pointer = match_pointer | (entry_pointer[i] & {NODE_BITS{match_vector[i]}});
    end
  end

  // An entry matched in stage 1 may have been released since. Its word was
  // then stored before this item's read, so the macro data is current.
  assign match_any = match_state != ENTRY_FREE;

  assign p2_pending  = match_any && (match_state == ENTRY_PENDING);
  assign p2_written  = match_any && (match_state == ENTRY_WRITTEN);
  assign p2_failed   = match_any && (match_state == ENTRY_FAILED);
  assign p2_absent   = !match_any && !p2_macro_valid;
  assign p2_pointer  = p2_written ? match_pointer : p2_macro_pointer;
  assign p2_root     = root_of(p2_item.coord);
  assign p2_slice    = slice_of(p2_root);

  assign p2_to_hold    = p2_valid && p2_pending;
  assign p2_create     = p2_valid && p2_absent && !p2_item.evict;
  assign p2_to_slice   = p2_valid && !p2_pending && !p2_failed && !(p2_absent && p2_item.evict);
  assign p2_drop       = p2_valid && p2_failed && !p2_item.evict;
  assign p2_evict_miss = p2_valid && p2_item.evict && (p2_failed || p2_absent);

  // Held keys pass one register on their way to the hold buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_push      <= 1'b0;
      hold_push_data <= '0;
    end else begin
      hold_push <= p2_to_hold;
      if (p2_to_hold) begin
        hold_push_data <= '{coord: p2_item.coord, frame: p2_item.frame, evict: p2_item.evict,
                            entry: match_index};
      end
    end
  end

  // Keys for the slices pass one register on their way to the link queues.
  // A reservation comes back five cycles after it was made, so one slice
  // alone can take four keys in five cycles, more than a slice sustains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_push      <= '0;
      link_push_data <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        link_push[s] <= p2_to_slice && (p2_slice == 2'(s));
      end
      if (p2_to_slice) begin
        link_push_data <= {p2_item.coord, p2_create ? '0 : p2_pointer, p2_create,
                           p2_item.evict, p2_item.frame};
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_FREE) begin
        free_index = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      created_last  <= 1'b0;
      created_index <= '0;
    end else begin
      created_last  <= p2_create;
      created_index <= free_index;
    end
  end

  // A held key never meets a pending entry again, and a new entry has room
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(p2_valid && p2_item.replay && p2_pending));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(p2_create && entry_state[free_index] != ENTRY_FREE));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hold_push && hold_full));

  // ====================================================================
  // Root table store
  // ====================================================================

  // Each entry keeps the sibling half of its word, taken from the lookup
  // that created it and replaced by every later store to that word. A root
  // word is therefore written in one cycle, without a read before it.
  logic                  store_pending;
  logic [ENTRY_BITS-1:0] store_index;
  logic [ENTRIES-1:0]    store_needed;
  logic [ENTRIES-1:0]    store_left;
  logic [ENTRY_BITS-1:0] store_next;
  logic [15:0]           store_half;
  logic [NODE_BITS:0]    store_sibling;

  // Candidate for the next store, without the entry written in this cycle
  always_comb begin
    store_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      store_needed[i] = (entry_state[i] == ENTRY_WRITTEN) && !entry_stored[i];
      store_left[i]   = store_needed[i] && !(store_active && (store_index == ENTRY_BITS'(i)));
      if (store_left[i]) begin
        store_next = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_index   <= '0;
    end else begin
      store_pending <= store_left != '0;
      store_index   <= store_next;
    end
  end

  // A store takes the port in a cycle that no lookup needs, or at once when
  // the table runs short of free entries.
  assign store_active  = store_pending && !fill_active
                         && (!p0_valid || p0_item.replay || (entry_credit < 5'(STORE_FORCE)));
  assign store_root    = entry_root[store_index];
  assign store_half    = {1'b1, 5'b00000, entry_pointer[store_index]};
  assign store_sibling = entry_sibling[store_index];
  assign store_wdata   = store_root[0] ? {store_half, store_sibling[NODE_BITS], 5'b00000, store_sibling[NODE_BITS-1:0]}
                                       : {store_sibling[NODE_BITS], 5'b00000, store_sibling[NODE_BITS-1:0], store_half};
  assign store_port    = store_active;

  // ====================================================================
  // Root table macro
  // ====================================================================

  always_comb begin
    root_ce    = 1'b0;
    root_we    = 1'b0;
    root_addr  = '0;
    root_wdata = '0;
    if (fill_active) begin
      root_ce   = (fill_index[10:8] == 3'd0);
      root_we   = 1'b1;
      root_addr = fill_index[7:0];
    end else if (store_active) begin
      root_ce    = 1'b1;
      root_we    = 1'b1;
      root_addr  = store_root[8:1];
      root_wdata = store_wdata;
    end else if (p0_valid && !p0_item.replay) begin
      root_ce   = 1'b1;
      root_addr = p0_root[8:1];
    end
  end

  oba_sram_256x32 u_root_table (
    .clk     (clk),
    .ce      (root_ce),
    .we      (root_we),
    .addr    (root_addr),
    .wdata   (root_wdata),
    .rdata   (root_rdata),
    .scan_en (scan_en),
    .bist    (root_bist)
  );

  // ====================================================================
  // Register table
  // ====================================================================

  logic                  root_valid_in [SLICES];
  logic                  root_fail_in  [SLICES];
  logic [ROOT_BITS-1:0]  root_index_in [SLICES];
  logic [NODE_BITS-1:0]  root_ptr_in   [SLICES];
  logic [ENTRIES-1:0]    answer;
  logic [ENTRIES-1:0]    free_ready;
  logic [ENTRY_BITS-1:0] release_index;
  logic                  release_any;

  // Root link input registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        root_valid_in[s] <= 1'b0;
        root_fail_in[s]  <= 1'b0;
        root_index_in[s] <= '0;
        root_ptr_in[s]   <= '0;
      end else begin
        root_valid_in[s] <= root_valid[s];
        if (root_valid[s]) begin
          root_fail_in[s]  <= root_fail[s];
          root_index_in[s] <= root_index[s];
          root_ptr_in[s]   <= root_ptr[s];
        end
      end
    end
  end

  // One resolved entry is released per cycle. The store holds the port in
  // its write cycle, so a lookup that read the word before the store is in
  // stage 2 by the cycle after it, while the entry still stands.
  always_comb begin
    release_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      free_ready[i] = ((entry_state[i] == ENTRY_WRITTEN && entry_stored[i]) || entry_state[i] == ENTRY_FAILED)
                      && (entry_holds[i] == '0);
      if (free_ready[i]) begin
        release_index = ENTRY_BITS'(i);
      end
    end
  end

  assign release_any = (free_ready != '0);

  // Each root belongs to one slice, so an entry only looks at its own slice's answer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      answer[i] = (entry_state[i] == ENTRY_PENDING) && root_valid_in[entry_slice[i]]
                  && (root_index_in[entry_slice[i]] == entry_root[i]);
    end
  end

  // The stored flag is cleared on release, so a new entry starts clean
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        entry_state[i]   <= ENTRY_FREE;
        entry_root[i]    <= '0;
        entry_slice[i]   <= '0;
        entry_pointer[i] <= '0;
        entry_sibling[i] <= '0;
        entry_stored[i]  <= 1'b0;
        entry_holds[i]   <= '0;
      end else begin
        // Root link answer
        if (answer[i]) begin
          entry_state[i]   <= root_fail_in[entry_slice[i]] ? ENTRY_FAILED : ENTRY_WRITTEN;
          entry_pointer[i] <= root_ptr_in[entry_slice[i]];
        end

        // Stored to the macro, and the sibling's copy of the word follows
        if (store_active && (store_index == ENTRY_BITS'(i))) begin
          entry_stored[i] <= 1'b1;
        end
        if (store_active && (entry_root[i][8:1] == store_root[8:1])) begin
          entry_sibling[i] <= sibling_half(store_wdata, entry_root[i][0]);
        end

        // Held and replayed keys
        if (hold_push && (hold_push_data.entry == ENTRY_BITS'(i))) begin
          entry_holds[i] <= entry_holds[i] + 1'b1;
        end else if (p2_valid && p2_item.replay && (p2_item.entry == ENTRY_BITS'(i))) begin
          entry_holds[i] <= entry_holds[i] - 1'b1;
        end

        // New pending root
        if (p2_create && (free_index == ENTRY_BITS'(i))) begin
          entry_state[i] <= ENTRY_PENDING;
          entry_root[i]  <= p2_root;
          entry_slice[i] <= p2_slice;
          if (store_active && (store_root[8:1] == p2_root[8:1])) begin
            entry_sibling[i] <= sibling_half(store_wdata, p2_root[0]);
          end else begin
            entry_sibling[i] <= p2_sibling;
          end
        end

        // Release
        if (release_any && (release_index == ENTRY_BITS'(i))) begin
          entry_state[i]  <= ENTRY_FREE;
          entry_stored[i] <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Reservations
  // ====================================================================

  // Each accepted item reserves a link queue slot, a hold slot and a table
  // entry, so that no stage after the macro read ever stalls.
  logic                  link_released [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        slice_credit[s] <= 3'(LINK_DEPTH);
      end else begin
        slice_credit[s] <= slice_credit[s]
                           - 3'((replay_go || accept_new) && (accept_slice == 2'(s)))
                           + 3'(p2_valid && !p2_to_slice && (p2_slice == 2'(s)))
                           + 3'(link_released[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_credit  <= 5'(HOLD_DEPTH);
      entry_credit <= 5'(ENTRIES);
    end else begin
      hold_credit  <= hold_credit - 5'(accept_new)
                      + 5'(p2_valid && !p2_item.replay && !p2_to_hold)
                      + 5'(hold_pop);
      entry_credit <= entry_credit - 5'(accept_new)
                      + 5'(p2_valid && !p2_item.replay && !p2_create)
                      + 5'(release_any);
    end
  end

  // ====================================================================
  // Key links
  // ====================================================================

  logic [SLICES-1:0] link_empty;
  logic [2:0]        link_queued [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic [LINK_WIDTH-1:0] link_data;

    oba_dispatch_link #(
      .WIDTH (LINK_WIDTH),
      .DEPTH (LINK_DEPTH)
    ) u_link (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (link_push[s]),
      .push_data  (link_push_data),
      .released   (link_released[s]),
      .empty      (link_empty[s]),
      .queued     (link_queued[s]),
      .link_valid (key_valid[s]),
      .link_ready (key_ready[s]),
      .link_data  (link_data)
    );

    assign {key_coord[s], key_root_ptr[s], key_alloc_root[s], key_evict[s], key_frame[s]} = link_data;

    // Reserved and queued keys never exceed the queue
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 4'(slice_credit[s]) + 4'(link_queued[s]) <= 4'(LINK_DEPTH));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) 6'(hold_credit) + 6'(hold_count) <= 6'(HOLD_DEPTH));

  // ====================================================================
  // Frames and in-flight counts
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      frame_parity <= 1'b0;
      next_parity  <= 1'b0;
      marker_seen  <= 1'b0;
    end else if (close_done) begin
      frame_open  <= 1'b0;
      marker_seen <= 1'b0;
    end else if (front_take) begin
      if (!frame_open) begin
        frame_open   <= 1'b1;
        frame_parity <= front.frame;
        next_parity  <= !front.frame;
      end
      if (front.eof) begin
        marker_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        in_flight[p] <= '0;
      end else begin
        in_flight[p] <= in_flight[p]
                        + COUNT_BITS'(front_key_take && (front.frame == 1'(p)))
                        - COUNT_BITS'(result_done && (result_frame == 1'(p)))
                        - COUNT_BITS'(p2_drop && (p2_item.frame == 1'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_request <= 1'b0;
    end else begin
      close_request <= frame_open && marker_seen && !close_done && (in_flight[frame_parity] == '0);
    end
  end

  // Keys of one frame arrive with one parity
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(front_take && frame_open && (front.frame != frame_parity)));

  // ====================================================================
  // Events and idle
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_taken   <= 1'b0;
      key_dropped <= 1'b0;
      evict_miss  <= 1'b0;
      idle        <= 1'b0;
    end else begin
      key_taken   <= front_key_take;
      key_dropped <= p2_drop;
      evict_miss  <= p2_evict_miss;
      idle        <= front_empty && !p0_valid && !p1_valid && !p2_valid && !hold_push && hold_empty && !replay_valid
                     && (link_push == '0) && (link_empty == '1)
                     && !evict_command_valid && !evict_in_flight
                     && !store_pending && (store_needed == '0)
                     && !frame_open && (in_flight[0] == '0) && (in_flight[1] == '0);
    end
  end

endmodule
