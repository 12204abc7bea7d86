// ----------------------------------------------------------------------
// oba_brick_free_list.sv    Brick ID free list, credits and grants
// ----------------------------------------------------------------------

module oba_brick_free_list
  import oba_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  enable,

  // Initialization
  input  logic                                  fill_active,
  input  logic [10:0]                           fill_index,

  // Evicted IDs
  input  logic                                  evicted_valid,
  input  logic [BRICK_BITS-1:0]                 evicted_id,
  input  logic                                  frame_open,
  input  logic                                  frame_close,
  output logic                                  quarantine_full,
  output logic                                  id_returned,
  output logic [BRICK_BITS-1:0]                 free_ids,

  // Slice brick links
  input  logic [SLICES-1:0]                     brick_credit,
  output logic [SLICES-1:0]                     brick_gnt_valid,
  output logic [SLICES-1:0][BRICK_BITS-1:0]     brick_gnt_id,
  output logic [SLICES-1:0]                     brick_empty,

  // Free list test port
  input  sram_bist_t                            free_bist,
  output logic [38:0]                           free_rdata
);

  localparam int WORDS = 2048;

  // ====================================================================
  // Quarantine
  // ====================================================================

  logic                  push;
  logic [BRICK_BITS-1:0] push_id;

  oba_brick_quarantine u_quarantine (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (evicted_valid),
    .push_id       (evicted_id),
    .full          (quarantine_full),
    .frame_open    (frame_open),
    .frame_close   (frame_close),
    .release_valid (push),
    .release_id    (push_id)
  );

  // ====================================================================
  // Declarations
  // ====================================================================

  // Tail word being packed, words in the macro, the word read ahead, and
  // the head word that grants are taken from
  logic [2:0][BRICK_BITS-1:0] tail_ids;
  logic [1:0]                 tail_count;
  logic [10:0]                read_address;
  logic [10:0]                write_address;
  logic [11:0]                word_count;
  logic                       read_pending;
  logic                       ahead_valid;
  logic [2:0][BRICK_BITS-1:0] ahead_ids;
  logic [2:0][BRICK_BITS-1:0] head_ids;
  logic [1:0]                 head_count;

  logic                       bypass;
  logic                       write_tail;
  logic                       issue_read;
  logic                       head_take_ahead;
  logic                       grant;
  logic [1:0]                 grant_slice;
  logic                       fill_last;

  // ====================================================================
  // Credits and grant choice
  // ====================================================================

  logic [1:0]        credit [SLICES];
  logic [SLICES-1:0] credit_in;
  logic [SLICES-1:0] eligible;
  logic [1:0]        round_robin;
  logic [SLICES-1:0] grant_to;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= brick_credit;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s] = (credit[s] != 2'd0);
    end
  end

  always_comb begin
    grant_slice = round_robin;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (eligible[2'(round_robin + 2'(k))]) begin
        grant_slice = 2'(round_robin + 2'(k));
      end
    end
  end

  assign grant = enable && !fill_active && (head_count != 2'd0) && (eligible != '0);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant_to[s] = grant && (grant_slice == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (grant) begin
      round_robin <= grant_slice + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit[s] <= 2'd3;
      end else begin
        credit[s] <= credit[s] + 2'(credit_in[s]) - 2'(grant_to[s]);
      end
    end
  end

  // A slice holds at most three IDs and never returns more credits than it had
  for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_in[s] && !grant_to[s] && credit[s] == 2'd3));
  end

  // ====================================================================
  // Word movement
  // ====================================================================

  // A partial tail word goes straight to the head when nothing else is left,
  // so the last returned IDs can be granted without waiting for two more.
  assign fill_last       = fill_active && (fill_index == 11'(WORDS - 1));
  assign bypass          = !fill_active && (word_count == '0) && !ahead_valid && !read_pending
                           && (head_count == 2'd0) && (tail_count != 2'd0);
  assign write_tail      = !fill_active && (tail_count == 2'd3) && !bypass;
  assign head_take_ahead = ahead_valid && ((head_count == 2'd0) || ((head_count == 2'd1) && grant));
  assign issue_read      = !fill_active && !write_tail && (word_count != '0) && !read_pending
                           && (!ahead_valid || head_take_ahead);

  // Tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_ids   <= '0;
      tail_count <= '0;
    end else if (bypass || write_tail) begin
      tail_ids[0] <= push_id;
      tail_count  <= push ? 2'd1 : 2'd0;
    end else if (push) begin
      tail_ids[tail_count] <= push_id;
      tail_count           <= tail_count + 1'b1;
    end
  end

  // Both counts are formed ahead of the read decision, which comes late
  // from the grant choice.
  logic [11:0] word_count_up;
  logic [11:0] word_count_down;

  assign word_count_up   = word_count + 12'(write_tail);
  assign word_count_down = word_count_up - 1'b1;

  // Macro pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address  <= '0;
      write_address <= '0;
      word_count    <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= issue_read;
      if (fill_last) begin
        read_address  <= '0;
        write_address <= '0;
        word_count    <= 12'(WORDS);
      end else begin
        if (issue_read) begin
          read_address <= read_address + 1'b1;
        end
        if (write_tail) begin
          write_address <= write_address + 1'b1;
        end
        word_count <= issue_read ? word_count_down : word_count_up;
      end
    end
  end

  // Word read ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_ids   <= '0;
    end else if (read_pending) begin
      ahead_valid <= 1'b1;
      ahead_ids   <= free_rdata;
    end else if (head_take_ahead) begin
      ahead_valid <= 1'b0;
    end
  end

  // Head word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ids   <= '0;
      head_count <= '0;
    end else if (bypass) begin
      head_ids   <= tail_ids;
      head_count <= tail_count;
    end else if (head_take_ahead) begin
      head_ids   <= ahead_ids;
      head_count <= 2'd3;
    end else if (grant) begin
      head_ids   <= {head_ids[2], head_ids[2], head_ids[1]};
      head_count <= head_count - 1'b1;
    end
  end

  // The read ahead lands in an empty register
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_pending && ahead_valid));

  // ====================================================================
  // Free list macro
  // ====================================================================

  logic        free_ce;
  logic        free_we;
  logic [10:0] free_addr;
  logic [38:0] free_wdata;
  logic [12:0] fill_id;

  assign fill_id = {fill_index, 1'b0} + {2'b00, fill_index};

  always_comb begin
    free_ce    = 1'b0;
    free_we    = 1'b0;
    free_addr  = '0;
    free_wdata = '0;
    if (fill_active) begin
      free_ce    = 1'b1;
      free_we    = 1'b1;
      free_addr  = fill_index;
      free_wdata = {fill_id + 13'd2, fill_id + 13'd1, fill_id};
    end else if (write_tail) begin
      free_ce    = 1'b1;
      free_we    = 1'b1;
      free_addr  = write_address;
      free_wdata = tail_ids;
    end else if (issue_read) begin
      free_ce   = 1'b1;
      free_addr = read_address;
    end
  end

  oba_sram_2048x39 u_free_list (
    .clk     (clk),
    .ce      (free_ce),
    .we      (free_we),
    .addr    (free_addr),
    .wdata   (free_wdata),
    .rdata   (free_rdata),
    .scan_en (scan_en),
    .bist    (free_bist)
  );

  // ====================================================================
  // Count, grants and empty flags
  // ====================================================================

  logic [BRICK_BITS-1:0] free_next;
  logic [BRICK_BITS-1:0] free_kept;
  logic [BRICK_BITS-1:0] free_granted;
  logic                  free_next_zero;

  // Count and its zero test are formed for both grant outcomes, since the
  // grant decision comes late.
  assign free_kept      = free_ids + BRICK_BITS'(push);
  assign free_granted   = free_kept - 1'b1;
  assign free_next      = fill_last ? BRICK_BITS'(BRICK_COUNT) : (grant ? free_granted : free_kept);
  assign free_next_zero = !fill_last && (grant ? (free_granted == '0) : (free_kept == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ids    <= '0;
      id_returned <= 1'b0;
    end else begin
      free_ids    <= free_next;
      id_returned <= push;
    end
  end

  // brick_empty stays low while a grant to that slice is on its way
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        brick_gnt_valid[s] <= 1'b0;
        brick_gnt_id[s]    <= '0;
        brick_empty[s]     <= 1'b0;
      end else begin
        brick_gnt_valid[s] <= grant_to[s];
        if (grant_to[s]) begin
          brick_gnt_id[s] <= head_ids[0];
        end
        brick_empty[s] <= free_next_zero && !grant_to[s];
      end
    end
  end

endmodule
