// ----------------------------------------------------------------------
// oba_ray_front.sv    Depth input to brick keys
// ----------------------------------------------------------------------

module oba_ray_front
  import oba_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [63:0] depth_tdata,
  input  logic        depth_tvalid,
  output logic        depth_tready,
  input  logic        depth_tuser,
  input  logic        depth_tlast,

  input  config_t     cfg_pending,
  input  logic        cfg_pending_valid,
  output logic        cfg_taken,
  output logic        cfg_hold,

  input  logic        init_active,
  input  logic        stop_request,
  output logic        fe_stopped,
  input  logic [1:0]  bitmap_clean,

  output logic        key_valid,
  input  logic        key_ready,
  output logic [20:0] key_coord,
  output logic        key_eof,
  output logic        key_frame,

  output logic        frame_error_set
);

  // Slots between the sample walker and the key output. Six are in use at
  // full rate (four pipeline stages, the FIFO head and one in transit).
  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH) + 1;

  logic clear;

  assign clear = !rst_n || init_active;

  // ====================================================================
  // Active set and values derived from it
  // ====================================================================

  config_t          active;
  logic             active_valid;
  logic             settling;
  logic [2:0][17:0] column_step2;
  logic [2:0][17:0] column_step3;
  logic [2:0][17:0] column_step4;
  logic [3:0][19:0] sample_offset;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      column_step2[c] = active.dir_column[c] << 1;
      column_step4[c] = active.dir_column[c] << 2;
    end
  end

  // Sums of the set are registered, so a new set is used one cycle after
  // it is taken (settling).
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 3; c++) begin
      column_step3[c] <= active.dir_column[c] + (active.dir_column[c] << 1);
    end
    for (int k = 0; k < 4; k++) begin
      sample_offset[k] <= 20'(k) * {4'd0, active.band_step} - {4'd0, active.band};
    end
  end

  // ====================================================================
  // Input register
  // ====================================================================

  logic        input_enable;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_user;
  logic        input_last;
  logic        accept;
  logic        beat_load;
  logic        start_free;
  logic        start_taken;
  logic        start_on_pending;
  logic        frame_boundary;
  logic [10:0] port_rows_left;
  logic [10:0] port_height;

  // depth_tready depends on no input, so it meets the port budgets. After
  // a frame's last row has been taken at the port, the next beat is a
  // frame's first, and it is taken only once the bitmap of the new frame's
  // parity is clean. No beat is taken while a first beat waits for its
  // frame start, so the parity and the set of a frame are known in the
  // cycle in which its first beat is taken.
  assign depth_tready = input_enable && !input_valid && rst_n && !init_active && !stop_request
                        && !(beat_valid && beat_user) && (!frame_boundary || start_free);
  assign accept       = depth_tvalid && depth_tready;
  assign start_taken  = accept && depth_tuser;
  assign port_height  = cfg_pending_valid ? cfg_pending.image_height : active.image_height;

  // Rows of the frame taken at the port
  always_ff @(posedge core_clk) begin
    if (clear) begin
      frame_boundary <= 1'b1;
      port_rows_left <= '0;
    end else if (start_taken) begin
      frame_boundary <= depth_tlast && (port_height == 11'd1);
      port_rows_left <= port_height - 11'(depth_tlast);
    end else if (accept && depth_tlast && !frame_boundary) begin
      frame_boundary <= port_rows_left == 11'd1;
      port_rows_left <= port_rows_left - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      input_enable <= 1'b0;
      input_valid  <= 1'b0;
    end else begin
      input_enable <= !stop_request && (active_valid || cfg_pending_valid);
      input_valid  <= accept || (input_valid && !beat_load);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      input_data <= depth_tdata;
      input_user <= depth_tuser;
      input_last <= depth_tlast;
    end
  end

  // ====================================================================
  // Frame and beat control
  // ====================================================================

  typedef enum logic [1:0] {
    WAIT_START,
    OPEN,
    ENDED
  } frame_state_t;

  frame_state_t     frame_state;
  logic             eof_due;
  logic             frame_parity;
  logic             next_parity;
  logic [10:0]      rows_left;
  logic [8:0]       beats_left;
  logic [2:0][17:0] row_dir;
  logic [2:0][17:0] beat_dir;

  logic             beat_valid;
  logic [3:0][15:0] beat_depth;
  logic             beat_user;
  logic             beat_last;
  logic [3:0]       beat_remaining;
  logic             beat_release;

  logic             pixel_valid;
  logic             pixel_move;
  logic             pixel_slot_free;
  logic             pipeline_idle;

  logic [3:0]       beat_live;
  logic [1:0]       pick_index;
  logic [3:0]       pick_mask;
  logic             emit_pixel;
  logic             emit_eof;
  logic             beat_done;
  logic             short_frame;
  logic             frame_start;
  logic             discard;
  logic             stop_close;
  logic             can_start;
  logic [10:0]      start_height;
  logic [8:0]       start_width_beats;
  logic [2:0][17:0] start_origin;

  assign pixel_slot_free   = !pixel_valid || pixel_move;
  assign beat_live         = (beats_left != '0) ? beat_remaining : 4'b0000;
  assign start_height      = start_on_pending ? cfg_pending.image_height : active.image_height;
  assign start_width_beats = start_on_pending ? cfg_pending.image_width[10:2] : active.image_width[10:2];
  assign start_origin      = start_on_pending ? cfg_pending.dir_origin : active.dir_origin;
  assign start_free        = bitmap_clean[next_parity];

  // Beats already taken are worked off under a stop, frame starts included,
  // so the stop closes exactly the frames that the taken beats opened.
  assign can_start = bitmap_clean[next_parity] && (start_on_pending ? pipeline_idle : active_valid);

  // Lowest live pixel first
  always_comb begin
    pick_index = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (beat_live[p]) begin
        pick_index = 2'(p);
      end
    end
  end

  assign pick_mask = 4'b0001 << pick_index;

  // One action per cycle, the owed end-of-frame marker first
  always_comb begin
    emit_eof    = 1'b0;
    emit_pixel  = 1'b0;
    beat_done   = 1'b0;
    short_frame = 1'b0;
    frame_start = 1'b0;
    discard     = 1'b0;
    stop_close  = 1'b0;
    if (eof_due) begin
      emit_eof = pixel_slot_free;
    end else if (beat_valid && !settling) begin
      if (beat_user && (frame_state == OPEN)) begin
        short_frame = 1'b1;
      end else if (beat_user) begin
        frame_start = can_start;
      end else if (frame_state != OPEN) begin
        discard = 1'b1;
      end else if (beat_live == 4'b0000) begin
        beat_done = 1'b1;
      end else if (pixel_slot_free) begin
        emit_pixel = 1'b1;
        beat_done  = (beat_live & ~pick_mask) == 4'b0000;
      end
    end else if (!beat_valid && stop_request && (frame_state == OPEN) && !input_valid) begin
      stop_close = 1'b1;
    end
  end

  assign beat_release = beat_done || discard;
  assign beat_load    = input_valid && (!beat_valid || beat_release);
  assign cfg_taken    = frame_start && start_on_pending;

  // Set of the next frame
  // The frame uses the set that is pending in the cycle in which its beat
  // with depth_tuser is taken at the port, or the active set if none is.
  // From that cycle until the frame starts, the pending set is held: a
  // later commit waits in the configuration receiver.
  always_ff @(posedge core_clk) begin
    if (clear) begin
      start_on_pending <= 1'b0;
    end else if (start_taken) begin
      start_on_pending <= cfg_pending_valid;
    end else if (frame_start) begin
      start_on_pending <= 1'b0;
    end
  end

  assign cfg_hold = start_on_pending || (start_taken && cfg_pending_valid);

  // Beat register
  always_ff @(posedge core_clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_release) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_load) begin
      beat_depth <= input_data;
      beat_user  <= input_user;
      beat_last  <= input_last;
      for (int p = 0; p < 4; p++) begin
        beat_remaining[p] <= input_data[16*p +: 16] != 16'd0;
      end
    end else begin
      if (frame_start) begin
        beat_user <= 1'b0;
      end
      if (emit_pixel) begin
        beat_remaining <= beat_remaining & ~pick_mask;
      end
    end
  end

  // Frame state
  always_ff @(posedge core_clk) begin
    if (clear) begin
      frame_state     <= WAIT_START;
      eof_due         <= 1'b0;
      frame_parity    <= 1'b0;
      next_parity     <= 1'b0;
      settling        <= 1'b0;
      frame_error_set <= 1'b0;
    end else begin
      settling        <= 1'b0;
      frame_error_set <= short_frame || (discard && (frame_state == ENDED));

      if (emit_eof) begin
        eof_due <= 1'b0;
      end

      if (short_frame || stop_close) begin
        eof_due     <= 1'b1;
        frame_state <= WAIT_START;
      end

      if (frame_start) begin
        frame_state  <= OPEN;
        frame_parity <= next_parity;
        next_parity  <= !next_parity;
        if (start_on_pending) begin
          settling <= 1'b1;
        end
      end

      if (beat_done && beat_last && (rows_left <= 11'd1)) begin
        eof_due     <= 1'b1;
        frame_state <= ENDED;
      end
    end
  end

  // The active set survives initialization, which only clears frame state
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active       <= '0;
      active_valid <= 1'b0;
    end else if (cfg_taken) begin
      active       <= cfg_pending;
      active_valid <= 1'b1;
    end
  end

  // Row and beat position
  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      rows_left  <= start_height;
      beats_left <= start_width_beats;
      row_dir    <= start_origin;
      beat_dir   <= start_origin;
    end else if (beat_done && beat_last) begin
      rows_left  <= rows_left - 1'b1;
      beats_left <= active.image_width[10:2];
      for (int c = 0; c < 3; c++) begin
        row_dir[c]  <= row_dir[c] + active.dir_row[c];
        beat_dir[c] <= row_dir[c] + active.dir_row[c];
      end
    end else if (beat_done) begin
      if (beats_left != '0) begin
        beats_left <= beats_left - 1'b1;
      end
      for (int c = 0; c < 3; c++) begin
        beat_dir[c] <= beat_dir[c] + column_step4[c];
      end
    end
  end

  // ====================================================================
  // Pixel stage
  // ====================================================================

  logic             pixel_eof;
  logic             pixel_frame;
  logic [15:0]      pixel_depth;
  logic [2:0][17:0] pixel_dir;
  logic [2:0][17:0] pick_step;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unique case (pick_index)
        2'd0:    pick_step[c] = '0;
        2'd1:    pick_step[c] = active.dir_column[c];
        2'd2:    pick_step[c] = column_step2[c];
        default: pick_step[c] = column_step3[c];
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear) begin
      pixel_valid <= 1'b0;
    end else if (emit_pixel || emit_eof) begin
      pixel_valid <= 1'b1;
    end else if (pixel_move) begin
      pixel_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (emit_pixel || emit_eof) begin
      pixel_eof   <= emit_eof;
      pixel_frame <= frame_parity;
      pixel_depth <= beat_depth[pick_index];
      for (int c = 0; c < 3; c++) begin
        pixel_dir[c] <= beat_dir[c] + pick_step[c];
      end
    end
  end

  // ====================================================================
  // Band samples
  // ====================================================================

  logic             sample_valid;
  logic             sample_eof;
  logic             sample_frame;
  logic [3:0][15:0] sample_value;
  logic [3:0]       sample_mask;
  logic [2:0][17:0] sample_dir;
  logic [3:0][19:0] band_sample;
  logic [3:0]       band_valid;
  logic             sample_release;

  // A sample gives a key only for 0 < s <= 65535
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      band_sample[k] = {4'd0, pixel_depth} + sample_offset[k];
      band_valid[k]  = !pixel_eof && (band_sample[k][19:16] == 4'd0) && (band_sample[k][15:0] != 16'd0);
    end
  end

  assign pixel_move = pixel_valid && (!sample_valid || sample_release);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
    end else if (pixel_move) begin
      sample_valid <= 1'b1;
    end else if (sample_release) begin
      sample_valid <= 1'b0;
    end
  end

  // ====================================================================
  // Sample walker
  // ====================================================================

  logic       room;
  logic [1:0] walk_index;
  logic [3:0] walk_rest;
  logic       walk_emit;

  always_comb begin
    walk_index = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (sample_mask[k]) begin
        walk_index = 2'(k);
      end
    end
  end

  assign walk_rest      = sample_mask & ~(4'b0001 << walk_index);
  assign walk_emit      = sample_valid && room && (sample_eof || (sample_mask != 4'b0000));
  assign sample_release = sample_valid
                          && ((!sample_eof && (sample_mask == 4'b0000))
                              || (walk_emit && (sample_eof || (walk_rest == 4'b0000))));

  always_ff @(posedge core_clk) begin
    if (pixel_move) begin
      sample_eof   <= pixel_eof;
      sample_frame <= pixel_frame;
      sample_dir   <= pixel_dir;
      sample_mask  <= band_valid;
      for (int k = 0; k < 4; k++) begin
        sample_value[k] <= band_sample[k][15:0];
      end
    end else if (walk_emit) begin
      sample_mask <= walk_rest;
    end
  end

  // ====================================================================
  // Position pipeline
  // ====================================================================

  logic             walk_valid;
  logic             walk_eof;
  logic             walk_frame;
  logic [15:0]      walk_sample;
  logic [2:0][17:0] walk_dir;
  logic [2:0]       stage_valid;
  logic [2:0]       stage_eof;
  logic [2:0]       stage_frame;
  logic [2:0][6:0]  axis_brick;
  logic [2:0]       axis_in_range;

  always_ff @(posedge core_clk) begin
    if (clear) begin
      walk_valid  <= 1'b0;
      stage_valid <= '0;
    end else begin
      walk_valid  <= walk_emit;
      stage_valid <= {stage_valid[1:0], walk_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_emit) begin
      walk_eof    <= sample_eof;
      walk_frame  <= sample_frame;
      walk_sample <= sample_value[walk_index];
      walk_dir    <= sample_dir;
    end
    stage_eof   <= {stage_eof[1:0], walk_eof};
    stage_frame <= {stage_frame[1:0], walk_frame};
  end

  for (genvar c = 0; c < 3; c++) begin : g_axis
    oba_ray_axis u_axis (
      .core_clk  (core_clk),
      .sample    (walk_sample),
      .direction (walk_dir[c]),
      .origin    (active.position[c]),
      .brick     (axis_brick[c]),
      .in_range  (axis_in_range[c])
    );
  end

  // ====================================================================
  // Recent-key filter and key queue
  // ====================================================================

  logic        check_valid;
  logic [20:0] check_key;
  logic        pass;
  logic        drop;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_pop;
  logic [22:0] queue_data;
  logic [COUNT_BITS-1:0] occupancy;
  logic [COUNT_BITS-1:0] occupancy_next;

  assign check_valid = stage_valid[2] && (stage_eof[2] || (&axis_in_range));
  assign check_key   = {axis_brick[0], axis_brick[1], axis_brick[2]};
  assign drop        = stage_valid[2] && !pass;

  oba_key_filter u_key_filter (
    .core_clk    (core_clk),
    .clear       (clear),
    .check_valid (check_valid),
    .check_eof   (stage_eof[2]),
    .check_key   (check_key),
    .pass        (pass)
  );

  oba_fifo #(
    .WIDTH (23),
    .DEPTH (QUEUE_DEPTH)
  ) u_key_queue (
    .clk       (core_clk),
    .rst_n     (!clear),
    .push      (pass),
    .push_data ({stage_eof[2], stage_frame[2], stage_eof[2] ? 21'd0 : check_key}),
    .full      (queue_full),
    .pop       (queue_pop),
    .pop_data  (queue_data),
    .empty     (queue_empty),
    .count     ()
  );

  queue_never_overflows : assert property (@(posedge core_clk) disable iff (clear) !(pass && queue_full));

  // Credits for the walker
  // Every sample in flight holds a queue slot, so the queue never overflows
  // and the pipeline needs no stall.
  assign occupancy_next = occupancy + COUNT_BITS'(walk_emit) - COUNT_BITS'(drop) - COUNT_BITS'(queue_pop);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      occupancy <= '0;
      room      <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      room      <= occupancy_next < COUNT_BITS'(QUEUE_DEPTH);
    end
  end

  // ====================================================================
  // Key output
  // ====================================================================

  assign queue_pop = !queue_empty && (!key_valid || key_ready);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      key_valid <= 1'b0;
      key_eof   <= 1'b0;
      key_frame <= 1'b0;
      key_coord <= '0;
    end else if (queue_pop) begin
      key_valid <= 1'b1;
      key_eof   <= queue_data[22];
      key_frame <= queue_data[21];
      key_coord <= queue_data[20:0];
    end else if (key_ready) begin
      key_valid <= 1'b0;
    end
  end

  // ====================================================================
  // Stopped
  // ====================================================================

  assign pipeline_idle = !pixel_valid && !sample_valid && !walk_valid && (stage_valid[1:0] == 2'b00);

  always_ff @(posedge core_clk) begin
    if (clear) begin
      fe_stopped <= 1'b0;
    end else begin
      fe_stopped <= stop_request && !input_valid && !beat_valid && (frame_state != OPEN) && !eof_due
                    && pipeline_idle && !stage_valid[2] && queue_empty && !key_valid;
    end
  end

endmodule
