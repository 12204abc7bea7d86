// ----------------------------------------------------------------------
// oba_result_merge.sv    Result merge, repeat filter and visible list
// ----------------------------------------------------------------------

module oba_result_merge
  import oba_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Slice result links
  input  logic [SLICES-1:0]                     res_valid,
  output logic [SLICES-1:0]                     res_ready,
  input  logic [SLICES-1:0][BRICK_BITS-1:0]     res_brick,
  input  logic [SLICES-1:0]                     res_new,
  input  logic [SLICES-1:0]                     res_frame,
  input  logic [SLICES-1:0]                     res_drop,
  input  logic [SLICES-1:0]                     res_evicted,

  // Visited bitmap
  output logic                                  bitmap_valid,
  output logic                                  bitmap_parity,
  output logic [BRICK_BITS-1:0]                 bitmap_id,
  output logic                                  bitmap_take,
  input  logic                                  bitmap_decided,
  input  logic                                  bitmap_seen,

  // Frames
  output logic                                  result_done,
  output logic                                  result_frame,
  input  logic                                  close_request,
  output logic                                  close_done,

  // Evictions
  output logic                                  evicted_valid,
  output logic [BRICK_BITS-1:0]                 evicted_id,
  output logic                                  eviction_done,
  output logic                                  evict_miss,

  // Events and state
  output logic                                  entry_sent,
  output logic                                  key_dropped,
  output logic                                  frame_closed,
  output logic                                  idle,

  // Visible list
  output logic [63:0]                           vis_tdata,
  output logic [7:0]                            vis_tkeep,
  output logic                                  vis_tvalid,
  input  logic                                  vis_tready,
  output logic                                  vis_tlast
);

  typedef struct packed {
    logic [BRICK_BITS-1:0] brick;
    logic                  is_new;
    logic                  frame;
    logic                  drop;
    logic                  evicted;
  } result_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  // ====================================================================
  // Link inputs
  // ====================================================================

  logic [SLICES-1:0] head_valid;
  result_t           head_data [SLICES];
  logic [SLICES-1:0] input_empty;
  logic [SLICES-1:0] pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    oba_merge_input #(
      .WIDTH ($bits(result_t))
    ) u_input (
      .clk        (clk),
      .rst_n      (rst_n),
      .res_valid  (res_valid[s]),
      .res_ready  (res_ready[s]),
      .res_data   ({res_brick[s], res_new[s], res_frame[s], res_drop[s], res_evicted[s]}),
      .pop        (pop[s]),
      .head_valid (head_valid[s]),
      .head_data  (head_data[s]),
      .empty      (input_empty[s])
    );
  end

  // ====================================================================
  // Round robin
  // ====================================================================

  // The chosen result passes a two-entry queue, so the arbiter does not
  // wait for the bitmap answer of the result ahead of it.
  logic [1:0] round_robin;
  logic [1:0] chosen;
  logic       chosen_valid;
  logic       selected_full;
  logic       selected_empty;
  logic [1:0] selected_count;
  result_t    selected;
  logic       current_valid;
  result_t    current;
  logic       current_free;
  logic       current_done;
  logic       current_load;

  always_comb begin
    chosen = round_robin;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (head_valid[2'(round_robin + 2'(k))]) begin
        chosen = 2'(round_robin + 2'(k));
      end
    end
  end

  assign chosen_valid = (head_valid != '0) && !selected_full;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop[s] = chosen_valid && (chosen == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (chosen_valid) begin
      round_robin <= chosen + 1'b1;
    end
  end

  oba_fifo #(
    .WIDTH ($bits(result_t)),
    .DEPTH (2)
  ) u_selected (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (chosen_valid),
    .push_data (head_data[chosen]),
    .full      (selected_full),
    .pop       (current_load),
    .pop_data  (selected),
    .empty     (selected_empty),
    .count     (selected_count)
  );

  assign current_free = !current_valid || current_done;
  assign current_load = current_free && !selected_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current       <= '0;
    end else if (current_free) begin
      current_valid <= !selected_empty;
      if (!selected_empty) begin
        current <= selected;
      end
    end
  end

  // ====================================================================
  // Repeat filter
  // ====================================================================

  logic pack_ready;
  logic listed;
  logic insert;

  assign listed        = current_valid && !current.evicted && !current.drop;
  assign bitmap_valid  = listed;
  assign bitmap_parity = current.frame;
  assign bitmap_id     = current.brick;
  assign bitmap_take   = pack_ready;

  assign current_done = current_valid && (current.evicted || current.drop || bitmap_decided);
  assign insert       = listed && bitmap_decided && !bitmap_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done   <= 1'b0;
      result_frame  <= 1'b0;
      key_dropped   <= 1'b0;
      evicted_valid <= 1'b0;
      evicted_id    <= '0;
      eviction_done <= 1'b0;
      evict_miss    <= 1'b0;
      entry_sent    <= 1'b0;
    end else begin
      result_done   <= current_done && !current.evicted;
      result_frame  <= current.frame;
      key_dropped   <= current_done && !current.evicted && current.drop;
      evicted_valid <= current_done && current.evicted && !current.drop;
      evicted_id    <= current.brick;
      eviction_done <= current_done && current.evicted;
      evict_miss    <= current_done && current.evicted && current.drop;
      entry_sent    <= insert;
    end
  end

  // ====================================================================
  // Packing
  // ====================================================================

  // A full pack is held until the next entry or the frame close, so the
  // frame's last data beat can still carry TLAST.
  logic [3:0][15:0] pack_entries;
  logic [2:0]       pack_count;
  logic [15:0]      entry;
  logic             skid_valid;
  logic             push;
  beat_t            push_beat;
  logic             close_go;
  logic [7:0]       pack_keep;

  assign entry      = {current.is_new, 2'b00, current.brick};
  assign pack_ready = !((pack_count == 3'd4) && skid_valid);
  assign close_go   = close_request && !skid_valid;
  assign close_done = close_go;

  always_comb begin
    case (pack_count)
      3'd0:    pack_keep = 8'h00;
      3'd1:    pack_keep = 8'h03;
      3'd2:    pack_keep = 8'h0f;
      3'd3:    pack_keep = 8'h3f;
      default: pack_keep = 8'hff;
    endcase
  end

  assign push      = close_go || (insert && (pack_count == 3'd4));
  assign push_beat = '{data: pack_entries, keep: pack_keep, last: close_go};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_entries <= '0;
      pack_count   <= '0;
    end else if (close_go) begin
      pack_entries <= '0;
      pack_count   <= '0;
    end else if (insert) begin
      if (pack_count == 3'd4) begin
        pack_entries <= {48'd0, entry};
        pack_count   <= 3'd1;
      end else begin
        pack_entries[pack_count[1:0]] <= entry;
        pack_count                    <= pack_count + 1'b1;
      end
    end
  end

  // The frame is drained before the close is requested
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(close_go && (current_valid && !current.evicted)));

  // ====================================================================
  // Output register and skid
  // ====================================================================

  beat_t skid;
  logic  out_free;

  assign out_free = !vis_tvalid || vis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vis_tvalid <= 1'b0;
      vis_tdata  <= '0;
      vis_tkeep  <= '0;
      vis_tlast  <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        vis_tvalid <= 1'b1;
        {vis_tdata, vis_tkeep, vis_tlast} <= skid;
      end else if (push) begin
        vis_tvalid <= 1'b1;
        {vis_tdata, vis_tkeep, vis_tlast} <= push_beat;
      end else begin
        vis_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid       <= '0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid       <= push_beat;
    end
  end

  // A beat is pushed only while the skid register is free
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && skid_valid));

  // ====================================================================
  // Frame close and idle
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_closed <= 1'b0;
      idle         <= 1'b0;
    end else begin
      frame_closed <= close_go;
      idle         <= !current_valid && (selected_count == 2'd0) && (input_empty == '1) && (pack_count == '0)
                      && !vis_tvalid && !skid_valid;
    end
  end

endmodule
