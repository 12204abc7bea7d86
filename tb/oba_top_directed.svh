// ----------------------------------------------------------------------
// oba_top_directed.svh    Directed runs that watch the top's internals
// ----------------------------------------------------------------------

// Included into oba_top_tb by the simulator step sim-directed alone, with
// OBA_DIRECTED defined: these runs read and force signals inside the
// design, which the sign-off command's bench never does.

  // ====================================================================
  // Directed runs
  // ====================================================================

  // A row of eight pixels at depth 4096 looks into bricks (x, y, z + column)
  // of the set written by write_row_set
  localparam logic [63:0] ROW_BEAT = 64'h1000_1000_1000_1000;

  task automatic write_row_set(input int x, input int y, input int z);
    logic [31:0] values [16];
    values = '{8, 1, 0, 0, 0, 0, 0, x * 256 + 128, y * 256 + 128, z * 256 + 128, 0, 0, 256, 0, 256, 0};
    for (int index = 0; index < 16; index++) begin
      apb_write(SET_ADDRESS[index], values[index], 1'b0);
    end
  endtask

  task automatic write_row_origin(input int x, input int y, input int z);
    apb_write(12'h120, x * 256 + 128, 1'b0);
    apb_write(12'h124, y * 256 + 128, 1'b0);
    apb_write(12'h128, z * 256 + 128, 1'b0);
  endtask

  task automatic send_row();
    send_beat(ROW_BEAT, 1'b1, 1'b0, 0, 1'b0);
    send_beat(ROW_BEAT, 1'b0, 1'b1, 0, 1'b0);
  endtask

  // Visible list as seen at the pins, entry by entry
  bit record_armed  = 1'b0;
  int record_frames = 0;
  int record_id    [$];
  bit record_new   [$];
  int record_frame [$];

  always @(posedge core_clk) begin
    if (record_armed && core_rst_n === 1'b1 && vis_tvalid === 1'b1 && vis_tready === 1'b1) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (vis_tkeep[2*entry +: 2] == 2'b11) begin
          record_id.push_back(int'(vis_tdata[16*entry +: 13]));
          record_new.push_back(vis_tdata[16*entry + 15]);
          record_frame.push_back(record_frames);
        end
      end
      if (vis_tlast === 1'b1) begin
        record_frames++;
      end
    end
  end

  task automatic wait_recorded(input int count, input int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (record_frames < count && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (record_frames < count) begin
      fail($sformatf("visible-list frame %0d never ended", count - 1));
    end
  endtask

  task automatic frame_entries(input int frame, output int ids [$], output int new_count);
    ids.delete();
    new_count = 0;
    foreach (record_id[index]) begin
      if (record_frame[index] == frame) begin
        ids.push_back(record_id[index]);
        new_count += int'(record_new[index]);
      end
    end
  endtask

  // Frame of a row: the bricks expected, each once, all new or none
  task automatic check_row_frame(input int frame, input int expected [$], input bit all_new, input string label);
    int ids [$];
    int new_count;
    int found [$];
    frame_entries(frame, ids, new_count);
    if (ids.size() != expected.size() || new_count != (all_new ? ids.size() : 0)) begin
      fail($sformatf("%s: frame %0d lists %0d bricks, %0d new, %0d expected %s", label, frame, ids.size(),
                     new_count, expected.size(), all_new ? "all new" : "none new"));
      return;
    end
    foreach (expected[index]) begin
      found = ids.find_index(id) with (id == expected[index]);
      if (found.size() != 1) begin
        fail($sformatf("%s: frame %0d does not list brick ID %0d", label, frame, expected[index]));
      end
    end
  endtask

  task automatic wait_core_ready();
    apb_wait_allowed = 1'b1;
    poll_status(32'd1 << STATUS_CORE_READY, 32'd1 << STATUS_CORE_READY, 20);
    status_settle();
    apb_wait_allowed = 1'b0;
  endtask

  task automatic power_on();
    do_all_resets(0);
    wait_core_ready();
    record_armed = 1'b1;
  endtask

  // A row frame on a new set, whose bricks are all allocated by it
  task automatic allocate_row(input int x, input int y, input int z, output int ids [$]);
    int new_count;
    int frame;
    write_row_set(x, y, z);
    apb_write(REG_COMMIT, 32'd1, 1'b0);
    frame = record_frames;
    send_row();
    wait_recorded(frame + 1, 20);
    frame_entries(frame, ids, new_count);
    if (ids.size() != 8 || new_count != 8) begin
      fail($sformatf("row (%0d, %0d, %0d): %0d bricks, %0d new, 8 new expected", x, y, z, ids.size(), new_count));
    end
  endtask

  // --------------------------------------------------------------------
  // Frame start against a commit
  // --------------------------------------------------------------------

  int closes_seen = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && dut.frames_inc === 1'b1) begin
      closes_seen++;
    end
  end

  task automatic run_frame_set();
    int      ids_a [$];
    int      ids_b [$];
    int      first;
    int      closes_needed;
    realtime offered_at;
    realtime taken_at;
    realtime commit_start;
    realtime commit_end;

    power_on();
    allocate_row(20, 21, 22, ids_a);
    allocate_row(40, 41, 42, ids_b);
    write_row_origin(20, 21, 22);
    apb_write(REG_COMMIT, 32'd1, 1'b0);

    // Both bitmaps have been cleared again before frame N
    repeat (400) @(negedge core_clk);

    // Frames N and N+1 on set A with the output stopped
    ready_low_percent = 100;
    repeat (2) @(posedge core_clk);
    first         = record_frames;
    closes_needed = closes_seen + 1;
    send_row();
    repeat (2) @(negedge core_clk);
    fork
      send_row();
      repeat (32) @(negedge core_clk);
    join

    // Frame N+2 is offered while frame N is still open or its bitmap is
    // being cleared, and set B is committed meanwhile
    fork
      begin
        depth_tdata  = ROW_BEAT;
        depth_tuser  = 1'b1;
        depth_tlast  = 1'b0;
        depth_tvalid = 1'b1;
        offered_at   = $realtime;
        do begin
          @(posedge core_clk);
        end while (!(depth_tready === 1'b1 && core_rst_n === 1'b1));
        taken_at = $realtime;
        if (closes_seen < closes_needed || dut.u_bitmap.bank_clean[first % 2] !== 1'b1) begin
          fail($sformatf("first beat of frame N+2 taken %0.1f ns after it was offered, %s", taken_at - offered_at,
                         "before frame N closed and its bitmap was cleared"));
        end
        @(negedge core_clk);
        depth_tvalid = 1'b0;
        depth_tuser  = 1'b0;
        send_beat(ROW_BEAT, 1'b0, 1'b1, 0, 1'b0);
      end
      begin
        repeat (50) @(negedge core_clk);
        write_row_origin(40, 41, 42);
        commit_start = $realtime;
        apb_write(REG_COMMIT, 32'd1, 1'b0);
        commit_end = $realtime;
        repeat (20) @(negedge core_clk);
        ready_low_percent = 0;
      end
    join
    if (verbose) begin
      $display("%0.1f ns frame N+2 offered at %0.1f ns and taken at %0.1f ns, COMMIT from %0.1f to %0.1f ns",
               $realtime, offered_at, taken_at, commit_start, commit_end);
    end

    // Frame N+2 uses set A if its first beat was taken before the COMMIT
    // and set B if after it, and frame N+3 uses set B
    send_row();
    wait_recorded(first + 4, 20);
    check_row_frame(first, ids_a, 1'b0, "frame N");
    check_row_frame(first + 1, ids_a, 1'b0, "frame N+1");
    if (taken_at < commit_start) begin
      check_row_frame(first + 2, ids_a, 1'b0, "frame N+2, first beat taken before the COMMIT");
    end else if (taken_at > commit_end) begin
      check_row_frame(first + 2, ids_b, 1'b0, "frame N+2, first beat taken after the COMMIT");
    end else begin
      fail("first beat of frame N+2 taken while the COMMIT was in flight, so the set is not known");
    end
    check_row_frame(first + 3, ids_b, 1'b0, "frame N+3");
  endtask

  // --------------------------------------------------------------------
  // Accesses after an APB reset alone
  // --------------------------------------------------------------------

  // The access that follows starts its setup phase at the first apb_pclk
  // edge after the release
  task automatic apb_reset_alone(input int cycles);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (cycles) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_aligned = 1'b1;
  endtask

  task automatic run_apb_release();
    int          ids [$];
    logic [31:0] keys;
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          waits;
    int          new_count;

    power_on();
    allocate_row(20, 21, 22, ids);
    status_settle();
    apb_read(REG_KEYS, keys, error);
    if (error || keys == 0) begin
      fail($sformatf("KEYS reads %0d (pslverr %0b) after a frame of eight keys", keys, error));
    end

    // Reads back to back from the first cycle after the release
    for (int cycles = 4; cycles <= 7; cycles++) begin
      apb_reset_alone(cycles);
      apb_wait_allowed = 1'b1;
      apb_transfer(1'b0, REG_STATUS, '0, value, error, waits);
      if (error || !value[STATUS_CORE_READY] || !value[STATUS_MAP_CLEARED]) begin
        fail($sformatf("STATUS after an APB reset of %0d cycles: %08h, pslverr %0b, %0d wait cycles", cycles,
                       value, error, waits));
      end
      apb_aligned = 1'b1;
      apb_transfer(1'b0, REG_KEYS, '0, value, error, waits);
      if (error || value != keys) begin
        fail($sformatf("KEYS after an APB reset of %0d cycles: %0d, pslverr %0b, %0d expected", cycles, value,
                       error, keys));
      end
      apb_wait_allowed = 1'b0;
    end

    // A MAP_CLEAR in the first cycle after the release is carried out
    apb_write(REG_STATUS_CLEAR, 32'd1 << STATUS_MAP_CLEARED, 1'b0);
    status_settle();
    apb_read_check(REG_STATUS, 32'd1, (32'd1 << STATUS_MAP_CLEARED) | 32'd1, 1'b0);
    apb_reset_alone(5);
    apb_wait_allowed = 1'b1;
    apb_transfer(1'b1, REG_MAP_CLEAR, 32'd1, unused, error, waits);
    apb_wait_allowed = 1'b0;
    if (error) begin
      fail($sformatf("MAP_CLEAR after an APB reset answers with pslverr after %0d wait cycles", waits));
    end
    wait_commands_done();
    apb_read(REG_STATUS, value, error);
    if (error || !value[STATUS_MAP_CLEARED]) begin
      fail($sformatf("STATUS %08h (pslverr %0b) after the MAP_CLEAR, map_cleared expected", value, error));
    end
    apb_read_check(REG_FREE_IDS, FREE_AT_REST, 32'hFFFF_FFFF, 1'b0);
    send_row();
    wait_recorded(2, 20);
    frame_entries(1, ids, new_count);
    if (ids.size() != 8 || new_count != 8) begin
      fail($sformatf("row after the map clear lists %0d bricks, %0d new, 8 new expected", ids.size(), new_count));
    end
  endtask

  // --------------------------------------------------------------------
  // BIST start on the falling TCK edge
  // --------------------------------------------------------------------

  // BIST_START data scan up to the rising edge that enters Update-DR
  task automatic tap_start_to_update();
    bit bit_out;
    tap_instruction(IR_BIST_START);
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    tap_step(1'b1, 1'b1, bit_out);
    tap_quiet_step(1'b1);
  endtask

  task automatic expect_bist_running(input string label);
    logic [31:0] value;
    bit          error;
    realtime     limit;
    limit = $realtime + 5000.0;
    forever begin
      apb_read(REG_STATUS, value, error);
      if (!error && value[STATUS_BIST_RUN]) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: no BIST run starts (STATUS %08h)", label, value));
        break;
      end
      repeat (10) @(posedge apb_pclk);
    end
  endtask

  // A core reset ends the run, so the next trial starts on an idle core
  task automatic abort_bist();
    core_reset_pulse(8);
    wait_core_ready();
  endtask

  task automatic run_bist_update();
    real fractions [3] = '{0.6, 0.75, 0.9};

    power_on();

    // trst_n after the falling edge in Update-DR
    foreach (fractions[index]) begin
      tap_start_to_update();
      tms = 1'b1;
      #(fractions[index] * 40.0);
      trst_n = 1'b0;
      repeat (4) @(negedge tck);
      trst_n = 1'b1;
      tap_at_reset = 1'b1;
      expect_bist_running($sformatf("trst_n %0.2f TCK periods into Update-DR", fractions[index]));
      abort_bist();
    end

    // TCK stopped low after the falling edge in Update-DR
    tap_start_to_update();
    @(negedge tck);
    tck_running = 1'b0;
    tms         = 1'b0;
    expect_bist_running("TCK stopped in Update-DR");
    repeat (4) @(posedge apb_pclk);
    tck_running = 1'b1;
    tap_bist_wait(1'b0, 1'b0, 100);
  endtask

  // --------------------------------------------------------------------
  // MAP_CLEAR accepted during BIST
  // --------------------------------------------------------------------

  // One beat held at the depth input until it is taken
  task automatic offer_beat(input logic [63:0] data, input bit user, input bit last, input int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    @(negedge core_clk);
    depth_tdata  = data;
    depth_tuser  = user;
    depth_tlast  = last;
    depth_tvalid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!(depth_tready === 1'b1 && core_rst_n === 1'b1) && $realtime < limit);
    if (!(depth_tready === 1'b1 && core_rst_n === 1'b1)) begin
      fail($sformatf("depth beat not taken within %0d us", limit_us));
    end
    @(negedge core_clk);
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;
  endtask

  task automatic run_clear_bist();
    int          ids [$];
    int          new_count;
    int          first;
    int          ready_rises;
    int          ready_high;
    logic [31:0] value;
    logic [2:0]  bist;
    bit          error;
    bit          ready_last;

    power_on();
    allocate_row(20, 21, 22, ids);
    wait_commands_done();
    first = record_frames;

    // From the BIST request until two initializations have ended the depth
    // input takes nothing
    fork
      begin
        tap_bist_start();
        repeat (1000) @(negedge core_clk);
        apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
        offer_beat(ROW_BEAT, 1'b1, 1'b0, 80);
        offer_beat(ROW_BEAT, 1'b0, 1'b1, 5);
      end
      begin
        wait (dut.u_control.u_bist_sequencer.bist_request === 1'b1);
        ready_rises = 0;
        ready_high  = 0;
        ready_last  = dut.u_init.core_ready;
        while (ready_rises < 2) begin
          @(posedge core_clk);
          if (depth_tready === 1'b1) begin
            if (ready_high == 0) begin
              fail($sformatf("depth_tready high after %0d of the two initializations", ready_rises));
            end
            ready_high++;
          end
          if (dut.u_init.core_ready === 1'b1 && ready_last !== 1'b1) begin
            ready_rises++;
          end
          ready_last = dut.u_init.core_ready;
        end
      end
    join

    // The frame runs whole on the cleared map
    wait_recorded(first + 1, 20);
    repeat (200) @(posedge core_clk);
    if (record_frames != first + 1) begin
      fail($sformatf("%0d visible-list frames after the map clear, one expected", record_frames - first));
    end
    frame_entries(first, ids, new_count);
    if (ids.size() != 8 || new_count != 8) begin
      fail($sformatf("frame after BIST and map clear lists %0d bricks, %0d new, 8 new expected", ids.size(),
                     new_count));
    end
    status_settle();
    apb_read(REG_STATUS, value, error);
    if (error || value[2] || !value[STATUS_MAP_CLEARED]) begin
      fail($sformatf("STATUS %08h (pslverr %0b) after the frame, map_cleared without frame_error expected", value,
                     error));
    end
    tap_bist_status(bist);
    if (bist !== 3'b001) begin
      fail($sformatf("BIST_STATUS %03b after the run, 001 expected", bist));
    end
  endtask

  // --------------------------------------------------------------------
  // No reset of another domain enters the core
  // --------------------------------------------------------------------

  localparam int PENDING_COMMIT = 0;
  localparam int PENDING_EVICT  = 1;
  localparam int PENDING_CLEAR  = 2;
  localparam int PENDING_START  = 3;

  function automatic logic core_pending(input int which);
    case (which)
      PENDING_COMMIT: return dut.u_control.u_config_receive.commit_pending;
      PENDING_EVICT:  return dut.u_control.u_apb_commands.evict_pending;
      PENDING_CLEAR:  return dut.u_control.u_apb_commands.clear_pending;
      default:        return dut.u_control.u_bist_sequencer.start_pending;
    endcase
  endfunction

  function automatic string pending_name(input int which);
    case (which)
      PENDING_COMMIT: return "commit";
      PENDING_EVICT:  return "eviction";
      PENDING_CLEAR:  return "map clear";
      default:        return "BIST start";
    endcase
  endfunction

  // BIST runs, and the sequencer state against bist_running
  bit bist_watch  = 1'b0;
  int bist_starts = 0;
  bit bist_was_idle;

  always @(posedge core_clk) begin
    if (bist_watch && core_rst_n === 1'b1) begin
      if (dut.u_control.u_bist_sequencer.state == 0 && dut.u_control.u_bist_sequencer.bist_running === 1'b1) begin
        fail("bist_running is high with the BIST sequencer idle");
      end
      if (bist_was_idle && dut.u_control.u_bist_sequencer.state != 0) begin
        bist_starts++;
      end
    end
    bist_was_idle = dut.u_control.u_bist_sequencer.state == 0;
  end

  // The reset is asserted halfway between two rising core edges in which
  // the flag is high, and the flag is sampled on both sides of it
  task automatic reset_at_pending(input int which, input bit tap, input int limit_cycles);
    logic earlier;
    logic later;
    int   waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (core_pending(which) !== 1'b1 && waited < limit_cycles);
    if (core_pending(which) !== 1'b1) begin
      fail($sformatf("no %s arrives at the core within %0d cycles", pending_name(which), limit_cycles));
    end
    #0.1;
    earlier = core_pending(which);
    if (tap) begin
      tms    = 1'b1;
      trst_n = 1'b0;
    end else begin
      apb_presetn = 1'b0;
    end
    #0.2;
    later = core_pending(which);
    if (later !== earlier) begin
      fail($sformatf("%s pending at the core goes from %b to %b at the %s reset, between core edges",
                     pending_name(which), earlier, later, tap ? "TAP" : "APB"));
    end
    if (tap) begin
      repeat (4) @(negedge tck);
      trst_n       = 1'b1;
      tap_at_reset = 1'b1;
    end else begin
      repeat (5) @(negedge apb_pclk);
      apb_presetn = 1'b1;
    end
  endtask

  // The frame lists one of two sets of bricks whole, none new
  task automatic check_row_either(input int frame, input int first_ids [$], input int second_ids [$],
                                  input string label);
    int ids [$];
    int new_count;
    int matched_first;
    int matched_second;
    int found [$];
    frame_entries(frame, ids, new_count);
    matched_first  = 0;
    matched_second = 0;
    foreach (ids[index]) begin
      found = first_ids.find_index(id) with (id == ids[index]);
      matched_first += found.size();
      found = second_ids.find_index(id) with (id == ids[index]);
      matched_second += found.size();
    end
    if (ids.size() != 8 || new_count != 0 || (matched_first != 8 && matched_second != 8)) begin
      fail($sformatf("%s: frame %0d lists %0d bricks, %0d new, %0d and %0d of the two sets", label, frame,
                     ids.size(), new_count, matched_first, matched_second));
    end
  endtask

  task automatic run_domain_reset();
    int          ids_a [$];
    int          ids_b [$];
    logic [31:0] evictions;
    logic [31:0] free;
    logic [31:0] value;
    bit          error;
    int          frame;

    power_on();
    allocate_row(20, 21, 22, ids_a);
    allocate_row(40, 41, 42, ids_b);
    bist_watch = 1'b1;

    // COMMIT of set A arriving at an APB reset
    write_row_set(20, 21, 22);
    fork
      apb_write(REG_COMMIT, 32'd1, 1'b0);
      reset_at_pending(PENDING_COMMIT, 1'b0, 40);
    join
    apb_wait_allowed = 1'b1;
    status_settle();
    frame = record_frames;
    send_row();
    wait_recorded(frame + 1, 20);
    check_row_either(frame, ids_a, ids_b, "row after a commit met an APB reset");

    // EVICT arriving at an APB reset
    status_settle();
    apb_read(REG_EVICTIONS, evictions, error);
    apb_read(REG_FREE_IDS, free, error);
    apb_write(REG_EVICT_KEY, {11'd0, 7'd40, 7'd41, 7'd42}, 1'b0);
    fork
      apb_write(REG_EVICT, 32'd1, 1'b0);
      reset_at_pending(PENDING_EVICT, 1'b0, 40);
    join
    wait_commands_done();
    apb_read(REG_EVICTIONS, value, error);
    if (error || (value != evictions && value != evictions + 1)) begin
      fail($sformatf("EVICTIONS %0d after an eviction met an APB reset, %0d or one more expected", value,
                     evictions));
    end
    apb_read_check(REG_FREE_IDS, free + (value - evictions), 32'hFFFF_FFFF, 1'b0);

    // BIST start arriving at a TAP reset: the start was made, so it runs
    fork
      tap_bist_start();
      reset_at_pending(PENDING_START, 1'b1, 2000);
    join
    expect_bist_running("BIST start met by trst_n");

    // MAP_CLEAR waiting behind the run meets an APB reset
    apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
    reset_at_pending(PENDING_CLEAR, 1'b0, 400);

    // trst_n during the run: no start is created and the run goes on
    repeat (2000) @(negedge core_clk);
    #0.3;
    tms    = 1'b1;
    trst_n = 1'b0;
    #0.2;
    if (dut.u_control.u_bist_sequencer.start_pending !== 1'b0) begin
      fail("trst_n during a BIST run makes a start pending at the core");
    end
    repeat (4) @(negedge tck);
    trst_n       = 1'b1;
    tap_at_reset = 1'b1;
    repeat (20) @(negedge core_clk);
    if (dut.u_control.u_bist_sequencer.bist_running !== 1'b1) begin
      fail("the BIST run ends at a trst_n");
    end
    tap_bist_wait(1'b0, 1'b0, 100);
    wait_commands_done();
    if (bist_starts != 1) begin
      fail($sformatf("%0d BIST runs, one expected", bist_starts));
    end
    apb_wait_allowed = 1'b0;
  endtask

  // --------------------------------------------------------------------
  // No reset of the sending domain creates an event
  // --------------------------------------------------------------------

  function automatic logic [4:0] request_toggles();
    return {dut.u_control.u_tap.bist_start_toggle, dut.u_control.u_apb_regs.status_clear_toggle,
            dut.u_control.u_apb_regs.clear_toggle, dut.u_control.u_apb_regs.evict_toggle,
            dut.u_control.u_apb_regs.commit_toggle};
  endfunction

  // Requests that reach the core's units
  bit request_watch  = 1'b0;
  int core_commits   = 0;
  int core_evictions = 0;
  int core_clears    = 0;

  always @(posedge core_clk) begin
    if (request_watch && core_rst_n === 1'b1) begin
      if (dut.u_control.u_config_receive.commit_pending === 1'b1) begin
        core_commits++;
      end
      if (dut.u_control.u_apb_commands.evict_request === 1'b1) begin
        core_evictions++;
      end
      if (dut.u_control.u_apb_commands.clear_request === 1'b1) begin
        core_clears++;
      end
    end
  end

  // The toggles are compared at every edge of either clock until the
  // receiving ends have settled after the reset
  task automatic reset_keeps_toggles(input bit tap, input string label);
    logic [4:0] earlier;
    bit         changed;
    earlier = request_toggles();
    changed = 1'b0;
    fork
      begin
        if (tap) begin
          @(negedge tck);
          tms    = 1'b1;
          trst_n = 1'b0;
          repeat (4) @(negedge tck);
          trst_n       = 1'b1;
          tap_at_reset = 1'b1;
          repeat (2) @(negedge tck);
        end else begin
          @(negedge apb_pclk);
          apb_presetn = 1'b0;
          repeat (5) @(negedge apb_pclk);
          apb_presetn = 1'b1;
          repeat (8) @(negedge apb_pclk);
        end
        repeat (20) @(negedge core_clk);
        changed = 1'b1;
      end
      begin
        while (!changed) begin
          @(posedge core_clk or posedge apb_pclk or negedge tck);
          if (request_toggles() !== earlier && !changed) begin
            fail($sformatf("%s: request toggles go from %05b to %05b (BIST start, status clear, map clear, %s)",
                           label, earlier, request_toggles(), "evict, commit"));
            changed = 1'b1;
          end
        end
      end
    join
    changed = 1'b0;
  endtask

  task automatic run_toggle_reset();
    int          ids [$];
    logic [31:0] status;
    logic [31:0] evictions;
    logic [31:0] free;
    logic [2:0]  bist;
    bit          error;

    // One COMMIT, EVICT, MAP_CLEAR and STATUS_CLEAR since the core reset
    power_on();
    allocate_row(20, 21, 22, ids);
    apb_write(REG_EVICT_KEY, {11'd0, 7'd20, 7'd21, 7'd22}, 1'b0);
    apb_write(REG_EVICT, 32'd1, 1'b0);
    wait_commands_done();
    apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
    wait_commands_done();
    apb_write(REG_STATUS_CLEAR, 32'd1 << STATUS_MAP_CLEARED, 1'b0);
    status_settle();
    if (request_toggles() !== 5'b01111) begin
      fail($sformatf("request toggles read %05b before the resets, 01111 expected", request_toggles()));
    end
    apb_read(REG_STATUS, status, error);
    apb_read(REG_EVICTIONS, evictions, error);
    apb_read(REG_FREE_IDS, free, error);
    bist_watch    = 1'b1;
    request_watch = 1'b1;

    // APB reset alone
    reset_keeps_toggles(1'b0, "APB reset");
    apb_wait_allowed = 1'b1;
    status_settle();
    apb_read_check(REG_STATUS, status, 32'h0000_03FF, 1'b0);
    apb_read_check(REG_EVICTIONS, evictions, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_FREE_IDS, free, 32'hFFFF_FFFF, 1'b0);
    apb_wait_allowed = 1'b0;

    // TAP reset alone after one BIST start, during the run and after it
    tap_bist_start();
    tap_bist_wait(1'b1, 1'b0, 20);
    if (request_toggles() !== 5'b11111) begin
      fail($sformatf("request toggles read %05b after the BIST start, 11111 expected", request_toggles()));
    end
    reset_keeps_toggles(1'b1, "TAP reset during BIST");
    tap_bist_wait(1'b0, 1'b0, 100);
    wait_commands_done();
    reset_keeps_toggles(1'b1, "TAP reset after BIST");
    repeat (2000) @(negedge core_clk);
    tap_bist_status(bist);
    if (bist !== 3'b001) begin
      fail($sformatf("BIST_STATUS %03b after a TAP reset that followed the run, 001 expected", bist));
    end
    if (bist_starts != 1 || core_commits != 0 || core_evictions != 0 || core_clears != 0) begin
      fail($sformatf("%0d BIST runs, %0d commits, %0d evictions and %0d map clears at the core, %s", bist_starts,
                     core_commits, core_evictions, core_clears, "one BIST run and nothing else expected"));
    end
  endtask

  // --------------------------------------------------------------------
  // BIST_STATUS captured as a whole state
  // --------------------------------------------------------------------

  // done is given to the TCK synchronizer late, as a skew in the crossing
  // would, so that exactly one TCK edge samples running low and done low
  logic skew_done         = 1'b0;
  bit   skew_on           = 1'b0;
  bit   capture_watch     = 1'b0;
  bit   capture_done_seen = 1'b0;
  logic capture_fail;
  bit   mixed_seen        = 1'b0;

  // The force is given again at every change, since a simulator may take
  // the forced expression's value once only
  always @(dut.u_control.bist_running or dut.u_control.bist_fail or skew_done or skew_on) begin
    if (skew_on) begin
      force dut.u_control.u_tap.u_status_sync.d = {dut.u_control.bist_running, dut.u_control.bist_fail, skew_done};
    end
  end

  // Every TCK edge is a capture edge for the value the capture would load
  always @(posedge tck) begin
    if (capture_watch && tck_running) begin
      check_capture(dut.u_control.u_tap.bist_status, "the value at Capture-DR");
      mixed_seen = mixed_seen || dut.u_control.u_tap.u_status_sync.q === 3'b000;
    end
  end

  function automatic void check_capture(input logic [2:0] value, input string label);
    if (value[2] == value[0]) begin
      fail($sformatf("%s reads BIST_STATUS %03b during or after a run", label, value));
    end else if (value[0]) begin
      if (capture_done_seen && value[1] !== capture_fail) begin
        fail($sformatf("%s reads fail %0b with done, %0b before", label, value[1], capture_fail));
      end
      capture_done_seen = 1'b1;
      capture_fail      = value[1];
    end
  endfunction

  task automatic run_bist_capture();
    bit          bit_out;
    bit          bits [3];
    logic [63:0] captured;

    power_on();
    skew_on = 1'b1;
    tap_bist_start();
    tap_bist_wait(1'b1, 1'b0, 20);
    capture_watch = 1'b1;

    // Wait in Run-Test/Idle for the end, with BIST_STATUS selected
    wait (dut.u_control.u_bist_sequencer.bist_finished === 1'b1);
    tap_instruction(IR_BIST_STATUS);
    @(negedge dut.u_control.bist_running);
    if (dut.u_control.bist_done !== 1'b1) begin
      fail("done does not rise with the fall of running");
    end

    // Select-DR at the edge that samples the mixed state, so that Capture-DR
    // loads it two edges later
    tms = 1'b1;
    fork
      begin
        @(posedge tck);
        #1.0;
        skew_done = 1'b1;
      end
    join_none
    @(posedge tck);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < 3; index++) begin
      tap_step(index == 2, 1'b0, bit_out);
      bits[index] = bit_out;
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    check_capture({bits[2], bits[1], bits[0]}, "the capture two TCK edges after the change");

    // Later captures
    for (int index = 0; index < 4; index++) begin
      tap_scan(1'b0, 3, 64'd0, captured);
      check_capture(captured[2:0], $sformatf("capture %0d after the change", index + 1));
    end
    if (captured[2:0] !== 3'b001) begin
      fail($sformatf("BIST_STATUS %03b after the run, 001 expected", captured[2:0]));
    end
    capture_watch = 1'b0;
    skew_on = 1'b0;
    release dut.u_control.u_tap.u_status_sync.d;
    if (!mixed_seen) begin
      fail("the synchronizer never gave the mixed state, so the skew was not applied");
    end
    wait_commands_done();
  endtask
