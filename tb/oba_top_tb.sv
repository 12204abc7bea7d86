// ----------------------------------------------------------------------
// oba_top_tb.sv    Self-checking testbench of oba_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_top_tb;

  // ====================================================================
  // Sizes and record formats
  // ====================================================================

  localparam int STIM_WORDS    = 32768;
  localparam int EXPECT_WORDS  = 65536;
  localparam int KEY_SLOTS     = 65536;
  localparam int CLASS_SLOTS   = 262144;
  localparam int BRICKS        = 6144;
  localparam int FREE_AT_REST  = 6132;
  localparam int ERROR_LIMIT   = 20;
  localparam int RUN_LIMIT_NS  = 250000;

  // Memory test length in core cycles. The shortest run tests the top's
  // macros side by side (free list, 2,048 x 10), then the slice banks
  // (4 x 256 x 10), then fills the free list (2,048). The longest tests the
  // top's macros in turn (38,400 with the banks) and allows 2,000 cycles
  // for the handshakes and one TAP poll.
  localparam int BIST_MIN_CYCLES = 20480 + 10240 + 2048;
  localparam int BIST_MAX_CYCLES = 38400 + 2048 + 2000;

  // A status read returns final values this long after the core's state
  // stops changing
  localparam int SETTLE_APB_CYCLES  = 8;
  localparam int SETTLE_CORE_CYCLES = 8;

  // Workload minimum
  localparam real KEYS_PER_KCYCLE_MIN = 500.0;

  localparam logic [7:0] OP_WRITE          = 8'h01;
  localparam logic [7:0] OP_READ           = 8'h02;
  localparam logic [7:0] OP_COMMIT_TWICE   = 8'h04;
  localparam logic [7:0] OP_STATUS         = 8'h05;
  localparam logic [7:0] OP_POLL           = 8'h06;
  localparam logic [7:0] OP_COUNTERS       = 8'h07;
  localparam logic [7:0] OP_SETTLED_READ   = 8'h08;
  localparam logic [7:0] OP_BEAT           = 8'h10;
  localparam logic [7:0] OP_WAIT_FRAMES    = 8'h20;
  localparam logic [7:0] OP_IDLE           = 8'h21;
  localparam logic [7:0] OP_EVICT          = 8'h30;
  localparam logic [7:0] OP_CLEAR          = 8'h31;
  localparam logic [7:0] OP_CLEAR_EVICT    = 8'h32;
  localparam logic [7:0] OP_EVICT_CLEAR    = 8'h33;
  localparam logic [7:0] OP_EVICT_BIST     = 8'h34;
  localparam logic [7:0] OP_EVICT_BIST_END = 8'h35;
  localparam logic [7:0] OP_VIS_READY      = 8'h40;
  localparam logic [7:0] OP_CORE_RESET     = 8'h50;
  localparam logic [7:0] OP_APB_RESET      = 8'h51;
  localparam logic [7:0] OP_TAP_RESET      = 8'h52;
  localparam logic [7:0] OP_ALL_RESET      = 8'h53;
  localparam logic [7:0] OP_STRADDLE_CORE  = 8'h54;
  localparam logic [7:0] OP_STRADDLE_APB   = 8'h55;
  localparam logic [7:0] OP_TCK            = 8'h58;
  localparam logic [7:0] OP_TAP_IDCODE     = 8'h60;
  localparam logic [7:0] OP_TAP_BYPASS     = 8'h61;
  localparam logic [7:0] OP_TAP_BIST_START = 8'h62;
  localparam logic [7:0] OP_TAP_BIST_WAIT  = 8'h63;
  localparam logic [7:0] OP_TAP_BIST_STAT  = 8'h64;
  localparam logic [7:0] OP_WINDOW         = 8'h80;
  localparam logic [7:0] OP_END            = 8'hFF;

  localparam int KIND_HIT        = 0;
  localparam int KIND_NEW        = 1;
  localparam int KIND_MAYBE      = 2;
  localparam int KIND_DROP       = 3;
  localparam int KIND_LOOSE      = 4;
  localparam int KIND_EVICT_HIT  = 5;
  localparam int KIND_EVICT_MISS = 6;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_COMMIT       = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] REG_EVICT_KEY    = 12'h010;
  localparam logic [11:0] REG_EVICT        = 12'h014;
  localparam logic [11:0] REG_MAP_CLEAR    = 12'h018;
  localparam logic [11:0] REG_KEYS         = 12'h020;
  localparam logic [11:0] REG_DROPS        = 12'h024;
  localparam logic [11:0] REG_ENTRIES      = 12'h028;
  localparam logic [11:0] REG_FRAMES       = 12'h02C;
  localparam logic [11:0] REG_EVICTIONS    = 12'h030;
  localparam logic [11:0] REG_FREE_IDS     = 12'h034;

  localparam int STATUS_CORE_READY  = 0;
  localparam int STATUS_DROP_SEEN   = 3;
  localparam int STATUS_EVICT_BUSY  = 4;
  localparam int STATUS_CLEAR_BUSY  = 5;
  localparam int STATUS_BIST_RUN    = 7;
  localparam int STATUS_BIST_FAIL   = 8;
  localparam int STATUS_EVICT_MISS  = 9;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h20BA1001;
  localparam int          COMMIT_TAKE_CYCLES = 5;

  // ====================================================================
  // Clocks
  // ====================================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic tck         = 1'b0;
  bit   tck_running = 1'b1;
  real  core_period = 1.157;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always #2.5 apb_pclk = ~apb_pclk;

  // TCK stops low, so a stop never leaves half a cycle behind
  always begin
    #20.0;
    tck = tck_running ? ~tck : 1'b0;
  end

  // ====================================================================
  // Design
  // ====================================================================

  // core_rst_n goes from X to 0 at time 0, so that flops cleared by its
  // falling edge alone (the TCK end of the BIST start) see the reset.
  logic        core_rst_n;
  initial core_rst_n = 1'b0;
  logic [63:0] depth_tdata  = '0;
  logic        depth_tvalid = 1'b0;
  logic        depth_tready;
  logic        depth_tuser  = 1'b0;
  logic        depth_tlast  = 1'b0;
  logic [63:0] vis_tdata;
  logic [7:0]  vis_tkeep;
  logic        vis_tvalid;
  logic        vis_tready   = 1'b1;
  logic        vis_tlast;
  logic        apb_presetn  = 1'b0;
  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        trst_n       = 1'b0;
  logic        tms          = 1'b1;
  logic        tdi          = 1'b0;
  logic        tdo;
  logic [19:0] scan_out;

  oba_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .depth_tdata  (depth_tdata),
    .depth_tvalid (depth_tvalid),
    .depth_tready (depth_tready),
    .depth_tuser  (depth_tuser),
    .depth_tlast  (depth_tlast),
    .vis_tdata    (vis_tdata),
    .vis_tkeep    (vis_tkeep),
    .vis_tvalid   (vis_tvalid),
    .vis_tready   (vis_tready),
    .vis_tlast    (vis_tlast),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Errors
  // ====================================================================

  int    errors       = 0;
  string test_name    = "smoke";
  string cases_folder = "tests/cases";
  bit    verbose      = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // The design's assertions are held off until the first core reset has
  // been released, since before it the registers keep their start values.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b1);
    $asserton;
  end

  initial begin
    #(RUN_LIMIT_NS * 1.0);
    $display("ERROR watchdog: run limit of %0d ns reached", RUN_LIMIT_NS);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ====================================================================
  // Scripts
  // ====================================================================

  logic [95:0] stim_mem   [STIM_WORDS];
  logic [63:0] expect_mem [EXPECT_WORDS];
  int          frame_position [$];

  // The cases lie in the tests folder beside the bench's own folder, so
  // that a copy of the sources in another folder reads its own cases.
  function automatic string cases_beside_bench();
    string file;
    string suffix;
    file   = `__FILE__;
    suffix = "tb/oba_top_tb.sv";
    if (file.len() > suffix.len() && file.substr(file.len() - suffix.len(), file.len() - 1) == suffix) begin
      return {file.substr(0, file.len() - suffix.len() - 1), "tests/cases"};
    end
    return "tests/cases";
  endfunction

  task automatic load_files();
    string stim_file;
    string expect_file;
    int    index;
    stim_file   = {cases_folder, "/top_", test_name, "_stim.hex"};
    expect_file = {cases_folder, "/top_", test_name, "_expect.hex"};
    for (index = 0; index < STIM_WORDS; index++) begin
      stim_mem[index] = '0;
    end
    for (index = 0; index < EXPECT_WORDS; index++) begin
      expect_mem[index] = '0;
    end
    $readmemh(stim_file, stim_mem);
    $readmemh(expect_file, expect_mem);
    index = 0;
    while (index < EXPECT_WORDS && expect_mem[index][63:60] == 4'd1) begin
      frame_position.push_back(index);
      index += 1 + int'(expect_mem[index][13:0]);
    end
    if (stim_mem[0][95:88] == 8'h00) begin
      fail({"no stimulus in ", stim_file});
    end
    $display("%s: %0d expected frames", test_name, frame_position.size());
  endtask

  // ====================================================================
  // Tallies kept from what the pins showed
  // ====================================================================

  int unsigned tally_entries   = 0;
  int unsigned tally_frames    = 0;
  int unsigned tally_drops     = 0;
  int unsigned tally_evictions = 0;
  bit          tally_drop_seen = 1'b0;

  // Bricks: a class is a group of keys and IDs that the pins cannot tell apart
  int key_class    [KEY_SLOTS];
  int id_class     [BRICKS];
  int id_barred    [BRICKS];
  int id_listed    [BRICKS];
  int class_keys   [CLASS_SLOTS];
  int class_ids    [CLASS_SLOTS];
  int next_class   = 0;

  task automatic reset_map_state();
    for (int index = 0; index < KEY_SLOTS; index++) begin
      key_class[index] = -1;
    end
    for (int index = 0; index < BRICKS; index++) begin
      id_class[index]  = -1;
      id_barred[index] = -1;
    end
    next_class = 0;
  endtask

  task automatic reset_tallies();
    tally_entries   = 0;
    tally_frames    = 0;
    tally_drops     = 0;
    tally_evictions = 0;
    tally_drop_seen = 1'b0;
  endtask

  function automatic int held_ids();
    int count = 0;
    for (int index = 0; index < BRICKS; index++) begin
      if (id_class[index] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int allocate_class(input int keys, input int ids);
    int group;
    if (next_class >= CLASS_SLOTS) begin
      fail("the bench ran out of brick classes");
      next_class = 0;
    end
    group = next_class;
    next_class++;
    class_keys[group] = keys;
    class_ids[group]  = ids;
    return group;
  endfunction

  // ====================================================================
  // Frame check
  // ====================================================================

  int frames_checked = 0;
  int entry_id  [$];
  bit entry_new [$];

  task automatic check_frame();
    int      position;
    int      records;
    bit      partial;
    int      new_lo;
    int      new_hi;
    int      released;
    int      count_new_expected;
    int      count_maybe;
    int      count_new_seen;
    int      drops;
    int      frame;
    int      listed   [int];
    int      hits     [int];
    int      loose    [int];
    int      merged   [int];
    int      new_keys [$];
    int      new_ids  [$];
    int      evicted  [$];
    int      missing_evict [$];
    int      visit_key  [$];
    int      visit_kind [$];
    int      visit_count [$];
    int      group;
    int      split;
    int      misses;
    logic [63:0] record;

    frame = frames_checked;
    if (frame >= frame_position.size()) begin
      fail($sformatf("frame %0d is not expected", frame));
      return;
    end
    position = frame_position[frame];
    record   = expect_mem[position];
    records  = int'(record[13:0]);
    partial  = record[56];
    new_lo   = int'(record[55:42]);
    new_hi   = int'(record[41:28]);
    released = int'(record[27:14]);
    if (record[57]) begin
      reset_map_state();
    end

    // Entries
    count_new_seen = 0;
    foreach (entry_id[index]) begin
      int id;
      id = entry_id[index];
      if (id >= BRICKS) begin
        fail($sformatf("frame %0d lists brick ID %0d", frame, id));
        continue;
      end
      if (id_listed[id] == frame + 1) begin
        fail($sformatf("frame %0d lists brick ID %0d twice", frame, id));
        continue;
      end
      id_listed[id] = frame + 1;
      if (entry_new[index]) begin
        count_new_seen++;
        if (id_class[id] >= 0) begin
          fail($sformatf("frame %0d gives new brick ID %0d, which a brick holds", frame, id));
        end
        if (id_barred[id] >= frame) begin
          fail($sformatf("frame %0d gives new brick ID %0d, evicted in this frame", frame, id));
        end
        new_ids.push_back(id);
      end else begin
        if (id_class[id] < 0) begin
          fail($sformatf("frame %0d lists brick ID %0d, which no brick holds", frame, id));
          continue;
        end
        if (listed.exists(id_class[id])) begin
          listed[id_class[id]]++;
        end else begin
          listed[id_class[id]] = 1;
        end
      end
    end

    // Expected visits
    count_new_expected = 0;
    count_maybe        = 0;
    drops              = 0;
    for (int index = 1; index <= records; index++) begin
      int kind;
      int key;
      int count;
      record = expect_mem[position + index];
      kind   = int'(record[59:56]);
      count  = int'(record[55:48]);
      key    = int'(record[23:0]);
      visit_key.push_back(key);
      visit_kind.push_back(kind);
      visit_count.push_back(count);
      case (kind)
        KIND_HIT, KIND_LOOSE: begin
          group = key_class[key];
          if (group < 0) begin
            fail($sformatf("frame %0d: key %0d holds no brick in the bench's record", frame, key));
          end else if (kind == KIND_HIT) begin
            hits[group] = hits.exists(group) ? hits[group] + 1 : 1;
          end else begin
            loose[group] = loose.exists(group) ? loose[group] + 1 : 1;
          end
        end
        KIND_NEW: begin
          count_new_expected++;
          new_keys.push_back(key);
        end
        KIND_MAYBE: begin
          count_maybe++;
          new_keys.push_back(key);
        end
        KIND_DROP: begin
          drops += count;
        end
        KIND_EVICT_HIT: begin
          evicted.push_back(key);
        end
        KIND_EVICT_MISS: begin
          missing_evict.push_back(key);
        end
        default: begin
          fail($sformatf("frame %0d: unknown record kind %0d", frame, kind));
        end
      endcase
    end

    // Listed bricks per class against the keys visited
    foreach (listed[group_index]) begin
      if (!hits.exists(group_index) && !loose.exists(group_index)) begin
        fail($sformatf("frame %0d lists %0d brick(s) whose keys were not visited", frame, listed[group_index]));
      end
    end
    misses = 0;
    foreach (hits[group_index]) begin
      if (!loose.exists(group_index)) begin
        loose[group_index] = 0;
      end
    end
    foreach (loose[group_index]) begin
      int seen;
      int visited_hits;
      int visited;
      seen         = listed.exists(group_index) ? listed[group_index] : 0;
      visited_hits = hits.exists(group_index) ? hits[group_index] : 0;
      visited      = visited_hits + loose[group_index];
      if (partial) begin
        if (seen > visited) begin
          fail($sformatf("frame %0d lists %0d known bricks for %0d keys", frame, seen, visited));
        end
        continue;
      end
      if (seen < visited_hits || seen > visited) begin
        fail($sformatf("frame %0d lists %0d known bricks where %0d to %0d were visited", frame, seen,
                       visited_hits, visited));
      end
      if (visited - seen > class_keys[group_index] - class_ids[group_index]) begin
        fail($sformatf("frame %0d misses %0d known bricks", frame, visited - seen));
      end
      if (visited > seen) begin
        misses += visited - seen;
        merged[group_index] = 1;
      end
    end

    // New bricks and drops
    if (partial) begin
      if (count_new_seen > new_hi) begin
        fail($sformatf("frame %0d (cut) has %0d new bricks, at most %0d expected", frame, count_new_seen, new_hi));
      end
    end else begin
      if (count_new_seen < new_lo || count_new_seen > new_hi) begin
        fail($sformatf("frame %0d has %0d new bricks, %0d to %0d expected", frame, count_new_seen, new_lo, new_hi));
      end
      drops += count_maybe + misses - (count_new_seen - count_new_expected);
      if (count_new_seen < count_new_expected || drops < 0) begin
        fail($sformatf("frame %0d: new bricks and drops do not add up", frame));
        drops = 0;
      end
      tally_drops += drops;
      if (drops > 0) begin
        tally_drop_seen = 1'b1;
      end
      tally_evictions += released;
    end

    // Refine the classes by the keys visited
    if (!partial) begin
      int split_of [int];
      foreach (loose[group_index]) begin
        int visited;
        int seen;
        visited = (hits.exists(group_index) ? hits[group_index] : 0) + loose[group_index];
        seen    = listed.exists(group_index) ? listed[group_index] : 0;
        if (merged.exists(group_index)) begin
          continue;
        end
        if (visited < class_keys[group_index]) begin
          split = allocate_class(visited, seen);
          class_keys[group_index] -= visited;
          class_ids[group_index]  -= seen;
          split_of[group_index] = split;
        end
      end
      foreach (visit_key[index]) begin
        if (visit_kind[index] == KIND_HIT || visit_kind[index] == KIND_LOOSE) begin
          group = key_class[visit_key[index]];
          if (group >= 0 && split_of.exists(group)) begin
            key_class[visit_key[index]] = split_of[group];
          end
        end
      end
      foreach (entry_id[index]) begin
        if (!entry_new[index] && entry_id[index] < BRICKS) begin
          group = id_class[entry_id[index]];
          if (group >= 0 && split_of.exists(group)) begin
            id_class[entry_id[index]] = split_of[group];
          end
        end
      end

      // Evictions need a key whose brick the bench can name
      foreach (evicted[index]) begin
        int found;
        group = key_class[evicted[index]];
        if (group < 0 || class_keys[group] != 1 || class_ids[group] != 1) begin
          fail($sformatf("frame %0d: evicted key %0d has no brick of its own in the bench's record", frame,
                         evicted[index]));
          continue;
        end
        found = -1;
        for (int id = 0; id < BRICKS; id++) begin
          if (id_class[id] == group) begin
            found = id;
          end
        end
        id_class[found]  = -1;
        id_barred[found] = frame;
        key_class[evicted[index]] = -1;
        class_keys[group] = 0;
        class_ids[group]  = 0;
      end
      foreach (missing_evict[index]) begin
        if (key_class[missing_evict[index]] >= 0) begin
          fail($sformatf("frame %0d: key %0d missed by eviction holds a brick in the bench's record", frame,
                         missing_evict[index]));
        end
      end

      // The frame's new bricks, with any loose groups that missed
      if (new_keys.size() > 0 || merged.size() > 0) begin
        int keys_total;
        int ids_total;
        int target;
        keys_total = new_keys.size();
        ids_total  = new_ids.size();
        foreach (merged[group_index]) begin
          keys_total += (hits.exists(group_index) ? hits[group_index] : 0) + loose[group_index];
          ids_total  += listed.exists(group_index) ? listed[group_index] : 0;
        end
        target = allocate_class(keys_total, ids_total);
        foreach (new_keys[index]) begin
          key_class[new_keys[index]] = target;
        end
        foreach (new_ids[index]) begin
          id_class[new_ids[index]] = target;
        end
        foreach (merged[group_index]) begin
          int visited;
          int seen;
          visited = (hits.exists(group_index) ? hits[group_index] : 0) + loose[group_index];
          seen    = listed.exists(group_index) ? listed[group_index] : 0;
          class_keys[group_index] -= visited;
          class_ids[group_index]  -= seen;
        end
        foreach (visit_key[index]) begin
          if (visit_kind[index] == KIND_HIT || visit_kind[index] == KIND_LOOSE) begin
            if (key_class[visit_key[index]] >= 0 && merged.exists(key_class[visit_key[index]])) begin
              key_class[visit_key[index]] = target;
            end
          end
        end
        foreach (entry_id[index]) begin
          if (!entry_new[index] && entry_id[index] < BRICKS && id_class[entry_id[index]] >= 0) begin
            if (merged.exists(id_class[entry_id[index]])) begin
              id_class[entry_id[index]] = target;
            end
          end
        end
      end
    end else begin
      foreach (new_ids[index]) begin
        id_class[new_ids[index]] = allocate_class(0, 1);
      end
    end

    if (verbose) begin
      $display("%0.1f ns frame %0d: %0d entries, %0d new (%0d to %0d), %0d drops, cut %0b", $realtime, frame,
               entry_id.size(), count_new_seen, new_lo, new_hi, drops, partial);
    end
    frames_checked++;
  endtask

  // ====================================================================
  // Visible-list monitor
  // ====================================================================

  bit          monitor_armed     = 1'b0;
  int          cut_next_frame    = -1;
  int          reset_cycles      = 0;
  bit          core_released     = 1'b0;
  bit          output_hold       = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  int          beats_in_frame    = 0;
  bit          expect_ready_low  = 1'b1;
  bit          vis_quiet         = 1'b1;
  int          window_entries    = -1;
  bit          window_open       = 1'b0;
  int          window_count      = 0;
  realtime     window_start      = 0;
  realtime     window_end        = 0;
  realtime     last_frame_end    = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles++;
      output_hold = 1'b0;
      // Power-on flops hold their start values until the reset has acted,
      // so the first reset is judged from its third edge and every later
      // one from its first.
      if (core_released || reset_cycles > 2) begin
        if (vis_tvalid === 1'b1 && vis_tready === 1'b1 && vis_tlast === 1'b1) begin
          fail($sformatf("a beat with vis_tlast is taken at edge %0d of a core reset", reset_cycles));
        end else if (vis_tvalid !== 1'b0) begin
          fail($sformatf("vis_tvalid is %b at edge %0d of a core reset", vis_tvalid, reset_cycles));
        end
        if (depth_tready !== 1'b0) begin
          fail($sformatf("depth_tready is %b at edge %0d of a core reset", depth_tready, reset_cycles));
        end
      end
      if (reset_cycles > 2) begin
        if (entry_id.size() > 0 || beats_in_frame > 0) begin
          entry_id.delete();
          entry_new.delete();
          beats_in_frame = 0;
        end
        if (cut_next_frame >= 0) begin
          frames_checked = cut_next_frame;
        end
      end
    end else if (monitor_armed) begin
      reset_cycles  = 0;
      core_released = 1'b1;

      // Depth input held off
      if (expect_ready_low && depth_tready !== 1'b0) begin
        fail("depth_tready is high before a configuration has been committed");
      end

      // Stream rules
      if (output_hold) begin
        if (vis_tvalid !== 1'b1) begin
          fail("vis_tvalid fell before the beat was taken");
        end else if (vis_tdata !== held_data || vis_tkeep !== held_keep || vis_tlast !== held_last) begin
          fail("visible-list beat changed while waiting for vis_tready");
        end
      end
      if (vis_tvalid !== 1'b0 && vis_tvalid !== 1'b1) begin
        fail("vis_tvalid is unknown");
      end
      output_hold = vis_tvalid === 1'b1 && vis_tready === 1'b0;
      held_data   = vis_tdata;
      held_keep   = vis_tkeep;
      held_last   = vis_tlast;

      if (vis_tvalid === 1'b1 && vis_quiet) begin
        fail("visible-list beat after a core reset before any depth beat");
      end
      if (vis_tvalid === 1'b1 && vis_tready === 1'b1) begin
        take_beat();
      end
    end
  end

  task automatic take_beat();
    bit legal;
    if ($isunknown(vis_tkeep) || $isunknown(vis_tlast)) begin
      fail("vis_tkeep or vis_tlast is unknown");
      return;
    end
    legal = 1'b0;
    if (vis_tlast) begin
      legal = vis_tkeep == 8'h03 || vis_tkeep == 8'h0F || vis_tkeep == 8'h3F || vis_tkeep == 8'hFF;
      if (vis_tkeep == 8'h00 && beats_in_frame == 0) begin
        legal = 1'b1;
      end
    end else begin
      legal = vis_tkeep == 8'hFF;
    end
    if (!legal) begin
      fail($sformatf("vis_tkeep %02h with vis_tlast %0b after %0d beats of the frame", vis_tkeep, vis_tlast,
                     beats_in_frame));
    end
    for (int entry = 0; entry < 4; entry++) begin
      logic [15:0] value;
      value = vis_tdata[16*entry +: 16];
      if (vis_tkeep[2*entry +: 2] == 2'b11) begin
        if ($isunknown(value)) begin
          fail("visible-list entry is unknown");
          continue;
        end
        if (value[14:13] != 2'b00) begin
          fail($sformatf("visible-list entry %04h has bits 14:13 set", value));
        end
        entry_id.push_back(int'(value[12:0]));
        entry_new.push_back(value[15]);
        tally_entries++;
        if (window_open) begin
          window_count++;
          if (window_count == window_entries) begin
            window_end  = $realtime;
            window_open = 1'b0;
          end
        end
      end else if (value !== 16'h0000) begin
        fail($sformatf("unused visible-list entry %0d is %04h", entry, value));
      end
    end
    beats_in_frame++;
    if (vis_tlast) begin
      last_frame_end = $realtime;
      tally_frames++;
      check_frame();
      entry_id.delete();
      entry_new.delete();
      beats_in_frame = 0;
    end
  endtask

  // ====================================================================
  // Output backpressure
  // ====================================================================

  int          ready_low_percent = 0;
  logic [31:0] ready_lfsr        = 32'h1234_5678;

  always @(negedge core_clk) begin
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    vis_tready <= (ready_lfsr % 100) >= ready_low_percent;
  end

  // ====================================================================
  // APB reset monitor
  // ====================================================================

  int apb_reset_edges   = 0;
  bit apb_released_once = 1'b0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      if ((apb_released_once || apb_reset_edges > 2) && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b at edge %0d of an APB reset (psel %b, penable %b)", apb_pready,
                       apb_reset_edges, apb_psel, apb_penable));
      end
    end else begin
      apb_reset_edges   = 0;
      apb_released_once = 1'b1;
    end
  end

  // ====================================================================
  // APB master
  // ====================================================================

  bit apb_wait_allowed = 1'b0;

  bit apb_aligned = 1'b0;
  int refused_reads_with_data = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, output bit error, output int waits);
    if (!apb_aligned) begin
      @(negedge apb_pclk);
    end
    apb_aligned = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is unknown at %03h", address));
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    data  = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (error && !write && apb_prdata !== 32'd0) begin
      if (refused_reads_with_data == 0) begin
        fail($sformatf("read of %03h with pslverr returns %08h", address, apb_prdata));
      end
      refused_reads_with_data++;
    end
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
      fail($sformatf("apb_pslverr is unknown at %03h", address));
    end
    if (waits > 0 && !(write && address == REG_COMMIT) && !apb_wait_allowed) begin
      fail($sformatf("apb_pready low for %0d cycles at %03h", waits, address));
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit error_expected);
    logic [31:0] data;
    bit          error;
    int          waits;
    apb_transfer(1'b1, address, value, data, error, waits);
    if (error !== error_expected) begin
      fail($sformatf("write of %08h to %03h: pslverr %0b, %0b expected", value, address, error, error_expected));
    end
    if (!error) begin
      if (address == REG_STATUS_CLEAR && value[STATUS_DROP_SEEN]) begin
        tally_drop_seen = 1'b0;
      end
      if (address == REG_COMMIT && value[0]) begin
        expect_ready_low = 1'b0;
        // A frame uses the set that is pending when its first beat is
        // taken, and the core takes the held set within four core cycles
        // of the completing edge (interface specification, section 9), so
        // the host waits that long before it sends the next frame.
        repeat (COMMIT_TAKE_CYCLES) @(posedge core_clk);
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    apb_transfer(1'b0, address, '0, data, error, waits);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input bit error_expected);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error !== error_expected) begin
      fail($sformatf("read of %03h: pslverr %0b, %0b expected", address, error, error_expected));
    end else if (!error && ((data & mask) !== (expected & mask))) begin
      fail($sformatf("read of %03h: %08h, %08h expected under mask %08h", address, data, expected, mask));
    end
  endtask

  // An access meets a reset when the reset is low at one of its apb_pclk
  // edges. The master leaves an access that has not completed once
  // leave_access is set, as a master in reset would.
  bit leave_access = 1'b0;

  task automatic straddle_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                                   output bit completed, output bit error, output logic [31:0] data,
                                   output bit met_core, output bit met_apb);
    int waits;
    completed   = 1'b0;
    error       = 1'b0;
    data        = '0;
    apb_aligned = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = value;
    @(posedge apb_pclk);
    met_core = core_rst_n === 1'b0;
    met_apb  = apb_presetn === 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      met_core = met_core || core_rst_n === 1'b0;
      met_apb  = met_apb || apb_presetn === 1'b0;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        data      = apb_prdata;
        error     = apb_pslverr === 1'b1;
        break;
      end
      if (leave_access) begin
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // STATUS readings wait for a fresh snapshot first
  task automatic status_settle();
    repeat (SETTLE_APB_CYCLES + 8) @(posedge apb_pclk);
  endtask

  task automatic poll_status(input logic [31:0] expected, input logic [31:0] mask, input int limit_us);
    logic [31:0] data;
    bit          error;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      apb_read(REG_STATUS, data, error);
      if (!error && (data & mask) == (expected & mask)) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("STATUS %08h never reached %08h under mask %08h", data, expected, mask));
        break;
      end
      repeat (10) @(posedge apb_pclk);
    end
  endtask

  // ====================================================================
  // TAP
  // ====================================================================

  task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  bit   tap_at_reset = 1'b1;
  event tap_dr_scan;

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    bit bit_out;
    data_out = '0;
    // TMS must be high at the first edge after trst_n rises
    if (tap_at_reset) begin
      tap_quiet_step(1'b1);
      tap_quiet_step(1'b0);
      tap_at_reset = 1'b0;
    end
    if (!instruction) begin
      -> tap_dr_scan;
    end
    tap_quiet_step(1'b1);
    if (instruction) begin
      tap_quiet_step(1'b1);
    end
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
  endtask

  // tdo is low outside Shift-IR and Shift-DR
  task automatic tap_quiet_step(input bit mode);
    bit bit_out;
    tap_step(mode, 1'b0, bit_out);
    if (bit_out !== 1'b0) begin
      fail("tdo is not low outside the shift states");
    end
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("instruction register captured %04b", captured[3:0]));
    end
  endtask

  task automatic tap_check_idcode(input bit load);
    logic [63:0] captured;
    if (load) begin
      tap_instruction(IR_IDCODE);
    end
    tap_scan(1'b0, 32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h", captured[31:0]));
    end
  endtask

  task automatic tap_check_bypass();
    logic [63:0] captured;
    tap_instruction(IR_BYPASS);
    tap_scan(1'b0, 9, 64'h0AD, captured);
    if (captured[8:0] !== 9'h15A) begin
      fail($sformatf("BYPASS returned %03h for 0ad", captured[8:0]));
    end
  endtask

  task automatic tap_bist_status(output logic [2:0] value);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_scan(1'b0, 3, 64'd0, captured);
    value = captured[2:0];
  endtask

  // A run given +ram_fault=NAME has a macro model that returns a wrong bit,
  // so every memory test in it must report a failure.
  bit      ram_fault_given    = 1'b0;
  realtime bist_start_time    = 0;
  bit      bist_fail_known    = 1'b1;
  bit      bist_fail_expected = 1'b0;

  task automatic tap_bist_start();
    logic [63:0] captured;
    tap_instruction(IR_BIST_START);
    tap_scan(1'b0, 1, 64'd1, captured);
    bist_start_time = $realtime;
    bist_fail_known = 1'b0;
  endtask

  task automatic tap_bist_wait(input bit running, input bit timed, input int limit_us);
    logic [2:0] value;
    realtime    limit;
    bit         seen_running;
    int         cycles;
    limit        = $realtime + limit_us * 1000.0;
    seen_running = 1'b0;
    forever begin
      tap_bist_status(value);
      if (running && value[2]) begin
        break;
      end
      if (!running && value[0]) begin
        if (value[1] !== ram_fault_given) begin
          fail($sformatf("memory test reports fail %0b, %0b expected", value[1], ram_fault_given));
        end
        if (value[2]) begin
          fail("memory test reports done while running");
        end
        bist_fail_known    = 1'b1;
        bist_fail_expected = ram_fault_given;
        if (timed) begin
          cycles = int'(($realtime - bist_start_time) / core_period);
          $display("%0.1f ns memory test done after at most %0d core cycles", $realtime, cycles);
          if (cycles < BIST_MIN_CYCLES || cycles > BIST_MAX_CYCLES) begin
            fail($sformatf("memory test took %0d core cycles, %0d to %0d expected", cycles, BIST_MIN_CYCLES,
                           BIST_MAX_CYCLES));
          end
        end
        break;
      end
      if (!running && seen_running && !value[2]) begin
        fail($sformatf("BIST_STATUS running fell without done (%03b)", value));
        break;
      end
      seen_running = seen_running || value[2];
      if ($realtime > limit) begin
        fail($sformatf("BIST_STATUS stays at %03b", value));
        break;
      end
    end
  endtask

  // ====================================================================
  // Depth driver
  // ====================================================================

  task automatic send_beat(input logic [63:0] data, input bit user, input bit last, input int idle,
                           input bit window);
    int waited;
    repeat (idle) @(negedge core_clk);
    @(negedge core_clk);
    depth_tdata  = data;
    depth_tuser  = user;
    depth_tlast  = last;
    depth_tvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge core_clk);
      if (depth_tready === 1'b1 && core_rst_n) begin
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail("depth beat never taken");
        $display("BENCH FAIL: the depth input stalls");
        $finish;
      end
    end
    vis_quiet = 1'b0;
    if (window && window_entries > 0) begin
      window_start = $realtime;
      window_open  = 1'b1;
      window_count = 0;
    end
    @(negedge core_clk);
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic core_reset_pulse(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic after_core_reset(input int next_frame);
    reset_tallies();
    bist_fail_known    = 1'b1;
    bist_fail_expected = 1'b0;
    reset_map_state();
    expect_ready_low = 1'b1;
    vis_quiet        = 1'b1;
    frames_checked   = next_frame;
  endtask

  // Accesses in the first cycle after a core reset ends
  task automatic first_access_after_core_reset();
    fork
      begin
        depth_tdata  = 64'h0100_0100_0100_0100;
        depth_tuser  = 1'b1;
        depth_tvalid = 1'b1;
        repeat (4) begin
          @(posedge core_clk);
          if (depth_tready !== 1'b0) begin
            fail("depth beat taken in the first cycles after a core reset");
          end
        end
        @(negedge core_clk);
        depth_tvalid = 1'b0;
        depth_tuser  = 1'b0;
      end
      begin
        logic [31:0] data;
        bit          error;
        apb_read(REG_KEYS, data, error);
        if (!error) begin
          fail("KEYS answered without pslverr during initialization");
        end
      end
    join
  endtask

  task automatic do_core_reset(input logic [23:0] argument, input logic [63:0] data);
    if (data[16]) begin
      apb_write(REG_COMMIT, 32'd1, 1'b0);
      repeat (argument[15:8]) @(negedge core_clk);
    end
    // Reset while a visible-list beat waits for vis_tready
    if (argument[16]) begin
      int waited;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!(vis_tvalid === 1'b1 && vis_tready === 1'b0) && waited < 4000);
      if (waited >= 4000) begin
        fail("no visible-list beat waits before the core reset");
      end
    end
    cut_next_frame = int'(data[15:0]);
    core_reset_pulse(int'(argument[7:0]));
    after_core_reset(int'(data[15:0]));
    first_access_after_core_reset();
    cut_next_frame = -1;
  endtask

  task automatic do_apb_reset(input logic [23:0] argument, input logic [63:0] data);
    if (data[16]) begin
      apb_write(REG_COMMIT, 32'd1, 1'b0);
      repeat (argument[15:8]) @(negedge apb_pclk);
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (argument[7:0]) @(negedge apb_pclk);
    apb_presetn = 1'b1;

    // An access starts in the first cycle after the release, or a set
    // number of cycles later. During a map clear it is a second MAP_CLEAR,
    // which must be refused.
    apb_aligned      = 1'b1;
    apb_wait_allowed = 1'b1;
    if (data[17]) begin
      repeat (data[23:20]) @(negedge apb_pclk);
      apb_write(REG_MAP_CLEAR, 32'd1, 1'b1);
      apb_aligned = 1'b1;
    end
    apb_write(REG_EVICT_KEY, 32'h000A_BCDE, 1'b0);
    apb_wait_allowed = 1'b0;
    apb_read_check(REG_EVICT_KEY, 32'h000A_BCDE, 32'hFFFF_FFFF, 1'b0);
  endtask

  task automatic do_tap_reset(input logic [23:0] argument);
    if (argument[8]) begin
      @(negedge core_clk);
      tms    = 1'b1;
      trst_n = 1'b0;
      repeat (argument[7:0]) @(negedge core_clk);
      trst_n = 1'b1;
      tap_at_reset = 1'b1;
    end else begin
      @(negedge tck);
      tms    = 1'b1;
      trst_n = 1'b0;
      repeat (argument[7:0]) @(negedge tck);
      trst_n = 1'b1;
      tap_at_reset = 1'b1;
      tap_check_idcode(1'b0);
    end
  endtask

  task automatic do_all_resets(input int next_frame);
    cut_next_frame = next_frame;
    fork
      core_reset_pulse(8);
      begin
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (4) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        tms    = 1'b1;
        trst_n = 1'b0;
        repeat (4) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    after_core_reset(next_frame);
    cut_next_frame = -1;
    tap_at_reset   = 1'b1;
  endtask

  // Straddled accesses: 0 a write, 1 a read, 2 a second COMMIT waiting for
  // the acknowledgement of the first
  function automatic string access_name(input int kind, input bit core_domain);
    case (kind)
      0:       return core_domain ? "EVICT write" : "EVICT_KEY write";
      1:       return core_domain ? "KEYS read" : "ID read";
      default: return "waiting COMMIT";
    endcase
  endfunction

  task automatic straddle_core_reset(input int kind, input int offset, input int next_frame);
    bit          completed;
    bit          error;
    bit          met_core;
    bit          met_apb;
    logic [31:0] data;
    string       name;
    name = access_name(kind, 1'b1);
    apb_write(REG_COMMIT, 32'd1, 1'b0);
    cut_next_frame = next_frame;
    fork
      begin
        case (kind)
          0:       straddle_transfer(1'b1, REG_EVICT, 32'd1, completed, error, data, met_core, met_apb);
          1:       straddle_transfer(1'b0, REG_KEYS, 32'd0, completed, error, data, met_core, met_apb);
          default: straddle_transfer(1'b1, REG_COMMIT, 32'd1, completed, error, data, met_core, met_apb);
        endcase
      end
      begin
        repeat (offset) @(negedge core_clk);
        core_reset_pulse(8);
      end
    join

    // A core-backed access that meets the reset answers with pslverr
    if (!completed) begin
      fail($sformatf("%s across a core reset (offset %0d) never completes", name, offset));
    end else if (met_core && !error) begin
      fail($sformatf("%s meeting a core reset (offset %0d) completes without pslverr", name, offset));
    end else if (!met_core && error) begin
      fail($sformatf("%s before a core reset (offset %0d) answers with pslverr", name, offset));
    end else if (error && data !== 32'd0) begin
      fail($sformatf("%s with pslverr returns %08h", name, data));
    end
    if (verbose) begin
      $display("%0.1f ns %s, core reset at offset %0d: met %0b, pslverr %0b", $realtime, name, offset, met_core,
               error);
    end
    after_core_reset(next_frame);
    first_access_after_core_reset();
    cut_next_frame = -1;
  endtask

  task automatic straddle_apb_reset(input int kind, input int offset);
    bit          completed;
    bit          error;
    bit          met_core;
    bit          met_apb;
    logic [31:0] data;
    string       name;
    name = access_name(kind, 1'b0);
    if (kind == 2) begin
      apb_write(REG_COMMIT, 32'd1, 1'b0);
    end else begin
      @(negedge apb_pclk);
    end
    leave_access = 1'b0;
    fork
      begin
        case (kind)
          0:       straddle_transfer(1'b1, REG_EVICT_KEY, 32'h0001_2345, completed, error, data, met_core, met_apb);
          1:       straddle_transfer(1'b0, REG_ID, 32'd0, completed, error, data, met_core, met_apb);
          default: straddle_transfer(1'b1, REG_COMMIT, 32'd1, completed, error, data, met_core, met_apb);
        endcase
      end
      begin
        repeat (offset) @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (2) @(negedge apb_pclk);
        leave_access = 1'b1;
        repeat (2) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    leave_access = 1'b0;

    // An access that meets the reset never completes
    if (met_apb && completed) begin
      fail($sformatf("%s meeting an APB reset (offset %0d) completes", name, offset));
    end
    if (verbose) begin
      $display("%0.1f ns %s, APB reset at offset %0d: met %0b, completed %0b", $realtime, name, offset, met_apb,
               completed);
    end

    // The first access after the release waits, and the write had no effect
    apb_aligned      = 1'b1;
    apb_wait_allowed = 1'b1;
    apb_read_check(REG_EVICT_KEY, 32'd0, 32'hFFFF_FFFF, 1'b0);
    apb_wait_allowed = 1'b0;
  endtask

  // ====================================================================
  // Commands that meet
  // ====================================================================

  task automatic wait_commands_done();
    status_settle();
    poll_status(32'd1 << STATUS_CORE_READY, (32'd1 << STATUS_CORE_READY) | (32'd1 << STATUS_EVICT_BUSY)
                | (32'd1 << STATUS_CLEAR_BUSY) | (32'd1 << STATUS_BIST_RUN), 100);
    status_settle();
  endtask

  // The second write starts gap APB cycles after the first has completed
  task automatic apb_gap(input int gap);
    repeat (gap) @(negedge apb_pclk);
    apb_aligned = 1'b1;
  endtask

  // An EVICT written while a map clear is outstanding is refused
  task automatic clear_then_evict(input int gap, input logic [31:0] key);
    logic [31:0] value;
    bit          error;
    apb_write(REG_EVICT_KEY, key, 1'b0);
    apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
    apb_gap(gap);
    apb_write(REG_EVICT, 32'd1, 1'b1);
    wait_commands_done();
    apb_read(REG_STATUS, value, error);
    if (error || value[STATUS_EVICT_MISS]) begin
      fail($sformatf("EVICT %0d APB cycles after MAP_CLEAR: STATUS %08h, pslverr %0b", gap, value, error));
    end
    apb_write(REG_STATUS_CLEAR, 32'd1 << STATUS_EVICT_MISS, 1'b0);
  endtask

  // A MAP_CLEAR written after an accepted EVICT is refused, or taken after
  // the eviction has finished. The map holds no other brick, so either way
  // the brick's ID returns to the free list.
  task automatic evict_then_clear(input int gap, input logic [31:0] key);
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    bit          refused;
    int          waits;
    apb_write(REG_EVICT_KEY, key, 1'b0);
    apb_write(REG_EVICT, 32'd1, 1'b0);
    apb_gap(gap);
    apb_transfer(1'b1, REG_MAP_CLEAR, 32'd1, unused, refused, waits);
    wait_commands_done();
    tally_evictions++;
    apb_read(REG_STATUS, value, error);
    if (error || value[STATUS_EVICT_MISS]) begin
      fail($sformatf("MAP_CLEAR %0d APB cycles after EVICT (pslverr %0b): STATUS %08h", gap, refused, value));
    end
    apb_read_check(REG_EVICTIONS, tally_evictions, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_FREE_IDS, FREE_AT_REST, 32'hFFFF_FFFF, 1'b0);
    apb_write(REG_STATUS_CLEAR, (32'd1 << STATUS_EVICT_MISS) | (32'd1 << 1), 1'b0);
    if (verbose) begin
      $display("%0.1f ns MAP_CLEAR %0d APB cycles after EVICT: pslverr %0b", $realtime, gap, refused);
    end
  endtask

  // A BIST start meets an accepted EVICT. Either the eviction finishes
  // before the test, or it waits for the test and the initialization after
  // it and then misses on the cleared map. The EVICT write starts delay ns
  // after the BIST_START data scan begins, whose Update-DR comes four TCK
  // cycles later.
  int          bist_evict_delay;
  bit          bist_evict_refused;
  logic [31:0] bist_evict_count;

  task automatic evict_at_bist_start(input int delay, input logic [31:0] key);
    logic [31:0] value;
    bit          error;
    int          waits;
    bist_evict_delay = delay;
    apb_write(REG_EVICT_KEY, key, 1'b0);
    apb_read(REG_EVICTIONS, bist_evict_count, error);
    fork
      tap_bist_start();
      begin
        @(tap_dr_scan);
        #(delay * 1.0);
        @(negedge apb_pclk);
        apb_aligned = 1'b1;
        apb_transfer(1'b1, REG_EVICT, 32'd1, value, bist_evict_refused, waits);
      end
    join
  endtask

  // Outcome once the test has ended
  task automatic evict_at_bist_end();
    logic [31:0] value;
    bit          error;
    bit          miss;
    string       outcome;
    wait_commands_done();
    apb_read(REG_STATUS, value, error);
    miss = value[STATUS_EVICT_MISS];
    if (!bist_evict_refused && !miss) begin
      bist_evict_count++;
      tally_evictions++;
    end
    apb_read_check(REG_EVICTIONS, bist_evict_count, 32'hFFFF_FFFF, 1'b0);
    if (bist_evict_refused && miss) begin
      fail($sformatf("EVICT %0d ns into the BIST start refused, yet evict_miss is set", bist_evict_delay));
    end
    apb_write(REG_STATUS_CLEAR, (32'd1 << STATUS_EVICT_MISS) | (32'd1 << 1), 1'b0);
    if (bist_evict_refused) begin
      outcome = "refused";
    end else if (miss) begin
      outcome = "run after the test, missed";
    end else begin
      outcome = "run before the test";
    end
    $display("%0.1f ns EVICT %0d ns into the BIST start: %s", $realtime, bist_evict_delay, outcome);
  endtask

  // ====================================================================
  // Checks at rest
  // ====================================================================

  task automatic check_counters(input logic [23:0] argument, input logic [63:0] data);
    logic [31:0] value;
    bit          error;
    int          expected_free;
    status_settle();
    apb_read(REG_KEYS, value, error);
    if (error || value < data[31:0] || value > data[63:32]) begin
      fail($sformatf("KEYS %0d, %0d to %0d expected", value, data[31:0], data[63:32]));
    end
    apb_read_check(REG_DROPS, tally_drops, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_ENTRIES, tally_entries, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_FRAMES, tally_frames, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_EVICTIONS, tally_evictions, 32'hFFFF_FFFF, 1'b0);
    if (argument[0]) begin
      expected_free = FREE_AT_REST - held_ids();
      if (expected_free < 0) begin
        expected_free = 0;
      end
      apb_read_check(REG_FREE_IDS, expected_free, 32'hFFFF_FFFF, 1'b0);
    end
  endtask

  // FRAMES read with its setup phase at the first apb_pclk edge at least
  // the settle time after the edge that took the next frame's last beat
  task automatic settled_read();
    int unsigned frames_before;
    realtime     settled;
    realtime     limit;
    frames_before = tally_frames;
    limit         = $realtime + 400000.0;
    while (tally_frames == frames_before && $realtime < limit) begin
      @(posedge core_clk);
    end
    if (tally_frames == frames_before) begin
      fail("no frame closed before the settled read");
      return;
    end
    settled = last_frame_end + SETTLE_APB_CYCLES * 5.0 + SETTLE_CORE_CYCLES * core_period;
    @(negedge apb_pclk);
    while ($realtime + 2.5 < settled) begin
      @(negedge apb_pclk);
    end
    if (verbose) begin
      $display("%0.1f ns FRAMES read, setup edge %0.1f ns after the last beat", $realtime,
               $realtime + 2.5 - last_frame_end);
    end
    apb_aligned = 1'b1;
    apb_read_check(REG_FRAMES, tally_frames, 32'hFFFF_FFFF, 1'b0);
  endtask

  task automatic check_status(input logic [23:0] argument, input logic [63:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = data[31:0];
    mask     = data[63:32] | 32'hFFFF_FC00;
    if (argument[17]) begin
      expected[STATUS_DROP_SEEN] = tally_drop_seen;
      mask[STATUS_DROP_SEEN]     = 1'b1;
    end
    if (bist_fail_known) begin
      expected[STATUS_BIST_FAIL] = bist_fail_expected;
      mask[STATUS_BIST_FAIL]     = 1'b1;
    end
    status_settle();
    apb_read_check(REG_STATUS, expected, mask, 1'b0);
  endtask

  task automatic wait_frames(input int count, input int idle);
    realtime limit;
    limit = $realtime + 400000.0;
    while (frames_checked < count) begin
      @(posedge core_clk);
      if ($realtime > limit) begin
        fail($sformatf("frame %0d never closed", frames_checked));
        break;
      end
    end
    repeat (idle) @(posedge core_clk);
  endtask

  // ====================================================================
  // Directed claim waiters and memory faults of one slice
  // ====================================================================

  localparam logic [7:0] OP_WAITER_SLICE = 8'h22;
  localparam logic [7:0] OP_SLICE_FAULT  = 8'h65;
  localparam logic [7:0] OP_FAULT_SLICE  = 8'h66;
  localparam int         NO_SLICE        = 255;

  // A waiter frame that neither takes a depth beat nor gives a visible
  // beat for this long while it is open has lost a descent context
  localparam int WAITER_STALL_CYCLES = 3000;

  int waiter_slice  = -1;
  int waiter_starts = 0;
  int waiter_base   = 0;
  int waiter_quiet  = 0;

  // Frames of one slice's keys, so that its contexts wait on each other's
  // claims. A waiter that wakes out of turn, or waits on the wrong claim,
  // then waits for a decision on its node that no later key makes, so its
  // frame stays open.
  task automatic waiter_slice_start(input int slice_index);
    waiter_slice  = slice_index;
    waiter_starts = 0;
    waiter_base   = frames_checked;
    waiter_quiet  = 0;
  endtask

  always @(posedge core_clk) begin
    if (waiter_slice >= 0 && core_rst_n) begin
      if (depth_tvalid === 1'b1 && depth_tready === 1'b1 && depth_tuser === 1'b1) begin
        waiter_starts++;
      end
      if ((depth_tvalid === 1'b1 && depth_tready === 1'b1) || (vis_tvalid === 1'b1 && vis_tready === 1'b1)
          || frames_checked - waiter_base >= waiter_starts) begin
        waiter_quiet = 0;
      end else begin
        waiter_quiet++;
      end
      if (waiter_quiet == WAITER_STALL_CYCLES) begin
        fail($sformatf("slice %0d waiter frames: frame %0d open without a depth or visible beat for %0d cycles, %s",
                       waiter_slice, frames_checked, WAITER_STALL_CYCLES, "so a descent context was left waiting"));
        $display("BENCH FAIL: slice %0d waiter frames stall", waiter_slice);
        $finish;
      end
    end
  end

  // The banks' fault is moved to one slice at a time during a run
  string fault_slice_path = "";

  task automatic move_slice_fault(input int slice_index);
    fault_slice_path      = $sformatf("u_slice%0d.", slice_index);
    oba_ram_fault::path   = fault_slice_path;
    oba_ram_fault::serial = oba_ram_fault::serial + 1;
  endtask

  // A memory fault planted in one slice's banks (+ram_fault_path, or moved
  // there by the script) must reach both status views
  task automatic check_slice_fault();
    string       path;
    logic [2:0]  tap_value;
    logic [31:0] value;
    bit          error;
    if (!ram_fault_given) begin
      path = "no macro";
    end else if (fault_slice_path != "") begin
      path = fault_slice_path;
    end else if (!$value$plusargs("ram_fault_path=%s", path)) begin
      path = "every instance";
    end
    tap_bist_status(tap_value);
    if (tap_value[0] !== 1'b1 || tap_value[1] !== ram_fault_given) begin
      fail($sformatf("memory fault in %s: BIST_STATUS %03b, done and fail %0b expected", path, tap_value,
                     ram_fault_given));
    end
    status_settle();
    apb_read(REG_STATUS, value, error);
    if (error || value[STATUS_BIST_FAIL] !== ram_fault_given) begin
      fail($sformatf("memory fault in %s: STATUS %08h (pslverr %0b), bist_fail %0b expected", path, value, error,
                     ram_fault_given));
    end
  endtask

  // ====================================================================
  // Free ID low-water mark
  // ====================================================================

  localparam logic [11:0] REG_MIN_FREE_IDS   = 12'h038;
  localparam logic [31:0] CLEAR_REARM        = 32'h0000_0400;
  localparam logic [31:0] CLEAR_STICKY       = 32'h0000_020E;
  localparam logic [31:0] CLEAR_EVICT_MISS   = 32'h0000_0200;
  localparam int          FREE_AFTER_INIT    = 6144;
  localparam int          STATUS_MAP_CLEARED = 1;

  // Two geometries, written from IMAGE_WIDTH (0x100) on. In the plane,
  // pixel (column, row) of a 64 x 16 frame at depth 4096 looks into brick
  // (column, row, 0). In the line, pixel 0 of a 4 x 2 frame at depth 256 j
  // looks into brick (100, 100, j).
  localparam int PLANE_DEPTH = 4096;
  localparam int LINE_ANCHOR = 1;

  localparam logic [31:0] PLANE_SET [16] = '{64, 16, 0, 0, 128, 128, 128, 0, 0, 0, 256, 0, 0, 0, 256, 0};
  localparam logic [31:0] LINE_SET  [16] = '{4, 2, 0, 0, 25728, 25728, 128, 0, 0, 4096, 0, 0, 0, 0, 0, 0};
  localparam logic [11:0] SET_ADDRESS [16] = '{12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118,
                                               12'h120, 12'h124, 12'h128, 12'h130, 12'h134, 12'h138, 12'h140,
                                               12'h144, 12'h148};

  // Offsets from a depth beat to the start of a STATUS_CLEAR write, swept
  // in half core cycles across the cycle in which the beat's allocation
  // (or the frame close that frees a quarantined ID) changes FREE_IDS.
  // The windows come from the latencies of this design, not from the
  // specification, which leaves them free.
  localparam real SWEEP_ALLOC_NS = 20.5;
  localparam real SWEEP_CLOSE_NS = 4.5;
  localparam real SWEEP_STEP_NS  = 0.5;
  localparam int  SWEEP_TRIALS   = 12;

  int unsigned low_frames   = 0;
  bit          low_stop     = 1'b0;
  bit          low_watching = 1'b0;
  int unsigned low_floor    = 0;
  logic [31:0] low_last     = '0;
  int          low_pairs    = 0;
  int          low_falls    = 0;
  int          low_count    = 0;
  real         sweep_placed [SWEEP_TRIALS];
  bit          sweep_raised [SWEEP_TRIALS];

  task automatic low_configure(input bit plane);
    for (int index = 0; index < 16; index++) begin
      apb_write(SET_ADDRESS[index], plane ? PLANE_SET[index] : LINE_SET[index], 1'b0);
    end
    apb_write(REG_COMMIT, 32'd1, 1'b0);
  endtask

  function automatic logic [63:0] line_depth(input int brick);
    return 64'(brick * 256);
  endfunction

  // One beat, given up once low_stop is set
  task automatic low_beat(input logic [63:0] data, input bit user, input bit last);
    @(negedge core_clk);
    depth_tdata  = data;
    depth_tuser  = user;
    depth_tlast  = last;
    depth_tvalid = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!(depth_tready === 1'b1 && core_rst_n === 1'b1) && !low_stop);
    @(negedge core_clk);
    depth_tvalid = 1'b0;
    depth_tuser  = 1'b0;
    depth_tlast  = 1'b0;
  endtask

  // Pixels first to first + count - 1 of the plane, row by row
  task automatic plane_frame(input int first, input int count);
    logic [63:0] data;
    int          index;
    for (int row = 0; row < 16; row++) begin
      for (int beat = 0; beat < 16; beat++) begin
        data = '0;
        for (int pixel = 0; pixel < 4; pixel++) begin
          index = row * 64 + beat * 4 + pixel;
          if (index >= first && index < first + count) begin
            data[16*pixel +: 16] = 16'(PLANE_DEPTH);
          end
        end
        if (low_stop) begin
          return;
        end
        low_beat(data, row == 0 && beat == 0, beat == 15);
      end
    end
    low_frames++;
  endtask

  function automatic logic [20:0] plane_key(input int index);
    return {7'(index % 64), 7'(index / 64), 7'd0};
  endfunction

  // FREE_IDS is read first. MIN_FREE_IDS only falls in later snapshots
  // until a re-arm, so the pair must hold also when a snapshot lands
  // between the two reads.
  task automatic read_pair(output logic [31:0] free, output logic [31:0] low, output bit error);
    bit error_low;
    apb_read(REG_FREE_IDS, free, error);
    apb_aligned = 1'b1;
    apb_read(REG_MIN_FREE_IDS, low, error_low);
    error = error || error_low;
    if (!error && (low > free || free[31:13] != '0 || low[31:13] != '0)) begin
      fail($sformatf("MIN_FREE_IDS %0d read after FREE_IDS %0d", low, free));
    end
  endtask

  task automatic expect_pair(input int free_expected, input int low_expected, input string label);
    logic [31:0] free;
    logic [31:0] low;
    bit          error;
    status_settle();
    read_pair(free, low, error);
    if (error || free != free_expected || low != low_expected) begin
      fail($sformatf("%s: FREE_IDS %0d and MIN_FREE_IDS %0d (pslverr %0b), %0d and %0d expected", label, free,
                     low, error, free_expected, low_expected));
    end
    low_last = low;
  endtask

  // Pairs during traffic, with no re-arm: the mark never rises and never
  // goes below the lowest count the traffic can reach
  task automatic watch_pairs();
    logic [31:0] free;
    logic [31:0] low;
    bit          error;
    while (low_watching) begin
      read_pair(free, low, error);
      if (error) begin
        fail("FREE_IDS or MIN_FREE_IDS answers with pslverr during traffic");
        continue;
      end
      if (low > low_last) begin
        fail($sformatf("MIN_FREE_IDS rises from %0d to %0d without a re-arm", low_last, low));
      end
      if (low < low_floor || free < low_floor) begin
        fail($sformatf("FREE_IDS %0d or MIN_FREE_IDS %0d is below %0d", free, low, low_floor));
      end
      if (low < low_last) begin
        low_falls++;
      end
      low_last = low;
      low_pairs++;
    end
  endtask

  task automatic wait_low_frames();
    logic [31:0] value;
    bit          error;
    realtime     limit;
    limit = $realtime + 100000.0;
    forever begin
      apb_read(REG_FRAMES, value, error);
      if (!error && value == low_frames) begin
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("FRAMES stays at %0d, %0d expected", value, low_frames));
        break;
      end
      repeat (8) @(posedge apb_pclk);
    end
  endtask

  task automatic low_evict(input logic [20:0] key);
    apb_write(REG_EVICT_KEY, {11'd0, key}, 1'b0);
    apb_write(REG_EVICT, 32'd1, 1'b0);
    status_settle();
    poll_status(32'd1 << STATUS_CORE_READY, (32'd1 << STATUS_EVICT_BUSY) | (32'd1 << STATUS_CORE_READY), 20);
  endtask

  task automatic expect_sticky(input bit map_cleared, input bit evict_miss, input string label);
    logic [31:0] value;
    bit          error;
    apb_read(REG_STATUS, value, error);
    if (error || value[STATUS_MAP_CLEARED] !== map_cleared || value[STATUS_EVICT_MISS] !== evict_miss) begin
      fail($sformatf("%s: STATUS %08h, map_cleared %0b and evict_miss %0b expected", label, value, map_cleared,
                     evict_miss));
    end
  endtask

  // Reads during a reset or an initialization answer with pslverr and 0,
  // until the first one after core_ready rises. That one comes from a
  // snapshot taken before the re-arm (0) or after it. It is read alone,
  // since a pair may straddle the re-arm.
  task automatic low_after_reset(input string label);
    logic [31:0] low;
    bit          error;
    int          refused;
    realtime     limit;
    refused = 0;
    limit   = $realtime + 20000.0;
    forever begin
      apb_read(REG_MIN_FREE_IDS, low, error);
      if (!error) begin
        break;
      end
      if (low !== 32'd0) begin
        fail($sformatf("%s: a refused read of MIN_FREE_IDS returns %08h", label, low));
      end
      refused++;
      if ($realtime > limit) begin
        fail($sformatf("%s: MIN_FREE_IDS answers with pslverr for 20 us", label));
        break;
      end
      repeat (4) @(posedge apb_pclk);
    end
    if (low != 0 && (low < FREE_AT_REST || low > FREE_AFTER_INIT)) begin
      fail($sformatf("%s: first MIN_FREE_IDS after the initialization is %0d", label, low));
    end
    if (refused == 0) begin
      fail($sformatf("%s: no read met the initialization", label));
    end
    if (verbose) begin
      $display("%0.1f ns %s: %0d refused reads, then MIN_FREE_IDS %0d", $realtime, label, refused, low);
    end
    expect_pair(FREE_AT_REST, FREE_AT_REST, {label, ", at rest"});
  endtask

  // --------------------------------------------------------------------
  // Re-arm against a change of FREE_IDS
  // --------------------------------------------------------------------

  // A depth beat that ends the frame at core negedge B, and a STATUS_CLEAR
  // re-arm whose setup phase starts at APB negedge S, with S - B from
  // offset to offset plus half a core cycle. Both times are found ahead
  // from the clock periods, which the bench itself sets.
  task automatic rearm_near_beat(input logic [63:0] data, input real offset, output real placed);
    realtime start;
    realtime period;
    realtime beat_at;
    realtime write_at;
    int      cycles;
    @(negedge core_clk);
    start = $realtime;
    @(negedge core_clk);
    period = $realtime - start;
    start  = $realtime;
    for (cycles = 4; cycles < 64; cycles++) begin
      beat_at  = start + cycles * period;
      write_at = 5.0 * $ceil((beat_at + offset) / 5.0 - 1.0e-6);
      if (write_at - beat_at - offset < 0.5 * period && write_at > start + 0.1) begin
        break;
      end
    end
    placed = write_at - beat_at;
    fork
      begin
        repeat (cycles) @(negedge core_clk);
        if ($realtime - beat_at > 0.002 || beat_at - $realtime > 0.002) begin
          fail($sformatf("sweep beat placed at %0.3f ns, %0.3f ns planned", $realtime, beat_at));
        end
        depth_tdata  = data;
        depth_tuser  = 1'b0;
        depth_tlast  = 1'b1;
        depth_tvalid = 1'b1;
        @(posedge core_clk);
        if (depth_tready !== 1'b1) begin
          fail("sweep beat not taken at its first edge");
          while (depth_tready !== 1'b1) begin
            @(posedge core_clk);
          end
        end
        @(negedge core_clk);
        depth_tvalid = 1'b0;
        depth_tlast  = 1'b0;
      end
      begin
        while ($realtime < write_at - 0.001) begin
          @(negedge apb_pclk);
        end
        if ($realtime - write_at > 0.002) begin
          fail($sformatf("sweep write placed at %0.3f ns, %0.3f ns planned", $realtime, write_at));
        end
        apb_aligned = 1'b1;
        apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
      end
    join
  endtask

  // The anchor's hit opens the frame, and the last beat allocates brick
  // (100, 100, brick). The re-arm and the allocation meet in some order,
  // and in each the mark ends equal to the count.
  task automatic sweep_allocation(input int brick, input real offset);
    real placed;
    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
    rearm_near_beat(line_depth(brick), offset, placed);
    low_frames++;
    wait_low_frames();
    low_count--;
    expect_pair(low_count, low_count, $sformatf("allocation %0.2f ns before the re-arm", placed));
  endtask

  // The brick is evicted in an open frame, so its ID waits in quarantine
  // until the last beat closes the frame. A re-arm before the release
  // keeps the old count, one after it takes the new one.
  task automatic sweep_release(input int trial, input int brick, input real offset);
    logic [31:0] free;
    logic [31:0] low;
    bit          error;
    real         placed;
    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
    repeat (40) @(posedge core_clk);
    low_evict({7'd100, 7'd100, 7'(brick)});
    rearm_near_beat(64'd0, offset, placed);
    low_frames++;
    wait_low_frames();
    status_settle();
    read_pair(free, low, error);
    sweep_placed[trial] = placed;
    if (error || free != low_count + 1 || (low != low_count && low != low_count + 1)) begin
      fail($sformatf("release %0.2f ns before the re-arm: FREE_IDS %0d and MIN_FREE_IDS %0d (pslverr %0b) from %0d",
                     placed, free, low, error, low_count));
    end
    sweep_raised[trial] = low == low_count + 1;
    low_count++;
  endtask

  // Outcomes of the release sweep in order of offset: the old count up to
  // one offset and the new count from there on
  task automatic check_release_sweep();
    int  order [SWEEP_TRIALS];
    int  swap;
    int  steps;
    real step_at;
    for (int index = 0; index < SWEEP_TRIALS; index++) begin
      order[index] = index;
    end
    for (int first = 0; first < SWEEP_TRIALS; first++) begin
      for (int second = first + 1; second < SWEEP_TRIALS; second++) begin
        if (sweep_placed[order[second]] < sweep_placed[order[first]]) begin
          swap          = order[first];
          order[first]  = order[second];
          order[second] = swap;
        end
      end
    end
    steps   = 0;
    step_at = 0.0;
    for (int index = 1; index < SWEEP_TRIALS; index++) begin
      if (sweep_raised[order[index]] != sweep_raised[order[index - 1]]) begin
        steps++;
        step_at = sweep_placed[order[index]];
        if (!sweep_raised[order[index]]) begin
          fail($sformatf("a re-arm %0.2f ns after the beat keeps the old count, one at %0.2f ns took the new",
                         sweep_placed[order[index]], sweep_placed[order[index - 1]]));
        end
      end
    end
    if (steps == 0) begin
      fail($sformatf("the release sweep (%0.2f to %0.2f ns) never met the release", sweep_placed[order[0]],
                     sweep_placed[order[SWEEP_TRIALS - 1]]));
    end
    $display("%0.1f ns release sweep: the new count is taken from %0.2f ns, %0d step(s)", $realtime, step_at,
             steps);
  endtask

  // --------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------

  task automatic run_min_free();
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          waits;
    int          accepted;

    // Power-on: the mark is 0 until the initialization has re-armed it
    do_all_resets(0);
    apb_read_check(REG_ID, 32'h0BA1_0101, 32'hFFFF_FFFF, 1'b0);
    tap_check_idcode(1'b1);
    low_after_reset("power-on");
    expect_sticky(1'b1, 1'b0, "power-on");
    apb_write(REG_MIN_FREE_IDS, 32'd0, 1'b1);
    expect_pair(FREE_AT_REST, FREE_AT_REST, "write to MIN_FREE_IDS");

    // Allocations: the mark follows the count down
    low_configure(1'b1);
    low_floor = FREE_AT_REST - 512;
    low_last  = FREE_AT_REST;
    low_watching = 1'b1;
    fork
      begin
        plane_frame(0, 512);
        low_watching = 1'b0;
      end
      watch_pairs();
    join
    wait_low_frames();
    if (low_falls < 4) begin
      fail($sformatf("MIN_FREE_IDS fell %0d times in %0d reads during 512 allocations", low_falls, low_pairs));
    end
    if (verbose) begin
      $display("%0.1f ns allocations: MIN_FREE_IDS fell %0d times in %0d reads", $realtime, low_falls, low_pairs);
    end
    expect_pair(FREE_AT_REST - 512, FREE_AT_REST - 512, "after 512 allocations");

    // Evictions with no frame open free their IDs at once, and the mark stays
    for (int index = 0; index < 8; index++) begin
      low_evict(plane_key(index));
    end
    expect_pair(FREE_AT_REST - 504, FREE_AT_REST - 512, "after 8 evictions");

    // Re-arm alone leaves the sticky bits, sticky clears alone leave the mark
    low_evict(plane_key(0));
    expect_sticky(1'b1, 1'b1, "eviction of a freed brick");
    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
    expect_pair(FREE_AT_REST - 504, FREE_AT_REST - 504, "re-arm alone");
    expect_sticky(1'b1, 1'b1, "re-arm alone");
    for (int index = 8; index < 12; index++) begin
      low_evict(plane_key(index));
    end
    apb_write(REG_STATUS_CLEAR, CLEAR_STICKY, 1'b0);
    expect_pair(FREE_AT_REST - 500, FREE_AT_REST - 504, "sticky clear alone");
    expect_sticky(1'b0, 1'b0, "sticky clear alone");

    // Re-arm and sticky clears in one write
    low_evict(plane_key(12));
    low_evict(plane_key(0));
    apb_write(REG_STATUS_CLEAR, CLEAR_REARM | CLEAR_STICKY, 1'b0);
    expect_sticky(1'b0, 1'b0, "re-arm with sticky clears, at once");
    expect_pair(FREE_AT_REST - 499, FREE_AT_REST - 499, "re-arm with sticky clears");
    expect_sticky(1'b0, 1'b0, "re-arm with sticky clears");

    // A clear written while another is in flight is merged into the next
    low_evict(plane_key(13));
    low_evict(plane_key(0));
    apb_write(REG_STATUS_CLEAR, CLEAR_EVICT_MISS, 1'b0);
    apb_aligned = 1'b1;
    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
    expect_pair(FREE_AT_REST - 498, FREE_AT_REST - 498, "re-arm merged after a sticky clear");
    expect_sticky(1'b0, 1'b0, "re-arm merged after a sticky clear");
    low_evict(plane_key(14));
    low_evict(plane_key(0));
    apb_write(REG_STATUS_CLEAR, CLEAR_REARM, 1'b0);
    apb_aligned = 1'b1;
    apb_write(REG_STATUS_CLEAR, CLEAR_EVICT_MISS, 1'b0);
    expect_pair(FREE_AT_REST - 497, FREE_AT_REST - 497, "sticky clear merged after a re-arm");
    expect_sticky(1'b0, 1'b0, "sticky clear merged after a re-arm");

    // Re-arms swept across a change of the count, first a fall, then a rise
    low_configure(1'b0);
    low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
    low_beat(64'd0, 1'b0, 1'b1);
    low_frames++;
    wait_low_frames();
    low_count = FREE_AT_REST - 498;
    expect_pair(low_count, low_count, "line anchor");
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      sweep_allocation(2 + trial, SWEEP_ALLOC_NS + trial * SWEEP_STEP_NS);
      sweep_release(trial, 2 + trial, SWEEP_CLOSE_NS + trial * SWEEP_STEP_NS);
    end
    check_release_sweep();

    // Map clears, each with a re-arm written behind it, which the core takes
    // before or during the initialization, or which is refused
    accepted = 0;
    for (int gap = 0; gap < 3; gap++) begin
      low_evict({7'd100, 7'd100, 7'(LINE_ANCHOR)});
      apb_write(REG_MAP_CLEAR, 32'd1, 1'b0);
      apb_gap(gap);
      apb_transfer(1'b1, REG_STATUS_CLEAR, CLEAR_REARM | CLEAR_EVICT_MISS, unused, error, waits);
      accepted += int'(!error);
      if (verbose) begin
        $display("%0.1f ns re-arm %0d APB cycles after MAP_CLEAR: pslverr %0b", $realtime, gap, error);
      end
      wait_commands_done();
      expect_pair(FREE_AT_REST, FREE_AT_REST, $sformatf("map clear, re-arm %0d cycles behind", gap));
      low_beat(line_depth(LINE_ANCHOR), 1'b1, 1'b1);
      low_beat(64'd0, 1'b0, 1'b1);
      low_frames++;
      wait_low_frames();
    end
    if (accepted == 0) begin
      fail("every re-arm written behind a MAP_CLEAR was refused");
    end
    expect_pair(FREE_AT_REST - 1, FREE_AT_REST - 1, "anchor after the map clears");

    // Memory test: the mark is below the count before it, and full after
    low_evict({7'd100, 7'd100, 7'(LINE_ANCHOR)});
    expect_pair(FREE_AT_REST, FREE_AT_REST - 1, "before the memory test");
    tap_bist_start();
    tap_bist_wait(1'b1, 1'b0, 20);
    read_pair(value, unused, error);
    tap_bist_wait(1'b0, 1'b0, 100);
    wait_commands_done();
    expect_pair(FREE_AT_REST, FREE_AT_REST, "after the memory test");

    // Core reset in mid-traffic
    low_configure(1'b1);
    low_stop = 1'b0;
    fork
      plane_frame(0, 1024);
      begin
        repeat (1500) @(negedge core_clk);
        low_stop = 1'b1;
        core_reset_pulse(8);
      end
      begin
        repeat (1400) @(negedge core_clk);
        read_pair(value, unused, error);
        while (core_rst_n === 1'b1) begin
          @(negedge apb_pclk);
        end
        read_pair(value, unused, error);
        if (!error) begin
          fail("FREE_IDS and MIN_FREE_IDS answer without pslverr in a core reset");
        end
      end
    join
    low_stop   = 1'b0;
    low_frames = 0;
    apb_read_check(REG_ID, 32'h0BA1_0101, 32'hFFFF_FFFF, 1'b0);
    low_after_reset("core reset");
  endtask

`ifdef OBA_DIRECTED
`include "oba_top_directed.svh"
`endif

  // ====================================================================
  // Script
  // ====================================================================

  task automatic run_script();
    int          index;
    logic [7:0]  code;
    logic [23:0] argument;
    logic [63:0] data;
    logic [31:0] value;
    logic [2:0]  bist;
    bit          error;
    int          waits;

    index = 0;
    forever begin
      if (index >= STIM_WORDS) begin
        fail("script without an end");
        break;
      end
      code     = stim_mem[index][95:88];
      argument = stim_mem[index][87:64];
      data     = stim_mem[index][63:0];
      index++;
      case (code)
        OP_WRITE: begin
          apb_write(argument[11:0], data[31:0], argument[16]);
        end
        OP_READ: begin
          apb_read_check(argument[11:0], data[31:0], data[63:32], argument[16]);
        end
        OP_COMMIT_TWICE: begin
          apb_write(REG_COMMIT, 32'd1, 1'b0);
          apb_transfer(1'b1, REG_COMMIT, 32'd1, value, error, waits);
          if (error || waits == 0) begin
            fail($sformatf("second commit: pslverr %0b after %0d wait cycles, a wait expected", error, waits));
          end
        end
        OP_STATUS: begin
          check_status(argument, data);
        end
        OP_POLL: begin
          poll_status(data[31:0], data[63:32], int'(argument));
        end
        OP_COUNTERS: begin
          check_counters(argument, data);
        end
        OP_SETTLED_READ: begin
          settled_read();
        end
        OP_BEAT: begin
          send_beat(data, argument[0], argument[1], int'(argument[15:8]), argument[2]);
        end
        OP_WAIT_FRAMES: begin
          wait_frames(int'(data[31:0]), int'(argument));
        end
        OP_IDLE: begin
          repeat (argument) @(posedge core_clk);
        end
        OP_EVICT: begin
          apb_write(REG_EVICT_KEY, data[31:0], 1'b0);
          apb_write(REG_EVICT, 32'd1, argument[16]);
          if (argument[17]) begin
            status_settle();
            poll_status(32'd1 << STATUS_CORE_READY, (32'd1 << STATUS_EVICT_BUSY) | (32'd1 << STATUS_CORE_READY), 20);
          end
        end
        OP_CLEAR: begin
          apb_write(REG_MAP_CLEAR, 32'd1, argument[16]);
        end
        OP_CLEAR_EVICT: begin
          clear_then_evict(int'(argument[7:0]), data[31:0]);
        end
        OP_EVICT_CLEAR: begin
          evict_then_clear(int'(argument[7:0]), data[31:0]);
        end
        OP_EVICT_BIST: begin
          evict_at_bist_start(int'(argument[15:0]), data[31:0]);
        end
        OP_EVICT_BIST_END: begin
          evict_at_bist_end();
        end
        OP_VIS_READY: begin
          ready_low_percent = int'(argument);
        end
        OP_CORE_RESET: begin
          do_core_reset(argument, data);
        end
        OP_APB_RESET: begin
          do_apb_reset(argument, data);
        end
        OP_TAP_RESET: begin
          do_tap_reset(argument);
        end
        OP_ALL_RESET: begin
          do_all_resets(int'(data[15:0]));
        end
        OP_STRADDLE_CORE: begin
          straddle_core_reset(int'(argument[9:8]), int'(argument[7:0]), int'(data[15:0]));
        end
        OP_STRADDLE_APB: begin
          straddle_apb_reset(int'(argument[9:8]), int'(argument[7:0]));
        end
        OP_TCK: begin
          tck_running = argument[0];
          repeat (3) @(posedge apb_pclk);
        end
        OP_TAP_IDCODE: begin
          tap_check_idcode(argument[0]);
        end
        OP_TAP_BYPASS: begin
          tap_check_bypass();
        end
        OP_TAP_BIST_START: begin
          tap_bist_start();
        end
        OP_TAP_BIST_WAIT: begin
          tap_bist_wait(argument[0], argument[1], argument[0] ? 20 : 100);
        end
        OP_TAP_BIST_STAT: begin
          logic [2:0] expected;
          expected = data[2:0];
          if (expected[0]) begin
            expected[1] = ram_fault_given;
          end
          tap_bist_status(bist);
          if ((bist & data[10:8]) !== (expected & data[10:8])) begin
            fail($sformatf("BIST_STATUS %03b, %03b expected", bist, expected));
          end
        end
        OP_WINDOW: begin
          window_entries = int'(data[31:0]);
        end
        OP_WAITER_SLICE: begin
          waiter_slice_start(int'(argument) == NO_SLICE ? -1 : int'(argument));
        end
        OP_FAULT_SLICE: begin
          move_slice_fault(int'(argument));
        end
        OP_SLICE_FAULT: begin
          check_slice_fault();
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown action %02h at record %0d", code, index - 1));
          break;
        end
      endcase
    end
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = cases_beside_bench();
    end
    verbose = $test$plusargs("verbose");
    ram_fault_given = $test$plusargs("ram_fault=");
    reset_map_state();
    reset_tallies();
    for (int id = 0; id < BRICKS; id++) begin
      id_listed[id] = 0;
    end
    if (test_name == "min_free") begin
      run_min_free();
`ifdef OBA_DIRECTED
    end else if (test_name == "frame_set") begin
      run_frame_set();
    end else if (test_name == "apb_release") begin
      run_apb_release();
    end else if (test_name == "bist_update") begin
      run_bist_update();
    end else if (test_name == "clear_bist") begin
      run_clear_bist();
    end else if (test_name == "domain_reset") begin
      run_domain_reset();
    end else if (test_name == "toggle_reset") begin
      run_toggle_reset();
    end else if (test_name == "bist_capture") begin
      run_bist_capture();
`endif
    end else begin
      load_files();
      monitor_armed = 1'b1;
      run_script();
    end
    wait_frames(frame_position.size(), 100);
    if (frames_checked != frame_position.size()) begin
      fail($sformatf("%0d frames checked, %0d expected", frames_checked, frame_position.size()));
    end

    // The smoke run goes on with the low-water mark checks, with the frame
    // monitor off, so that the bench keeps its number of runs.
    if (test_name == "smoke") begin
      monitor_armed = 1'b0;
      run_min_free();
    end
    if (window_entries > 0) begin
      real cycles;
      real rate;
      if (window_end == 0) begin
        fail("the workload window never closed");
      end else begin
        cycles = (window_end - window_start) / core_period;
        rate   = window_entries * 1000.0 / cycles;
        $display("FIGURE keys_per_kcycle %0.1f", rate);
        $display("FIGURE window_start_ns %0.1f", window_start);
        $display("FIGURE window_end_ns %0.1f", window_end);
        if (rate < KEYS_PER_KCYCLE_MIN) begin
          fail($sformatf("%0.1f keys per 1,000 cycles, at least %0.0f required", rate, KEYS_PER_KCYCLE_MIN));
        end
      end
    end
    if (refused_reads_with_data > 1) begin
      $display("ERROR %0d reads with pslverr returned data other than 0", refused_reads_with_data);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
