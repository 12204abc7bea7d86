// ----------------------------------------------------------------------
// oba_slice_tb.sv    Self-checking testbench of the slice partition
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_slice_tb;

  // ====================================================================
  // Sizes and limits
  // ====================================================================

  localparam int CONTEXTS        = oba_pkg::CONTEXTS;
  localparam int NODE_COUNT      = 1024;
  localparam int ID_COUNT        = 6144;
  localparam int ROOT_COUNT      = 512;
  localparam int CREDITS         = 3;
  localparam int BASE_LATENCY    = 15;
  localparam int LEVEL_LATENCY   = 4;
  localparam int RESET_CYCLES    = 4;
  localparam int START_RESET     = 8;
  localparam int INIT_LIMIT      = 4000;
  localparam int INIT_CYCLES     = 35;
  localparam int BIST_LIMIT      = 16000;
  localparam int BIST_CYCLES     = 4 * 256 * 10;
  localparam int BIST_OVERHEAD   = 64;
  localparam int RESULT_LIMIT    = 3000;
  localparam int CYCLE_LIMIT     = 200000;
  localparam int SERIAL_GAP      = 4;
  localparam int READY_KEYS      = 4;
  localparam int CAPACITY_LIMIT  = 48;
  localparam int ERROR_LIMIT     = 25;

  // Result queue and output register, and waits around held claims
  localparam int RESULT_SPACE    = 9;
  localparam int HELD_WAIT       = 40;
  localparam int HIT_WAIT_LIMIT  = 1000;
  localparam int HELD_LEAVES     = CONTEXTS > 16 ? 32 : 16;

  // Wake of the waiters on one claim, and writes of held words
  localparam int WAKE_FIRST      = 5;
  localparam int WAKE_SECOND     = 9;
  localparam int WAKE_FOLLOW     = 8;
  localparam int BANK_WORDS      = 4;
  localparam int HELD_LATENCY    = 5;

  // Least workload throughput, descents per 1,000 cycles
  localparam real RATE_MINIMUM   = 500.0;

  // Brick ID states in the bench's view
  localparam byte ID_FREE       = 0;
  localparam byte ID_GRANTED    = 1;
  localparam byte ID_IN_USE     = 2;
  localparam byte ID_QUARANTINE = 3;

  // Result ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  // brick_empty drive
  localparam int EMPTY_AUTO = 0;
  localparam int EMPTY_LOW  = 1;
  localparam int EMPTY_HIGH = 2;

  // Expected outcomes
  localparam int EXPECT_HIT     = 0;
  localparam int EXPECT_ALLOC   = 1;
  localparam int EXPECT_DROP    = 2;
  localparam int EXPECT_EVICTED = 3;
  localparam int EXPECT_MISS    = 4;
  localparam int EXPECT_LEARN   = 5;

  // Requests to the checking process
  localparam int REQUEST_NONE   = 0;
  localparam int REQUEST_SERIAL = 1;
  localparam int REQUEST_STREAM = 2;
  localparam int REQUEST_UNIQUE = 3;
  localparam int REQUEST_MAP    = 4;

  // ====================================================================
  // Types
  // ====================================================================

  typedef struct {
    logic [20:0] key;
    bit          evict;
    bit          frame;
    bit          alloc_root;
    logic [9:0]  root_pointer;
    int          not_before;
    int          taken;
  } op_t;

  typedef struct {
    logic [12:0] brick;
    bit          new_brick;
    bit          drop;
    bit          evicted;
    bit          frame;
    int          first_valid;
    int          cycle;
  } result_t;

  typedef struct {
    bit          fail;
    int          root;
    logic [9:0]  pointer;
    int          cycle;
  } root_report_t;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        key_valid;
  logic        key_ready;
  logic [20:0] key_coord;
  logic [9:0]  key_root_ptr;
  logic        key_alloc_root;
  logic        key_evict;
  logic        key_frame;
  logic        res_valid;
  logic        res_ready;
  logic [12:0] res_brick;
  logic        res_new;
  logic        res_frame;
  logic        res_drop;
  logic        res_evicted;
  logic        root_valid;
  logic        root_fail;
  logic [8:0]  root_index;
  logic [9:0]  root_ptr;
  logic        brick_credit;
  logic        brick_gnt_valid;
  logic [12:0] brick_gnt_id;
  logic        brick_empty;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  oba_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_coord       (key_coord),
    .key_root_ptr    (key_root_ptr),
    .key_alloc_root  (key_alloc_root),
    .key_evict       (key_evict),
    .key_frame       (key_frame),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_brick       (res_brick),
    .res_new         (res_new),
    .res_frame       (res_frame),
    .res_drop        (res_drop),
    .res_evicted     (res_evicted),
    .root_valid      (root_valid),
    .root_fail       (root_fail),
    .root_index      (root_index),
    .root_ptr        (root_ptr),
    .brick_credit    (brick_credit),
    .brick_gnt_valid (brick_gnt_valid),
    .brick_gnt_id    (brick_gnt_id),
    .brick_empty     (brick_empty),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Clock
  // ====================================================================

  real period_ns;
  real high_ns;

  // The high phase is rounded down to the picosecond and the low phase takes
  // the rest, so that the period stays exact at 1 ps resolution.
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.157;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // ====================================================================
  // Bench state
  // ====================================================================

  // Run control
  string       test_name;
  string       fault_macro;
  bit          fault_expected;
  int          cycle              = 0;
  int          error_count        = 0;
  int unsigned random_state;
  bit          frame_now          = 1'b0;

  // Reset, initialization and BIST tracking
  bit          reset_seen         = 1'b0;
  bit          reset_in_cycle     = 1'b1;
  bit          init_done          = 1'b0;
  int          init_wait          = 0;
  int          init_end_cycle     = 0;
  int          bist_phase         = 0;
  int          bist_start_cycle   = 0;
  int          bist_end_cycle     = 0;

  // Link patterns
  int          ready_mode;
  int          ready_percent;
  int          idle_percent;
  int          empty_mode;
  int          grant_delay_min;
  int          grant_delay_max;
  bit          grant_enable;
  bit          issue_enable;

  // Key link
  op_t         issue_queue [$];
  op_t         parked [$];
  op_t         key_op;
  bit          key_sent;
  op_t         inflight [$];
  op_t         root_open [$];
  int          keys_taken         = 0;
  int          top_drops          = 0;
  int          max_inflight       = 0;
  int          last_progress      = 0;
  int          last_taken_cycle   = 0;
  bit          key_ready_low_seen = 1'b0;

  // Result link
  bit          result_stalled;
  result_t     result_held;
  int          result_first_valid = 0;
  result_t     result_log [$];
  int          results_total      = 0;
  int          drops_total        = 0;

  // Root link
  root_report_t root_log [$];
  int          root_failures      = 0;

  // Brick link
  int          supply [$];
  int          credit_ready_at [$];
  int          grants_total;
  int          grant_cycle [int];
  int          credits_total;
  int          allocs_total;
  bit          empty_now;
  int          quarantine [$];
  int          scheduled_ids [$];
  int          scheduled_at [$];
  int          last_supply_cycle  = 0;
  bit          bricks_held;
  int          held_supply [$];
  int          spend_count        = 0;

  // Reference model
  bit          tree [int];
  logic [12:0] present [logic [20:0]];
  bit          unbound [logic [20:0]];
  byte         id_state [ID_COUNT];
  bit          id_unbound [ID_COUNT];
  bit          root_known [ROOT_COUNT];
  logic [9:0]  root_pointer [ROOT_COUNT];
  bit          root_waiting [ROOT_COUNT];
  bit          pointer_used [NODE_COUNT];

  // Stream batch records
  bit          batch_active;
  bit          batch_id_short     = 1'b0;
  bit          readback_id_short  = 1'b0;
  op_t         batch_plan [$];
  op_t         batch_ops [$];
  result_t     batch_results [$];
  result_t     stream_results [$];
  logic [12:0] start_present [logic [20:0]];
  bit          tree_end [int];
  logic [20:0] readback_keys [$];
  int          readback_kind [$];
  int          readback_brick [$];

  // Requests to the checking process
  bit          serial_busy        = 1'b0;
  int          request_kind;
  logic [20:0] request_key;
  bit          request_evict;
  bit          request_latency;
  int          request_outcome;
  int          request_brick;

  // Latency record
  int          latency_worst [7]  = '{default: 0};
  int          latency_count [7]  = '{default: 0};

  // Workload window
  bit          window_open        = 1'b0;
  bit          window_closed      = 1'b0;
  int          window_first_cycle = -1;
  int          window_last_cycle  = 0;
  real         window_start_ns    = 0.0;
  real         window_end_ns      = 0.0;
  int          window_results     = 0;
  int          window_allocs      = 0;

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endfunction

  // ====================================================================
  // Random numbers
  // ====================================================================

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ====================================================================
  // Keys and tree positions
  // ====================================================================

  // Octant o at a level holds the x, y and z bits in [2], [1] and [0].
  function automatic logic [20:0] make_key(int root, int octant1, int octant2, int octant3, int octant4);
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] z;
    x = {root[8:6], octant1[2], octant2[2], octant3[2], octant4[2]};
    y = {root[5:3], octant1[1], octant2[1], octant3[1], octant4[1]};
    z = {root[2:0], octant1[0], octant2[0], octant3[0], octant4[0]};
    return {x, y, z};
  endfunction

  function automatic int root_of(logic [20:0] key);
    return int'({key[20:18], key[13:11], key[6:4]});
  endfunction

  // Node of a key at a level: 0 is the root node, 3 the leaf node.
  function automatic int node_of(logic [20:0] key, int level);
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] z;
    int         shift;
    shift = 4 - level;
    x = key[20:14] >> shift;
    y = key[13:7] >> shift;
    z = key[6:0] >> shift;
    return (level << 24) | (int'(x) << 16) | (int'(y) << 8) | int'(z);
  endfunction

  function automatic string key_text(logic [20:0] key);
    return $sformatf("%0d,%0d,%0d", key[20:14], key[13:7], key[6:0]);
  endfunction

  // ====================================================================
  // Reference model
  // ====================================================================

  function automatic int nodes_free();
    return NODE_COUNT - tree.num();
  endfunction

  function automatic int nodes_needed(logic [20:0] key);
    int count;
    if (!root_known[root_of(key)]) begin
      return 4;
    end
    count = 0;
    for (int level = 1; level < 4; level++) begin
      if (!tree.exists(node_of(key, level))) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int levels_allocated(logic [20:0] key);
    if (!root_known[root_of(key)]) begin
      return 4;
    end
    return nodes_needed(key) + 1;
  endfunction

  function automatic void add_path(logic [20:0] key);
    for (int level = 1; level < 4; level++) begin
      tree[node_of(key, level)] = 1'b1;
    end
  endfunction

  function automatic int ids_buffered();
    return grants_total - credits_total;
  endfunction

  function automatic bit empty_value();
    case (empty_mode)
      EMPTY_LOW:  return 1'b0;
      EMPTY_HIGH: return 1'b1;
      default:    return supply.size() == 0;
    endcase
  endfunction

  function automatic void release_quarantine();
    foreach (quarantine[index]) begin
      id_state[quarantine[index]] = ID_FREE;
      if (bricks_held) begin
        held_supply.push_back(quarantine[index]);
      end else begin
        supply.push_back(quarantine[index]);
      end
    end
    quarantine.delete();
  endfunction

  function automatic void fill_supply(int count);
    supply.delete();
    for (int id = 0; id < count; id++) begin
      supply.push_back(id);
    end
  endfunction

  // Everything the top forgets when it resets the slice
  function automatic void clear_epoch();
    issue_queue.delete();
    parked.delete();
    inflight.delete();
    root_open.delete();
    batch_plan.delete();
    batch_ops.delete();
    batch_results.delete();
    quarantine.delete();
    tree.delete();
    present.delete();
    unbound.delete();
    for (int id = 0; id < ID_COUNT; id++) begin
      id_state[id]   = ID_FREE;
      id_unbound[id] = 1'b0;
    end
    for (int root = 0; root < ROOT_COUNT; root++) begin
      root_known[root]   = 1'b0;
      root_pointer[root] = '0;
      root_waiting[root] = 1'b0;
    end
    for (int node = 0; node < NODE_COUNT; node++) begin
      pointer_used[node] = 1'b0;
    end
    credit_ready_at.delete();
    for (int credit = 0; credit < CREDITS; credit++) begin
      credit_ready_at.push_back(0);
    end
    grants_total   = 0;
    credits_total  = 0;
    allocs_total   = 0;
    batch_active   = 1'b0;
    key_valid      = 1'b0;
    key_sent       = 1'b0;
    result_stalled = 1'b0;
    bricks_held    = 1'b0;
    held_supply.delete();
    fill_supply(ID_COUNT);
  endfunction

  // ====================================================================
  // Handshakes in reset
  // ====================================================================

  // Every core edge that samples core_rst_n low, the first one included,
  // must find each valid and ready output of the slice low. core_rst_n
  // changes just after a rising edge, so the outputs are judged at the
  // falling edge before each rising edge that samples it low.
  int reset_edges          = 0;
  int offered_at_reset [4] = '{default: 0};

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      reset_edges++;
      if (key_ready !== 1'b0)    fail("key_ready offered at an edge that samples core_rst_n low");
      if (res_valid !== 1'b0)    fail("res_valid offered at an edge that samples core_rst_n low");
      if (root_valid !== 1'b0)   fail("root_valid offered at an edge that samples core_rst_n low");
      if (brick_credit !== 1'b0) fail("brick_credit offered at an edge that samples core_rst_n low");
    end
  end

  // ====================================================================
  // Cycle process
  // ====================================================================

  // Every link is judged at the falling edge, where the design's outputs of
  // the cycle are stable. The bench's inputs for the cycle change there too.
  always @(negedge core_clk) begin
    bit reset_acted;

    cycle       = cycle + 1;
    reset_acted = reset_seen && !reset_in_cycle;
    if (!reset_in_cycle) begin
      reset_seen = 1'b1;
    end
    reset_in_cycle = core_rst_n;

    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: test did not finish");
      finish_test();
    end

    // Reset and initialization
    if (reset_acted) begin
      init_done  = 1'b0;
      init_wait  = 0;
      bist_phase = 0;
      if (bist_done !== 1'b0)    fail("bist_done high in reset");
      if (bist_fail !== 1'b0)    fail("bist_fail high in reset");
    end else if (reset_seen && !init_done && bist_phase == 0) begin
      init_wait++;
      if (res_valid !== 1'b0)    fail("res_valid high during initialization");
      if (root_valid !== 1'b0)   fail("root_valid high during initialization");
      if (brick_credit !== 1'b0) fail("brick_credit high during initialization");
      if (key_ready === 1'b1) begin
        init_done      = 1'b1;
        init_end_cycle = cycle;
        if (init_wait != INIT_CYCLES) begin
          fail($sformatf("key_ready rose %0d cycles after reset, not %0d", init_wait, INIT_CYCLES));
        end
      end else if (init_wait > INIT_LIMIT) begin
        fail("initialization did not end");
        finish_test();
      end
    end

    // BIST
    if (reset_seen && !reset_acted) begin
      case (bist_phase)
        1: begin
          if (res_valid !== 1'b0)    fail("res_valid high during BIST");
          if (root_valid !== 1'b0)   fail("root_valid high during BIST");
          if (brick_credit !== 1'b0) fail("brick_credit high during BIST");
          if (cycle >= bist_start_cycle + 2 && bist_done === 1'b1) begin
            bist_phase     = 2;
            bist_end_cycle = cycle;
            init_wait      = 0;
            check_bist_fail();
            // March C- makes ten accesses a word, one a cycle, over four banks in turn.
            if (cycle - bist_start_cycle < BIST_CYCLES || cycle - bist_start_cycle > BIST_CYCLES + BIST_OVERHEAD) begin
              fail($sformatf("BIST took %0d cycles for %0d accesses", cycle - bist_start_cycle, BIST_CYCLES));
            end
          end else if (cycle >= bist_start_cycle + 2 && bist_done !== 1'b0) begin
            fail("bist_done not low while BIST runs");
          end else if (cycle > bist_start_cycle + BIST_LIMIT) begin
            fail("BIST did not finish");
            finish_test();
          end
        end
        2: begin
          if (bist_done !== 1'b1)    fail("bist_done fell before the next start or reset");
          check_bist_fail();
          if (res_valid !== 1'b0)    fail("res_valid high after BIST");
          if (root_valid !== 1'b0)   fail("root_valid high after BIST");
          if (brick_credit !== 1'b0) fail("brick_credit high after BIST");
        end
        default: begin
          if (bist_done !== 1'b0) fail("bist_done high with no BIST since reset");
          if (bist_fail !== 1'b0) fail("bist_fail high with no BIST since reset");
        end
      endcase
    end

    // IDs that the top frees at a set time
    while (scheduled_ids.size() > 0 && scheduled_at[0] <= cycle) begin
      supply.push_back(scheduled_ids.pop_front());
      void'(scheduled_at.pop_front());
      last_supply_cycle = cycle;
    end

    // Links, which the top leaves idle from a BIST start until the next reset
    if (core_rst_n && init_done && bist_phase == 0) begin
      watch_outputs();
      drive_result_ready();
      if (root_valid === 1'b1) take_root_report();
      if (brick_credit === 1'b1) take_credit();
      if (res_valid === 1'b1 && res_ready === 1'b1) take_result();
      drive_key();
      drive_grant();
      watch_window();
      result_stalled = res_valid === 1'b1 && res_ready !== 1'b1;
      result_held.brick     = res_brick;
      result_held.new_brick = res_new;
      result_held.drop      = res_drop;
      result_held.evicted   = res_evicted;
      result_held.frame     = res_frame;
    end else begin
      idle_links();
    end
  end

  // A bank model given +ram_fault reads its last word with bit 0 inverted.
  function automatic void check_bist_fail();
    if (fault_expected && bist_fail !== 1'b1) begin
      fail("bist_fail low after a test of a faulty bank");
    end else if (!fault_expected && bist_fail !== 1'b0) begin
      fail("bist_fail set by a fault-free memory");
    end
  endfunction

  // --------------------------------------------------------------------
  // Per-cycle output checks
  // --------------------------------------------------------------------

  task automatic watch_outputs();
    if (inflight.size() < READY_KEYS && key_ready !== 1'b1) begin
      fail($sformatf("key_ready low with %0d keys in the slice", inflight.size()));
    end
    if (key_ready !== 1'b1) begin
      key_ready_low_seen = 1'b1;
    end

    if (res_valid === 1'b1 && inflight.size() == 0) begin
      fail("res_valid with no key in flight");
    end

    // Result held while stalled
    if (result_stalled) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell before the result was taken");
      end else if (res_brick !== result_held.brick || res_new !== result_held.new_brick ||
                   res_drop !== result_held.drop || res_evicted !== result_held.evicted ||
                   res_frame !== result_held.frame) begin
        fail("result changed while res_ready was low");
      end
    end
    if (res_valid === 1'b1 && !result_stalled) begin
      result_first_valid = cycle;
    end

    if (root_valid === 1'b1 && root_open.size() == 0) begin
      fail("root_valid with no root allocation in flight");
    end

    if (inflight.size() > 0 && cycle - last_progress > RESULT_LIMIT) begin
      fail($sformatf("no result for %0d cycles with %0d keys in flight", RESULT_LIMIT, inflight.size()));
      finish_test();
    end
  endtask

  // --------------------------------------------------------------------
  // Links while the slice is in reset, initializing or in BIST
  // --------------------------------------------------------------------

  task automatic idle_links();
    brick_gnt_valid = 1'b0;
    brick_gnt_id    = 13'(random_next());
    brick_empty     = empty_value();
    res_ready       = random_next() % 2 == 0;
    result_stalled  = 1'b0;
    if (key_sent) begin
      key_valid = 1'b0;
      key_sent  = 1'b0;
    end

    // A key offered before initialization ends stays on the link.
    if (!key_valid && core_rst_n && bist_phase == 0 && issue_enable) begin
      pick_key();
    end
    if (!key_valid) begin
      idle_key_data();
    end
  endtask

  task automatic idle_key_data();
    key_coord      = 21'(random_next());
    key_root_ptr   = 10'(random_next());
    key_alloc_root = random_next() % 2 == 0;
    key_evict      = random_next() % 2 == 0;
    key_frame      = random_next() % 2 == 0;
  endtask

  // --------------------------------------------------------------------
  // Result link
  // --------------------------------------------------------------------

  task automatic drive_result_ready();
    case (ready_mode)
      READY_LOW:    res_ready = 1'b0;
      READY_RANDOM: res_ready = random_below(100) < ready_percent;
      default:      res_ready = 1'b1;
    endcase
  endtask

  task automatic take_result();
    result_t result;
    int      id;

    result.brick       = res_brick;
    result.new_brick   = res_new;
    result.drop        = res_drop;
    result.evicted     = res_evicted;
    result.frame       = res_frame;
    result.first_valid = result_first_valid;
    result.cycle       = cycle;
    id                 = int'(res_brick);
    results_total++;
    drops_total += res_drop && !res_evicted;
    last_progress = cycle;

    if (inflight.size() == 0) begin
      fail("result taken with no key in flight");
    end else begin
      void'(inflight.pop_front());
    end

    // Flag combinations
    if (res_new && (res_drop || res_evicted)) begin
      fail("res_new set with res_drop or res_evicted");
    end
    if (res_drop && res_brick !== '0) begin
      fail($sformatf("dropped result carries brick %0d instead of 0", id));
    end
    if (!res_drop && id >= ID_COUNT) begin
      fail($sformatf("result carries brick %0d beyond the ID range", id));
    end

    // Brick ownership
    if (!res_drop && id < ID_COUNT) begin
      if (res_evicted) begin
        if (id_state[id] != ID_IN_USE) begin
          fail($sformatf("eviction returned brick %0d, which no key holds", id));
        end
        id_state[id] = ID_QUARANTINE;
        quarantine.push_back(id);
      end else if (res_new) begin
        allocs_total++;
        if (id_state[id] != ID_GRANTED) begin
          fail($sformatf("new brick %0d was not granted, or is held by another key", id));
        end
        if (allocs_total > credits_total) begin
          fail($sformatf("brick %0d used before a credit took it from the buffer", id));
        end
        id_state[id] = ID_IN_USE;
      end else if (id_state[id] == ID_GRANTED) begin
        fail($sformatf("first result of brick %0d lacks the new flag", id));
      end else if (id_state[id] != ID_IN_USE && id_state[id] != ID_QUARANTINE) begin
        fail($sformatf("hit on brick %0d, which no key holds", id));
      end
    end

    result_log.push_back(result);
    if (batch_active && !serial_busy) begin
      batch_results.push_back(result);
    end
    if (window_open && !window_closed) begin
      window_results++;
      if (res_new) begin
        window_allocs++;
      end
    end
  endtask

  // --------------------------------------------------------------------
  // Root link
  // --------------------------------------------------------------------

  task automatic take_root_report();
    root_report_t report;
    int           match;

    report.fail    = root_fail;
    report.root    = int'(root_index);
    report.pointer = root_ptr;
    report.cycle   = cycle;
    root_log.push_back(report);
    root_failures += root_fail;

    match = -1;
    foreach (root_open[index]) begin
      if (match < 0 && root_of(root_open[index].key) == report.root) begin
        match = index;
      end
    end
    if (match < 0) begin
      fail($sformatf("root report for root %0d, which has no allocation in flight", report.root));
      return;
    end
    root_open.delete(match);
    root_waiting[report.root] = 1'b0;

    if (!report.fail) begin
      if (pointer_used[report.pointer]) begin
        fail($sformatf("root node %0d reported twice", report.pointer));
      end
      pointer_used[report.pointer] = 1'b1;
      root_known[report.root]      = 1'b1;
      root_pointer[report.root]    = report.pointer;
      tree[node_of(root_key(report.root), 0)] = 1'b1;
    end

    // Keys held for this root go on two cycles later, or the top drops them.
    for (int index = parked.size() - 1; index >= 0; index--) begin
      if (root_of(parked[index].key) == report.root) begin
        if (!report.fail) begin
          op_t released;
          released            = parked[index];
          released.not_before = cycle + 2;
          issue_queue.push_front(released);
        end else begin
          top_drops++;
        end
        parked.delete(index);
      end
    end
  endtask

  function automatic logic [20:0] root_key(int root);
    return make_key(root, 0, 0, 0, 0);
  endfunction

  // --------------------------------------------------------------------
  // Brick link
  // --------------------------------------------------------------------

  task automatic take_credit();
    credits_total++;
    if (credits_total > grants_total) begin
      fail("brick_credit with no granted brick in the buffer");
    end
    credit_ready_at.push_back(cycle + random_range(grant_delay_min, grant_delay_max));
  endtask

  task automatic drive_grant();
    int slot;

    empty_now   = empty_value();
    brick_empty = empty_now;
    if (empty_now && ids_buffered() == 0) begin
      batch_id_short    = 1'b1;
      readback_id_short = 1'b1;
    end

    slot = -1;
    foreach (credit_ready_at[index]) begin
      if (slot < 0 && credit_ready_at[index] <= cycle) begin
        slot = index;
      end
    end
    if (grant_enable && slot >= 0 && supply.size() > 0) begin
      int id;
      id = supply.pop_front();
      credit_ready_at.delete(slot);
      id_state[id]    = ID_GRANTED;
      grant_cycle[id] = cycle;
      grants_total++;
      brick_gnt_valid = 1'b1;
      brick_gnt_id    = 13'(id);
    end else begin
      brick_gnt_valid = 1'b0;
      brick_gnt_id    = 13'(random_next());
    end
  endtask

  // --------------------------------------------------------------------
  // Key link
  // --------------------------------------------------------------------

  task automatic drive_key();
    if (key_sent) begin
      key_valid = 1'b0;
      key_sent  = 1'b0;
    end
    if (!key_valid && issue_enable && !(idle_percent > 0 && random_below(100) < idle_percent)) begin
      pick_key();
    end
    if (!key_valid) begin
      idle_key_data();
    end

    // Transfer at the coming edge
    if (key_valid && key_ready === 1'b1) begin
      op_t taken;
      taken       = key_op;
      taken.taken = cycle;
      inflight.push_back(taken);
      if (taken.alloc_root) begin
        root_open.push_back(taken);
      end
      if (batch_active && !serial_busy) begin
        batch_ops.push_back(taken);
      end
      if (inflight.size() > max_inflight) begin
        max_inflight = inflight.size();
      end
      if (inflight.size() > CAPACITY_LIMIT) begin
        fail($sformatf("slice took %0d keys without returning results", inflight.size()));
      end
      if (inflight.size() == 1) begin
        last_progress = cycle;
      end
      keys_taken++;
      last_taken_cycle = cycle;
      key_sent         = 1'b1;
      if (window_open && window_first_cycle < 0) begin
        window_first_cycle = cycle;
        window_start_ns    = $realtime - (period_ns - high_ns);
      end
    end
  endtask

  // The top's dispatch: keys of a root being allocated wait for its report.
  task automatic pick_key();
    int scanned;
    int index;

    scanned = 0;
    index   = 0;
    while (index < issue_queue.size() && scanned < 64) begin
      op_t candidate;
      int  root;
      candidate = issue_queue[index];
      root      = root_of(candidate.key);
      scanned++;
      if (candidate.not_before > cycle) begin
        index++;
        continue;
      end
      if (root_waiting[root]) begin
        parked.push_back(candidate);
        issue_queue.delete(index);
        continue;
      end
      if (!root_known[root]) begin
        if (candidate.evict) begin
          top_drops++;
          issue_queue.delete(index);
          continue;
        end
        candidate.alloc_root   = 1'b1;
        candidate.root_pointer = 10'(random_next());
        root_waiting[root]     = 1'b1;
      end else begin
        candidate.alloc_root   = 1'b0;
        candidate.root_pointer = root_pointer[root];
      end
      issue_queue.delete(index);
      key_op         = candidate;
      key_valid      = 1'b1;
      key_coord      = candidate.key;
      key_root_ptr   = candidate.root_pointer;
      key_alloc_root = candidate.alloc_root;
      key_evict      = candidate.evict;
      key_frame      = candidate.frame;
      return;
    end
  endtask

  // --------------------------------------------------------------------
  // Workload window
  // --------------------------------------------------------------------

  // Every workload key adds its level-1, level-2 and level-3 nodes, and a
  // root node is counted at its report.
  task automatic watch_window();
    int used;
    if (!window_open || window_closed || window_first_cycle < 0) begin
      return;
    end
    used = tree.num() + 3 * window_allocs;
    if ((NODE_COUNT - used) * 10 < NODE_COUNT || (supply.size() + ids_buffered()) * 10 < ID_COUNT) begin
      window_closed     = 1'b1;
      window_last_cycle = cycle;
      window_end_ns     = $realtime + high_ns;
    end
  endtask

  // ====================================================================
  // Sequencing
  // ====================================================================

  task automatic step(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic finish_test();
    $display("[%s] cycles %0d, keys %0d, results %0d, drops %0d, root failures %0d, dropped at the top %0d",
             test_name, cycle, keys_taken, results_total, drops_total, root_failures, top_drops);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic check_errors();
    if (error_count > ERROR_LIMIT) begin
      finish_test();
    end
  endtask

  task automatic default_patterns();
    ready_mode      = READY_ALWAYS;
    ready_percent   = 100;
    idle_percent    = 0;
    empty_mode      = EMPTY_AUTO;
    grant_delay_min = 2;
    grant_delay_max = 2;
    grant_enable    = 1'b1;
    issue_enable    = 1'b1;
  endtask

  // Reset of the slice as the top applies it
  task automatic reset_slice(input int length);
    offered_at_reset[0] += int'(key_ready === 1'b1);
    offered_at_reset[1] += int'(res_valid === 1'b1);
    offered_at_reset[2] += int'(root_valid === 1'b1);
    offered_at_reset[3] += int'(brick_credit === 1'b1);
    core_rst_n = 1'b0;
    clear_epoch();
    step(length);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!init_done) begin
      step(1);
      waited++;
      if (waited > INIT_LIMIT + 10) begin
        fail("slice never became ready");
        finish_test();
      end
    end
  endtask

  task automatic start_slice(input int supply_count = ID_COUNT);
    reset_slice(START_RESET);
    fill_supply(supply_count);
    wait_ready();
    step(2);
  endtask

  // Wait until every key has its result
  task automatic drain();
    int waited;
    waited = 0;
    while (issue_queue.size() > 0 || parked.size() > 0 || key_valid || inflight.size() > 0) begin
      step(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("keys never drained: %0d queued, %0d held, %0d in flight",
                       issue_queue.size(), parked.size(), inflight.size()));
        finish_test();
      end
    end
    step(SERIAL_GAP);
    if (root_open.size() != 0) begin
      fail($sformatf("%0d root allocations ended without a root report", root_open.size()));
      root_open.delete();
    end
    check_credits();
  endtask

  // An idle slice has used every brick it took from its buffer.
  function automatic void check_credits();
    if (credits_total != allocs_total) begin
      fail($sformatf("idle slice took %0d bricks from its buffer but allocated %0d",
                     credits_total, allocs_total));
      credits_total = allocs_total;
    end
  endfunction

  // ====================================================================
  // One key alone, checked against the model
  // ====================================================================

  function automatic string outcome_text(int outcome);
    case (outcome)
      EXPECT_HIT:     return "hit";
      EXPECT_ALLOC:   return "allocation";
      EXPECT_DROP:    return "drop";
      EXPECT_EVICTED: return "eviction";
      EXPECT_MISS:    return "eviction miss";
      default:        return "any";
    endcase
  endfunction

  function automatic int outcome_of(result_t result);
    if (result.drop && result.evicted) return EXPECT_MISS;
    if (result.drop)                   return EXPECT_DROP;
    if (result.evicted)                return EXPECT_EVICTED;
    if (result.new_brick)              return EXPECT_ALLOC;
    return EXPECT_HIT;
  endfunction

  task automatic serial(input logic [20:0] key, input bit evict = 1'b0, input bit latency_check = 1'b1);
    request_key     = key;
    request_evict   = evict;
    request_latency = latency_check;
    request_kind    = REQUEST_SERIAL;
    while (request_kind != REQUEST_NONE) begin
      step(1);
    end
  endtask

  // With learn set any lookup outcome is accepted; readback uses it.
  task automatic serial_op(input logic [20:0] key, input bit evict, input bit latency_check,
                           input bit learn, output int outcome, output int brick);
    op_t     op;
    result_t result;
    int      root;
    int      expect_kind;
    int      expect_id;
    bit      expect_root;
    bit      held;
    int      needed;
    int      levels;
    int      bound;
    int      result_index;
    int      report_index;
    int      waited;

    root = root_of(key);
    outcome = EXPECT_MISS;
    brick   = 0;
    if (evict && !root_known[root]) begin
      fail("bench: eviction of a key whose root the top does not hold");
      return;
    end

    // Expected outcome
    held        = present.exists(key) || unbound.exists(key);
    expect_root = !root_known[root] && !evict;
    expect_id   = -1;
    needed      = nodes_needed(key);
    levels      = 0;
    if (learn) begin
      expect_kind = EXPECT_LEARN;
      levels      = 4;
    end else if (evict) begin
      expect_kind = held ? EXPECT_EVICTED : EXPECT_MISS;
    end else if (held) begin
      expect_kind = EXPECT_HIT;
    end else begin
      levels = levels_allocated(key);
      if (needed > nodes_free()) begin
        expect_kind = EXPECT_DROP;
      end else if (ids_buffered() == 0 && supply.size() == 0 && empty_value()) begin
        expect_kind = EXPECT_DROP;
      end else begin
        expect_kind = EXPECT_ALLOC;
      end
    end
    if (present.exists(key)) begin
      expect_id = int'(present[key]);
    end

    // Issue and wait
    op.key          = key;
    op.evict        = evict;
    op.frame        = frame_now;
    op.alloc_root   = 1'b0;
    op.root_pointer = '0;
    op.not_before   = 0;
    op.taken        = 0;
    result_index    = result_log.size();
    report_index    = root_log.size();
    serial_busy     = 1'b1;
    issue_queue.push_back(op);
    waited = 0;
    while (result_log.size() == result_index) begin
      step(1);
      waited++;
      if (waited > RESULT_LIMIT + INIT_LIMIT) begin
        fail($sformatf("no result for key %s", key_text(key)));
        finish_test();
      end
    end
    serial_busy = 1'b0;
    result  = result_log[result_index];
    outcome = outcome_of(result);
    brick   = int'(result.brick);
    if (result_log.size() > result_index + 1) begin
      fail("more than one result for one key");
    end
    if (!evict && result.frame !== op.frame) begin
      fail($sformatf("key %s: res_frame %0d, key_frame was %0d", key_text(key), result.frame, op.frame));
    end

    // Outcome against the model
    if (expect_kind == EXPECT_LEARN) begin
      if (outcome == EXPECT_EVICTED || outcome == EXPECT_MISS) begin
        fail($sformatf("readback of %s gave an eviction result", key_text(key)));
      end
    end else if (outcome != expect_kind) begin
      fail($sformatf("key %s%s: %s, expected %s (nodes needed %0d, free %0d, bricks buffered %0d, supply %0d)",
                     key_text(key), evict ? " eviction" : "", outcome_text(outcome),
                     outcome_text(expect_kind), needed, nodes_free(), ids_buffered(), supply.size()));
    end else if (expect_id >= 0 && brick != expect_id) begin
      fail($sformatf("key %s: brick %0d, but the key holds %0d", key_text(key), brick, expect_id));
    end else if (expect_id < 0 && held && !id_unbound[brick]) begin
      fail($sformatf("key %s: brick %0d is not one of the unchecked allocations", key_text(key), brick));
    end

    // Root report, with the result or before it
    if (root_log.size() - report_index != (expect_root ? 1 : 0)) begin
      fail($sformatf("key %s: %0d root reports, expected %0d", key_text(key),
                     root_log.size() - report_index, expect_root ? 1 : 0));
    end else if (expect_root) begin
      root_report_t report;
      report = root_log[report_index];
      if (report.cycle >= result.first_valid) begin
        fail($sformatf("root report of root %0d did not precede its result", root));
      end
      if (report.fail != (outcome == EXPECT_DROP)) begin
        fail($sformatf("root report of root %0d: root_fail %0d with a %s", root,
                       report.fail, outcome_text(outcome)));
      end
    end

    // Latency, uncontended: 4 cycles for each node written. A drop is held to
    // the bound of the allocation that it replaces, for which the reservation
    // is budgeted.
    case (outcome)
      EXPECT_ALLOC:   levels = learn ? 4 : levels;
      EXPECT_DROP:    levels = learn ? 4 : levels;
      EXPECT_EVICTED: levels = 1;
      default:        levels = 0;
    endcase
    bound = BASE_LATENCY + LEVEL_LATENCY * levels;
    if (latency_check && ready_mode == READY_ALWAYS) begin
      int latency;
      int category;
      latency  = result.first_valid - last_taken_cycle;
      category = evict ? 6 : (outcome == EXPECT_DROP ? 5 : levels);
      if (latency > bound) begin
        fail($sformatf("key %s%s: result %0d cycles after the key was taken, limit %0d",
                       key_text(key), evict ? " eviction" : "", latency, bound));
      end
      if (!learn && latency > latency_worst[category]) begin
        latency_worst[category] = latency;
      end
      if (!learn) begin
        latency_count[category]++;
      end
    end

    // Model update
    case (outcome)
      EXPECT_ALLOC: begin
        present[key] = 13'(brick);
        add_path(key);
      end
      EXPECT_HIT: begin
        if (unbound.exists(key) && id_unbound[brick]) begin
          unbound.delete(key);
          id_unbound[brick] = 1'b0;
          present[key]      = 13'(brick);
        end
      end
      EXPECT_EVICTED: begin
        if (unbound.exists(key)) begin
          unbound.delete(key);
          id_unbound[brick] = 1'b0;
        end
        if (present.exists(key)) begin
          present.delete(key);
        end
        release_quarantine();
      end
      default: begin
      end
    endcase

    step(SERIAL_GAP);
    check_credits();
    check_errors();
  endtask

  // ====================================================================
  // Stream batches
  // ====================================================================

  task automatic plan(input logic [20:0] key, input bit evict = 1'b0, input int frame = -1);
    op_t op;
    op.key          = key;
    op.evict        = evict;
    op.frame        = frame < 0 ? frame_now : frame[0];
    op.alloc_root   = 1'b0;
    op.root_pointer = '0;
    op.not_before   = 0;
    op.taken        = 0;
    batch_plan.push_back(op);
  endtask

  task automatic begin_stream();
    foreach (batch_plan[index]) begin
      if (unbound.exists(batch_plan[index].key)) begin
        fail("bench: unchecked key planned in a stream");
      end
    end
    begin_batch();
  endtask

  task automatic begin_batch();
    start_present  = present;
    batch_ops.delete();
    batch_results.delete();
    batch_id_short = 1'b0;
    foreach (batch_plan[index]) begin
      issue_queue.push_back(batch_plan[index]);
    end
    batch_plan.delete();
    batch_active = 1'b1;
  endtask

  // One more key of the open batch, sent alone and waited for until the
  // slice takes it
  task automatic send_key(input logic [20:0] key, input bit evict = 1'b0);
    int taken_before;
    int waited;
    taken_before = keys_taken;
    plan(key, evict);
    issue_queue.push_back(batch_plan.pop_front());
    waited = 0;
    while (keys_taken == taken_before) begin
      step(1);
      waited++;
      if (waited > RESULT_LIMIT) begin
        fail($sformatf("key %s never taken", key_text(key)));
        finish_test();
      end
    end
  endtask

  task automatic end_stream();
    request_kind = REQUEST_STREAM;
    while (request_kind != REQUEST_NONE) begin
      step(1);
    end
  endtask

  task automatic end_stream_body();
    drain();
    batch_active = 1'b0;
    readback();
    reconcile();
    check_errors();
  endtask

  task automatic stream();
    begin_stream();
    end_stream();
  endtask

  // --------------------------------------------------------------------
  // Readback: each key of the batch alone, to learn the map it left
  // --------------------------------------------------------------------

  task automatic readback();
    bit seen [logic [20:0]];
    readback_keys.delete();
    readback_kind.delete();
    readback_brick.delete();
    foreach (batch_ops[index]) begin
      if (!seen.exists(batch_ops[index].key)) begin
        seen[batch_ops[index].key] = 1'b1;
        readback_keys.push_back(batch_ops[index].key);
      end
    end
    tree_end = tree;
    readback_id_short = 1'b0;
    foreach (readback_keys[index]) begin
      int outcome;
      int brick;
      serial_op(readback_keys[index], 1'b0, 1'b1, 1'b1, outcome, brick);
      readback_kind.push_back(outcome);
      readback_brick.push_back(brick);
    end
  endtask

  function automatic int lookups_before(logic [20:0] key, int limit);
    int count;
    count = 0;
    foreach (batch_ops[index]) begin
      if (batch_ops[index].key == key && !batch_ops[index].evict && batch_ops[index].taken < limit) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int needed_at_end(logic [20:0] key);
    int count;
    if (!tree_end.exists(node_of(key, 0))) begin
      return 4;
    end
    count = 0;
    for (int level = 1; level < 4; level++) begin
      if (!tree_end.exists(node_of(key, level))) begin
        count++;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------
  // Reconciliation of a batch with its results and its readback
  // --------------------------------------------------------------------

  // Every brick ID belongs to one key for the whole batch, because evicted IDs
  // go back to the supply only after it. A result is therefore matched to its
  // key by its ID, and drops by count and frame.
  task automatic reconcile();
    int count;
    int index_of [logic [20:0]];
    int start_owner [int];
    bit other_owner [int];
    int end_owner [int];
    int c_candidates [$];
    int a_id [];
    int b_id [];
    int c_id [];
    int lookups [];
    int evicts [];
    int lookup_frames [][2];
    int result_frames [][2];
    int hit_a [];
    int evicted_a [];
    int alloc_a [];
    int hit_b [];
    int alloc_b [];
    int evicted_b [];
    int hit_c [];
    int alloc_c [];
    int evicted_c [];
    int alloc_b_cycle [];
    int evicted_a_cycle [];
    int drops [];
    int drop_frames [2];
    int misses_seen;
    int misses_expected;
    int expect_drop_frames [2];
    int free_end;

    count = readback_keys.size();
    a_id            = new[count];
    b_id            = new[count];
    c_id            = new[count];
    lookups         = new[count];
    evicts          = new[count];
    lookup_frames   = new[count];
    result_frames   = new[count];
    hit_a           = new[count];
    evicted_a       = new[count];
    alloc_a         = new[count];
    hit_b           = new[count];
    alloc_b         = new[count];
    evicted_b       = new[count];
    hit_c           = new[count];
    alloc_c         = new[count];
    evicted_c       = new[count];
    alloc_b_cycle   = new[count];
    evicted_a_cycle = new[count];
    drops           = new[count];
    misses_seen     = 0;
    misses_expected = 0;
    for (int frame = 0; frame < 2; frame++) begin
      drop_frames[frame]        = 0;
      expect_drop_frames[frame] = 0;
    end

    // Keys, and the bricks they held before and after
    foreach (readback_keys[index]) begin
      logic [20:0] key;
      key             = readback_keys[index];
      index_of[key]   = index;
      a_id[index]     = start_present.exists(key) ? int'(start_present[key]) : -1;
      b_id[index]     = readback_kind[index] == EXPECT_HIT ? readback_brick[index] : -1;
      c_id[index]     = -1;
      lookups[index]  = 0;
      evicts[index]   = 0;
      lookup_frames[index][0] = 0;
      lookup_frames[index][1] = 0;
      result_frames[index][0] = 0;
      result_frames[index][1] = 0;
      hit_a[index] = 0;  evicted_a[index] = 0;  alloc_a[index] = 0;
      hit_b[index] = 0;  alloc_b[index]   = 0;  evicted_b[index] = 0;
      hit_c[index] = 0;  alloc_c[index]   = 0;  evicted_c[index] = 0;
      alloc_b_cycle[index]   = 0;
      evicted_a_cycle[index] = 0;
      drops[index]  = 0;
    end
    foreach (start_present[key]) begin
      if (index_of.exists(key)) begin
        start_owner[int'(start_present[key])] = index_of[key];
      end else begin
        other_owner[int'(start_present[key])] = 1'b1;
      end
    end
    foreach (readback_keys[index]) begin
      int brick;
      brick = b_id[index];
      if (brick >= 0 && brick != a_id[index]) begin
        if (end_owner.exists(brick) || start_owner.exists(brick)) begin
          fail($sformatf("keys %s and another read back the same brick %0d",
                         key_text(readback_keys[index]), brick));
        end else if (other_owner.exists(brick) || id_unbound[brick]) begin
          fail($sformatf("key %s reads back brick %0d of a key outside the batch",
                         key_text(readback_keys[index]), brick));
        end
        end_owner[brick] = index;
      end
    end

    // Operations per key
    foreach (batch_ops[index]) begin
      int key_index;
      key_index = index_of[batch_ops[index].key];
      if (batch_ops[index].evict) begin
        evicts[key_index]++;
      end else begin
        lookups[key_index]++;
        lookup_frames[key_index][batch_ops[index].frame]++;
      end
    end
    foreach (readback_keys[index]) begin
      if (evicts[index] > 1) begin
        fail("bench: two evictions of one key in a batch");
      end
      if (evicts[index] > 0 && a_id[index] < 0) begin
        c_candidates.push_back(index);
      end
    end

    // Results to keys
    foreach (batch_results[index]) begin
      result_t result;
      int      brick;
      int      key_index;
      int      relation;
      result = batch_results[index];
      if (result.drop) begin
        if (result.evicted) begin
          misses_seen++;
        end else begin
          drop_frames[result.frame]++;
        end
        continue;
      end
      brick = int'(result.brick);
      if (start_owner.exists(brick)) begin
        key_index = start_owner[brick];
        relation  = 1;
      end else if (other_owner.exists(brick) || id_unbound[brick]) begin
        fail($sformatf("result carries brick %0d of a key outside the batch", brick));
        continue;
      end else if (end_owner.exists(brick)) begin
        key_index = end_owner[brick];
        relation  = 2;
      end else if (c_candidates.size() == 1) begin
        key_index = c_candidates[0];
        relation  = 3;
        if (c_id[key_index] >= 0 && c_id[key_index] != brick) begin
          fail($sformatf("key %s allocated and lost two bricks in one batch",
                         key_text(readback_keys[key_index])));
        end
        c_id[key_index] = brick;
      end else begin
        fail($sformatf("result brick %0d (new %0d, evicted %0d) belongs to no key of the batch",
                       brick, result.new_brick, result.evicted));
        continue;
      end

      if (result.evicted) begin
        case (relation)
          1: begin
            evicted_a[key_index]++;
            evicted_a_cycle[key_index] = result.cycle;
          end
          2: evicted_b[key_index]++;
          default: evicted_c[key_index]++;
        endcase
        if (evicts[key_index] == 0) begin
          fail($sformatf("eviction result for key %s, which was not evicted",
                         key_text(readback_keys[key_index])));
        end
      end else begin
        if (result.new_brick) begin
          case (relation)
            1: alloc_a[key_index]++;
            2: begin
              alloc_b[key_index]++;
              alloc_b_cycle[key_index] = result.cycle;
            end
            default: alloc_c[key_index]++;
          endcase
        end else begin
          case (relation)
            1: hit_a[key_index]++;
            2: hit_b[key_index]++;
            default: hit_c[key_index]++;
          endcase
        end
        result_frames[key_index][result.frame]++;
      end
    end

    // Each key's history, against the tree the batch left
    foreach (readback_keys[index]) begin
      if (a_id[index] >= 0 || b_id[index] >= 0 || c_id[index] >= 0) begin
        for (int level = 1; level < 4; level++) begin
          tree_end[node_of(readback_keys[index], level)] = 1'b1;
        end
      end
    end
    free_end = NODE_COUNT - tree_end.num();
    foreach (readback_keys[index]) begin
      logic [20:0] key;
      string       name;
      int          used;
      key  = readback_keys[index];
      name = key_text(key);
      used = 0;
      if (alloc_a[index] > 0) begin
        fail($sformatf("key %s: brick %0d it already held was reported new", name, a_id[index]));
      end
      if (evicted_b[index] > 0 && b_id[index] != a_id[index]) begin
        fail($sformatf("key %s: brick %0d evicted but still held afterwards", name, b_id[index]));
      end
      if (evicts[index] == 0) begin
        if (a_id[index] >= 0) begin
          if (b_id[index] != a_id[index]) begin
            fail($sformatf("key %s held brick %0d, reads back %s", name, a_id[index],
                           b_id[index] < 0 ? "nothing" : $sformatf("%0d", b_id[index])));
          end
          used = hit_a[index];
        end else if (b_id[index] >= 0) begin
          if (alloc_b[index] != 1) begin
            fail($sformatf("key %s: %0d new results for brick %0d", name, alloc_b[index], b_id[index]));
          end
          used = alloc_b[index] + hit_b[index];
        end
        if (c_id[index] >= 0) begin
          fail($sformatf("key %s: lost brick %0d without an eviction", name, c_id[index]));
        end
        drops[index] = lookups[index] - used;
        if (a_id[index] >= 0 && drops[index] > 0) begin
          fail($sformatf("key %s: held brick %0d but %0d lookups were dropped", name, a_id[index], drops[index]));
        end
        if (a_id[index] < 0 && b_id[index] >= 0 && drops[index] > 0 &&
            lookups_before(key, alloc_b_cycle[index]) < 1 + drops[index]) begin
          fail($sformatf("key %s: a lookup taken after its allocation was dropped", name));
        end
      end else begin
        if (a_id[index] >= 0) begin
          if (evicted_a[index] != 1) begin
            fail($sformatf("key %s: eviction did not return brick %0d", name, a_id[index]));
          end
          if (b_id[index] == a_id[index]) begin
            fail($sformatf("key %s: brick %0d still held after its eviction", name, a_id[index]));
          end
          if (evicted_a[index] == 1 && hit_a[index] > lookups_before(key, evicted_a_cycle[index])) begin
            fail($sformatf("key %s: a lookup taken after the eviction result hit brick %0d", name, a_id[index]));
          end
          used = hit_a[index];
        end else if (c_id[index] >= 0) begin
          if (alloc_c[index] != 1 || evicted_c[index] != 1) begin
            fail($sformatf("key %s: brick %0d seen %0d times new and %0d times evicted", name,
                           c_id[index], alloc_c[index], evicted_c[index]));
          end
          used = alloc_c[index] + hit_c[index];
        end else begin
          misses_expected++;
        end
        if (b_id[index] >= 0 && b_id[index] != a_id[index]) begin
          if (alloc_b[index] != 1) begin
            fail($sformatf("key %s: %0d new results for brick %0d", name, alloc_b[index], b_id[index]));
          end
          used += alloc_b[index] + hit_b[index];
        end
        drops[index] = lookups[index] - used;
      end

      if (drops[index] < 0) begin
        fail($sformatf("key %s: %0d results for %0d lookups", name, used, lookups[index]));
      end
      if (result_frames[index][0] > lookup_frames[index][0] || result_frames[index][1] > lookup_frames[index][1]) begin
        fail($sformatf("key %s: res_frame does not match the frames of its lookups", name));
      end else begin
        expect_drop_frames[0] += lookup_frames[index][0] - result_frames[index][0];
        expect_drop_frames[1] += lookup_frames[index][1] - result_frames[index][1];
      end

      // A drop needs a real shortage
      if (drops[index] > 0 && !batch_id_short && needed_at_end(key) <= free_end) begin
        fail($sformatf("key %s dropped %0d times with %0d nodes free (needs %0d) and bricks available",
                       name, drops[index], free_end, needed_at_end(key)));
      end
    end
    for (int frame = 0; frame < 2; frame++) begin
      if (drop_frames[frame] != expect_drop_frames[frame]) begin
        fail($sformatf("%0d dropped results in frame %0d, expected %0d",
                       drop_frames[frame], frame, expect_drop_frames[frame]));
      end
    end
    if (misses_seen != misses_expected) begin
      fail($sformatf("%0d eviction misses, expected %0d", misses_seen, misses_expected));
    end
    if (batch_results.size() != batch_ops.size()) begin
      fail($sformatf("%0d results for %0d keys", batch_results.size(), batch_ops.size()));
    end

    // Model after the batch and its readback
    foreach (readback_keys[index]) begin
      logic [20:0] key;
      key = readback_keys[index];
      if (b_id[index] >= 0 || c_id[index] >= 0) begin
        add_path(key);
      end
      case (readback_kind[index])
        EXPECT_HIT:   present[key] = 13'(readback_brick[index]);
        EXPECT_ALLOC: present[key] = 13'(readback_brick[index]);
        default: begin
          if (present.exists(key)) begin
            present.delete(key);
          end
        end
      endcase
    end
    foreach (readback_keys[index]) begin
      logic [20:0] key;
      key = readback_keys[index];
      if (readback_kind[index] == EXPECT_DROP && !readback_id_short && nodes_needed(key) <= nodes_free()) begin
        fail($sformatf("readback of %s dropped with %0d nodes free (needs %0d) and bricks available",
                       key_text(key), nodes_free(), nodes_needed(key)));
      end
    end
    release_quarantine();
    stream_results = batch_results;
    batch_ops.delete();
    batch_results.delete();
  endtask

  // --------------------------------------------------------------------
  // Streams of distinct new keys, checked without readback
  // --------------------------------------------------------------------

  // Every key must be allocated. Which key got which brick is learned later,
  // when a key is looked up alone.
  task automatic unique_stream_begin();
    begin_stream();
  endtask

  task automatic unique_stream_end();
    request_kind = REQUEST_UNIQUE;
    while (request_kind != REQUEST_NONE) begin
      step(1);
    end
  endtask

  task automatic unique_stream_end_body();
    int frames_ops [2];
    int frames_results [2];
    drain();
    batch_active = 1'b0;
    frames_ops[0] = 0;
    frames_ops[1] = 0;
    frames_results[0] = 0;
    frames_results[1] = 0;
    foreach (batch_ops[index]) begin
      frames_ops[batch_ops[index].frame]++;
    end
    foreach (batch_results[index]) begin
      result_t result;
      result = batch_results[index];
      frames_results[result.frame]++;
      if (!result.new_brick) begin
        fail($sformatf("new key gave a %s", outcome_text(outcome_of(result))));
      end else begin
        id_unbound[int'(result.brick)] = 1'b1;
      end
    end
    if (frames_ops[0] != frames_results[0] || frames_ops[1] != frames_results[1]) begin
      fail("res_frame does not match the frames of the keys");
    end
    if (batch_results.size() != batch_ops.size()) begin
      fail($sformatf("%0d results for %0d keys", batch_results.size(), batch_ops.size()));
    end
    foreach (batch_ops[index]) begin
      unbound[batch_ops[index].key] = 1'b1;
      add_path(batch_ops[index].key);
    end
    batch_ops.delete();
    batch_results.delete();
    check_errors();
  endtask

  // --------------------------------------------------------------------
  // Lookup of the whole map
  // --------------------------------------------------------------------

  // Every key that holds a brick is looked up at full rate. Each must hit,
  // and the bricks returned must be those held, each once.
  task automatic check_map();
    foreach (present[key]) begin
      plan(key, 1'b0, random_below(2));
    end
    foreach (unbound[key]) begin
      plan(key, 1'b0, random_below(2));
    end
    begin_batch();
    request_kind = REQUEST_MAP;
    while (request_kind != REQUEST_NONE) begin
      step(1);
    end
  endtask

  task automatic check_map_body();
    bit expected [int];
    int frames_ops [2];
    int frames_results [2];
    drain();
    batch_active = 1'b0;
    foreach (present[key]) begin
      expected[int'(present[key])] = 1'b1;
    end
    for (int id = 0; id < ID_COUNT; id++) begin
      if (id_unbound[id]) begin
        expected[id] = 1'b1;
      end
    end
    frames_ops[0]     = 0;
    frames_ops[1]     = 0;
    frames_results[0] = 0;
    frames_results[1] = 0;
    foreach (batch_ops[index]) begin
      frames_ops[batch_ops[index].frame]++;
    end
    foreach (batch_results[index]) begin
      result_t result;
      int      brick;
      result = batch_results[index];
      brick  = int'(result.brick);
      frames_results[result.frame]++;
      if (outcome_of(result) != EXPECT_HIT) begin
        fail($sformatf("lookup of the map gave a %s (brick %0d)", outcome_text(outcome_of(result)), brick));
      end else if (!expected.exists(brick)) begin
        fail($sformatf("lookup of the map returned brick %0d, which no key holds, or twice", brick));
      end else begin
        expected.delete(brick);
      end
    end
    if (frames_ops[0] != frames_results[0] || frames_ops[1] != frames_results[1]) begin
      fail("res_frame does not match the frames of the map lookups");
    end
    if (batch_results.size() != batch_ops.size()) begin
      fail($sformatf("%0d results for %0d map lookups", batch_results.size(), batch_ops.size()));
    end
    batch_ops.delete();
    batch_results.delete();
    check_errors();
  endtask

  // --------------------------------------------------------------------
  // Bricks held back by the top
  // --------------------------------------------------------------------

  // The top grants nothing, while brick_empty stays low, so that every
  // allocation waits with its claim and its held word. IDs that come back
  // from quarantine are held too.
  task automatic withhold_bricks(input int spend_root);
    bricks_held = 1'b1;
    empty_mode  = EMPTY_LOW;
    foreach (supply[index]) begin
      held_supply.push_back(supply[index]);
    end
    supply.delete();

    // The slice's buffer is emptied by allocations in one leaf node.
    while (ids_buffered() > 0) begin
      serial(make_key(spend_root, 7, 7, spend_count / 8, spend_count % 8));
      spend_count++;
    end
  endtask

  task automatic grant_bricks(input int count);
    for (int index = 0; index < count && held_supply.size() > 0; index++) begin
      supply.push_back(held_supply.pop_front());
    end
  endtask

  task automatic restore_bricks();
    foreach (held_supply[index]) begin
      supply.push_back(held_supply[index]);
    end
    held_supply.delete();
    bricks_held = 1'b0;
    empty_mode  = EMPTY_AUTO;
  endtask

  // The first key claims its node and waits for its brick in context held,
  // since the contexts below it keep finished hits behind a full result
  // queue and claim nothing. With no context left, one of them is let go.
  // The second key needs the same node, and the followers are lookups that
  // pass through it. The batch allocates exactly bricks IDs, which are
  // granted before the results are taken.
  task automatic claimed_round(input int held, input logic [20:0] spare, input logic [20:0] first,
                               input logic [20:0] second, input bit second_evict, input int gap,
                               input int bricks, input logic [20:0] follower = '0,
                               input int followers = 0);
    begin_batch();
    if (held > 0) begin
      ready_mode = READY_LOW;
      for (int index = 0; index < RESULT_SPACE; index++) begin
        send_key(spare);
      end
      step(HELD_WAIT);
      for (int index = 0; index < held; index++) begin
        send_key(spare);
      end
      step(HELD_WAIT);
    end
    send_key(first);
    if (held + 1 >= CONTEXTS) begin
      step(HELD_WAIT);
      ready_mode = READY_ALWAYS;
      step(1);
      ready_mode = READY_LOW;
      step(HELD_WAIT - gap);
    end
    step(gap);
    send_key(second, second_evict);
    for (int index = 0; index < followers; index++) begin
      send_key(follower);
    end
    step(HELD_WAIT);
    grant_bricks(bricks);
    step(HELD_WAIT);
    ready_mode = READY_ALWAYS;
    empty_mode = EMPTY_AUTO;
    end_stream();
    empty_mode = EMPTY_LOW;
  endtask

  // Key whose slot at the given depth of the path (root, branch, 0, 0) is
  // slot. Depth 0 is the root node.
  function automatic logic [20:0] pair_key(int root, int branch, int depth, int slot);
    case (depth)
      0:       return make_key(root, slot, 0, 0, 0);
      1:       return make_key(root, branch, slot, 0, 0);
      2:       return make_key(root, branch, 0, slot, 0);
      default: return make_key(root, branch, 0, 0, slot);
    endcase
  endfunction

  // Unchecked keys looked up alone
  task automatic sample_unbound(input int count);
    logic [20:0] keys [$];
    foreach (unbound[key]) begin
      keys.push_back(key);
    end
    for (int index = 0; index < count && keys.size() > 0; index++) begin
      int pick;
      pick = random_below(keys.size());
      serial(keys[pick]);
      keys.delete(pick);
    end
  endtask

  // ====================================================================
  // Test steps
  // ====================================================================

  task automatic pulse_bist();
    grant_enable     = 1'b0;
    bist_start       = 1'b1;
    bist_start_cycle = cycle + 1;
    bist_phase       = 1;
    init_done        = 1'b0;
    step(1);
    bist_start = 1'b0;
  endtask

  task automatic wait_bist();
    while (bist_phase == 1) begin
      step(1);
    end
  endtask

  // The slice relinks its lists by itself, and the top then resets it, which
  // also starts again from an empty root table and a full free list.
  task automatic after_bist();
    step(600);
    reset_slice(RESET_CYCLES);
    grant_enable = 1'b1;
    wait_ready();
    step(2);
  endtask

  function automatic void shuffle_plan();
    for (int index = batch_plan.size() - 1; index > 0; index--) begin
      int  other;
      op_t swap;
      other             = random_below(index + 1);
      swap              = batch_plan[index];
      batch_plan[index] = batch_plan[other];
      batch_plan[other] = swap;
    end
  endfunction

  function automatic logic [20:0] random_present();
    logic [20:0] keys [$];
    foreach (present[key]) begin
      keys.push_back(key);
    end
    if (keys.size() == 0) begin
      return '0;
    end
    return keys[random_below(keys.size())];
  endfunction

  // A batch of lookups and evictions over a small key space
  task automatic plan_random(input int count, input int roots [$]);
    bit evicted [logic [20:0]];
    for (int index = 0; index < count; index++) begin
      int choice;
      choice = random_below(100);
      if (choice < 12 && present.num() > 0) begin
        logic [20:0] key;
        key = random_present();
        if (!evicted.exists(key)) begin
          evicted[key] = 1'b1;
          plan(key, 1'b1, random_below(2));
          continue;
        end
      end
      if (choice >= 12 && choice < 16) begin
        plan(make_key(400 + random_below(100), random_below(8), 0, 0, random_below(8)), 1'b0, random_below(2));
      end else begin
        plan(make_key(roots[random_below(roots.size())], random_below(2), random_below(2),
                      random_below(2), random_below(8)), 1'b0, random_below(2));
      end
    end
  endtask

  task automatic random_patterns();
    ready_mode      = READY_RANDOM;
    ready_percent   = random_range(30, 100);
    idle_percent    = random_range(0, 30);
    grant_delay_min = random_range(1, 3);
    grant_delay_max = grant_delay_min + random_below(5);
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // --------------------------------------------------------------------
  // smoke
  // --------------------------------------------------------------------

  task automatic test_smoke();
    int root;
    root = 37;
    start_slice();

    // Each depth of allocation once
    serial(make_key(root, 1, 2, 3, 4));
    serial(make_key(root, 1, 2, 3, 4));
    serial(make_key(root, 1, 2, 3, 5));
    serial(make_key(root, 1, 2, 6, 0));
    serial(make_key(root, 1, 7, 0, 0));
    serial(make_key(root, 4, 0, 0, 0));

    // Evictions
    frame_now = 1'b1;
    serial(make_key(root, 1, 2, 3, 4), 1'b1);
    serial(make_key(root, 1, 2, 3, 4), 1'b1);
    serial(make_key(root, 5, 0, 0, 0), 1'b1);
    serial(make_key(root, 1, 2, 3, 4));
    serial(make_key(root, 4, 0, 0, 0));

    // A short stream
    for (int index = 0; index < 24; index++) begin
      plan(make_key(index % 3 == 0 ? 38 : root, random_below(2), random_below(2), 0, random_below(8)),
           1'b0, random_below(2));
    end
    stream();
    check_map();
  endtask

  // --------------------------------------------------------------------
  // hazard
  // --------------------------------------------------------------------

  int hazard_root;
  int hazard_slot;

  // A level-1 slot not used before, under one of the parent roots
  task automatic fresh_slot(output int root, output int slot);
    if (hazard_slot > 7) begin
      hazard_root++;
      hazard_slot = 1;
      serial(make_key(hazard_root, 0, 0, 0, 0));
    end
    root = hazard_root;
    slot = hazard_slot;
    hazard_slot++;
  endtask

  // Keys of a group by letter: A, B shares the leaf node, C the level-2 node,
  // D the level-1 node.
  function automatic logic [20:0] group_key(int root, int slot, int letter);
    case (letter)
      1:       return make_key(root, slot, 0, 0, 1);
      2:       return make_key(root, slot, 0, 1, 0);
      3:       return make_key(root, slot, 1, 0, 0);
      default: return make_key(root, slot, 0, 0, 0);
    endcase
  endfunction

  task automatic hazard_group(input int letters [$], input bit present_first = 1'b0);
    int root;
    int slot;
    fresh_slot(root, slot);
    if (present_first) begin
      serial(group_key(root, slot, 0));
    end
    foreach (letters[index]) begin
      plan(group_key(root, slot, letters[index]), 1'b0, index % 2);
    end
    stream();
  endtask

  task automatic test_hazard();
    int orders3 [6][3] = '{'{0, 1, 3}, '{0, 3, 1}, '{1, 0, 3}, '{1, 3, 0}, '{3, 0, 1}, '{3, 1, 0}};
    int letters [$];
    start_slice();
    hazard_root = 200;
    hazard_slot = 1;
    serial(make_key(hazard_root, 0, 0, 0, 0));

    // The same key back to back
    hazard_group('{0, 0});
    hazard_group('{0, 0, 0, 0});

    // Pairs sharing the leaf, level-2 and level-1 nodes, both orders
    hazard_group('{0, 1});
    hazard_group('{1, 0});
    hazard_group('{0, 2});
    hazard_group('{2, 0});
    hazard_group('{0, 3});
    hazard_group('{3, 0});

    // Three keys in every order
    for (int order = 0; order < 6; order++) begin
      letters = '{orders3[order][0], orders3[order][1], orders3[order][2]};
      hazard_group(letters);
    end
    hazard_group('{0, 0, 1});
    hazard_group('{0, 1, 0});
    hazard_group('{1, 0, 0});
    hazard_group('{0, 2, 3, 1});
    hazard_group('{1, 3, 2, 0});

    // Keys sharing only the root
    begin
      int root;
      int slot_one;
      int slot_two;
      fresh_slot(root, slot_one);
      fresh_slot(root, slot_two);
      if (slot_two > slot_one) begin
        plan(make_key(root, slot_one, 0, 0, 0));
        plan(make_key(root, slot_two, 0, 0, 0));
        plan(make_key(root, slot_one, 0, 0, 1));
        stream();
      end
    end

    // Hits mixed with allocations in the same leaf node
    hazard_group('{0, 1, 0, 3, 0}, 1'b1);
    hazard_group('{1, 0, 0}, 1'b1);
    hazard_group('{2, 0, 1, 0}, 1'b1);

    // Keys of a new root, released two cycles after its report
    for (int order = 0; order < 3; order++) begin
      int root;
      root = 320 + order;
      for (int index = 0; index < 3; index++) begin
        plan(make_key(root, (index + order) % 3, 0, 0, (index + order) % 3 == 2 ? 1 : 0));
      end
      plan(make_key(root, order, 0, 0, 0));
      stream();
    end

    // Many keys on the nodes of one level-1 subtree, with the results held
    // until every context is taken
    for (int round = 0; round < 3; round++) begin
      int root;
      int slot;
      fresh_slot(root, slot);
      for (int index = 0; index < 48; index++) begin
        plan(make_key(root, slot, random_below(2), random_below(2), random_below(8)), 1'b0, random_below(2));
      end
      ready_mode = READY_LOW;
      begin_stream();
      step(40 + 20 * round);
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      end_stream();
      default_patterns();
    end

    // Every order again under random result and grant timing
    ready_mode      = READY_RANDOM;
    ready_percent   = 40;
    grant_delay_min = 1;
    grant_delay_max = 6;
    for (int order = 0; order < 6; order++) begin
      letters = '{orders3[order][0], orders3[order][1], orders3[order][2]};
      hazard_group(letters);
    end
    default_patterns();
    check_map();

    // Allocations in separate leaf nodes, each holding its claim and its
    // word until the bricks come, so that several words of one bank are
    // held at once
    for (int leaf = 0; leaf < HELD_LEAVES; leaf++) begin
      serial(make_key(360, leaf % 8, leaf / 8, 0, 0));
    end
    withhold_bricks(361);
    for (int round = 0; round < 4; round++) begin
      begin_batch();
      for (int index = 0; index < CONTEXTS; index++) begin
        int leaf;
        leaf = (3 * index + 5 * round) % HELD_LEAVES;
        send_key(make_key(360, leaf % 8, leaf / 8, 0, 1 + round));
      end
      step(HELD_WAIT);
      if (inflight.size() != CONTEXTS) begin
        fail($sformatf("%0d of %0d allocations finished while no brick was granted",
                       CONTEXTS - inflight.size(), CONTEXTS));
      end
      grant_bricks(CONTEXTS);
      empty_mode = EMPTY_AUTO;
      end_stream();
      check_map();
      empty_mode = EMPTY_LOW;
    end
    restore_bricks();

    // Pairs of new keys in one leaf node, then in one level-2 node, the
    // second key sent from 0 to 5 cycles after the first, so that it
    // reaches the parent as the first key's claim is registered. The claim
    // is held in each context in turn, and each path takes three pairs.
    serial(make_key(359, 0, 0, 0, 0));
    for (int path = 0; path * 3 < 12 * (CONTEXTS - 1); path++) begin
      serial(make_key(340 + path / 8, path % 8, 0, 0, 0));
    end
    withhold_bricks(361);
    for (int round = 0; round < 12 * (CONTEXTS - 1); round++) begin
      int pass;
      int index;
      int path;
      int slot;
      pass  = round / (6 * (CONTEXTS - 1));
      index = round % (6 * (CONTEXTS - 1));
      path  = round / 3;
      slot  = 1 + 2 * (round % 3);
      claimed_round(index % (CONTEXTS - 1), make_key(359, 0, 0, 0, 0),
                    pair_key(340 + path / 8, path % 8, 3 - pass, slot),
                    pair_key(340 + path / 8, path % 8, 3 - pass, slot + 1), 1'b0,
                    index / (CONTEXTS - 1), 2, make_key(340 + path / 8, path % 8, 0, 0, 0), 2);
    end
    restore_bricks();
    check_map();

    bank_rounds();
    wake_rounds();
  endtask

  // Five leaf nodes of each bank under root 370, as leaf * 8 + octant
  // of make_key(370, 0, leaf, octant, 0). The bench cannot see node
  // indices, so these were read once from a freshly reset slice, whose
  // allocation order is fixed, and the rounds below start from one.
  localparam int BANK_LEAVES [4][5] = '{'{0, 4, 7, 9, 12},
                                        '{1, 8, 10, 13, 16},
                                        '{2, 5, 11, 14, 19},
                                        '{3, 6, 15, 17, 20}};

  // Five missing keys on five leaf nodes of one bank, whose slot 0 is
  // present, claim at once with their bricks withheld. The bank then
  // holds a word in every entry and the fifth key waits for one. A word
  // kept in the wrong entry rewrites a leaf with the slots of another,
  // which the map check finds.
  task automatic bank_rounds();
    start_slice();
    for (int leaf = 0; leaf < 24; leaf++) begin
      serial(make_key(370, 0, leaf / 8, leaf % 8, 0));
    end
    withhold_bricks(361);
    for (int bank = 0; bank < 4; bank++) begin
      for (int round = 0; round < 2; round++) begin
        begin_batch();
        for (int index = 0; index < 5; index++) begin
          int leaf;
          leaf = BANK_LEAVES[bank][round == 0 ? index : 4 - index];
          send_key(make_key(370, 0, leaf / 8, leaf % 8, 1 + round));
        end
        step(HELD_WAIT);
        if (inflight.size() != 5) begin
          fail($sformatf("%0d of 5 allocations finished while no brick was granted", 5 - inflight.size()));
        end
        grant_bricks(5);
        empty_mode = EMPTY_AUTO;
        end_stream();
        check_held_writes();
        empty_mode = EMPTY_LOW;
      end
      check_map();
    end
    restore_bricks();
  endtask

  // The four oldest allocations of a bank round keep their claims and
  // words while they wait, so each writes as soon as its ID arrives
  // (specification section 7.1). The fifth waits for a free word and is
  // not timed. Results are read from the stream just reconciled.
  task automatic check_held_writes();
    int grants [$];
    int last_held;

    foreach (stream_results[index]) begin
      if (stream_results[index].new_brick) begin
        if (grant_cycle.exists(int'(stream_results[index].brick))) begin
          grants.push_back(grant_cycle[int'(stream_results[index].brick)]);
        end else begin
          fail($sformatf("new brick %0d has no recorded grant", stream_results[index].brick));
        end
      end
    end
    if (grants.size() < BANK_WORDS) begin
      fail($sformatf("%0d allocations in a bank round, at least %0d expected", grants.size(), BANK_WORDS));
      return;
    end
    grants.sort();
    last_held = grants[BANK_WORDS - 1];

    foreach (stream_results[index]) begin
      result_t result;
      int      granted_at;
      result = stream_results[index];
      if (result.new_brick && grant_cycle.exists(int'(result.brick))) begin
        granted_at = grant_cycle[int'(result.brick)];
        if (granted_at <= last_held && result.first_valid - granted_at > HELD_LATENCY) begin
          fail($sformatf("brick %0d with its word held: result %0d cycles after its grant, limit %0d",
                         result.brick, result.first_valid - granted_at, HELD_LATENCY));
        end
      end
    end
  endtask

  // One missing leaf key from every context but one, its brick withheld.
  // The first claims the leaf node and the others wait on that claim, so
  // its release wakes them all in one cycle.
  //
  // In the last round a hit holds context 0 while the claim is made, and
  // the waiters follow once it has left. Context 0 then takes the oldest
  // waiter, which is younger than the claimer in context 1.
  task automatic wake_rounds();
    withhold_bricks(361);
    for (int round = 0; round < 3; round++) begin
      int lead;
      lead = round == 2 ? 1 : 0;
      begin_batch();
      if (lead > 0) begin
        send_key(make_key(370, 0, 2, 1, 0));
      end
      for (int index = 0; index < CONTEXTS - 1; index++) begin
        send_key(make_key(370, 0, round, 0, 3));
        if (lead > 0 && index == 0) begin
          step(HELD_WAIT);
        end
      end
      step(HELD_WAIT);
      if (inflight.size() != CONTEXTS - 1) begin
        fail($sformatf("%0d of %0d repeats finished while no brick was granted",
                       CONTEXTS - 1 - inflight.size(), CONTEXTS - 1));
      end
      grant_bricks(1);
      empty_mode = EMPTY_AUTO;
      end_stream();
      check_wake_order(lead, CONTEXTS - 2);
      empty_mode = EMPTY_LOW;
    end
    restore_bricks();
    check_map();
  endtask

  // The allocating result follows the lead hits, and each waiter's hit
  // follows it at the cycle given for its place in age order
  // (specification section 7.1).
  task automatic check_wake_order(input int lead, input int waiters);
    int released;

    if (stream_results.size() != lead + waiters + 1) begin
      fail($sformatf("%0d results in a wake round, %0d expected", stream_results.size(), lead + waiters + 1));
      return;
    end
    if (!stream_results[lead].new_brick) begin
      fail("the allocation is not the first result after the lead hits of a wake round");
    end
    released = stream_results[lead].first_valid;

    for (int waiter = 1; waiter <= waiters; waiter++) begin
      int expected;
      int offset;
      expected = waiter == 1 ? WAKE_FIRST : (waiter == 2 ? WAKE_SECOND : WAKE_FOLLOW + waiter);
      offset   = stream_results[lead + waiter].first_valid - released;
      if (offset != expected) begin
        fail($sformatf("waiter %0d of %0d: result %0d cycles after the allocation, specified %0d",
                       waiter, waiters, offset, expected));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // latency
  // --------------------------------------------------------------------

  task automatic test_latency();
    start_slice();
    for (int round = 0; round < 6; round++) begin
      int root;
      root = 20 + 5 * round;
      serial(make_key(root, 0, 0, 0, 0));
      serial(make_key(root, 0, 0, 0, 0));
      serial(make_key(root, 0, 0, 0, 1));
      serial(make_key(root, 0, 0, 1, 0));
      serial(make_key(root, 0, 1, 0, 0));
      serial(make_key(root, 1, 0, 0, 0));
      serial(make_key(root, 1, 0, 0, 0));
      serial(make_key(root, round, round % 2, 1, 7));
      serial(make_key(root, 0, 0, 0, 1), 1'b1);
      serial(make_key(root, 0, 0, 0, 1), 1'b1);
    end

    // Drops once the buffer and the supply are empty
    supply.delete();
    for (int index = 0; index < CREDITS; index++) begin
      serial(make_key(20, 2, 0, 0, index));
    end
    for (int round = 0; round < 6; round++) begin
      int root;
      root = 20 + 5 * round;
      serial(make_key(root, 0, 0, 0, 2));
      serial(make_key(root, 0, 0, 2, 0));
      serial(make_key(root, 0, 2, 0, 0));
      serial(make_key(root, 3, 0, 0, 0));
      serial(make_key(root + 1, 0, 0, 0, 0));
    end
    // Hits served beside descents that wait for a brick, so that each context
    // in turn meets the bound. One context is left for the hits.
    empty_mode = EMPTY_LOW;
    batch_ops.delete();
    batch_results.delete();
    start_present  = present;
    batch_id_short = 1'b0;
    batch_active   = 1'b1;
    for (int waiting = 0; waiting < CONTEXTS - 1; waiting++) begin
      int taken_before;
      taken_before = keys_taken;
      plan(make_key(200 + waiting, 0, 0, 0, 0), 1'b0, waiting % 2);
      issue_queue.push_back(batch_plan.pop_front());
      while (keys_taken == taken_before) begin
        step(1);
      end
      step(SERIAL_GAP);
      serial(make_key(20 + 5 * (waiting % 6), 0, 0, 0, 0));
      serial(make_key(20 + 5 * (waiting % 6), 1, 0, 0, 0));
    end
    for (int index = 0; index < CONTEXTS - 1; index++) begin
      supply.push_back(5000 + index);
    end
    unique_stream_end();
    empty_mode = EMPTY_AUTO;

    // Hits at full rate beside one descent that waits for its brick. The
    // hits contend for the banks, and none of them needs the claimed node.
    withhold_bricks(45);
    begin
      logic [20:0] waiting_key;
      int          waited;
      waiting_key = make_key(20, 0, 0, 0, 6);
      begin_batch();
      send_key(waiting_key);
      step(HELD_WAIT);
      foreach (present[key]) begin
        if (node_of(key, 3) != node_of(waiting_key, 3)) begin
          plan(key, 1'b0, random_below(2));
          plan(key, 1'b0, random_below(2));
        end
      end
      foreach (batch_plan[index]) begin
        issue_queue.push_back(batch_plan[index]);
      end
      batch_plan.delete();
      waited = 0;
      while ((issue_queue.size() > 0 || key_valid || inflight.size() > 1) && waited < HIT_WAIT_LIMIT) begin
        step(1);
        waited++;
      end
      if (issue_queue.size() > 0 || inflight.size() > 1) begin
        fail($sformatf("%0d hits not served in %0d cycles beside a descent that waits for a brick",
                       issue_queue.size() + inflight.size() - 1, HIT_WAIT_LIMIT));
      end
      grant_bricks(1);
      restore_bricks();
      end_stream();
    end

    for (int category = 0; category < 7; category++) begin
      string kind;
      int    limit;
      kind  = category == 0 ? "hit" : (category == 5 ? "drop" : (category == 6 ? "eviction" :
              $sformatf("%0d nodes written", category)));
      limit = BASE_LATENCY + LEVEL_LATENCY * (category < 5 ? category : (category == 6 ? 1 : 4));
      note($sformatf("%s: worst latency %0d cycles over %0d keys, limit %s%0d",
                     kind, latency_worst[category], latency_count[category], category == 5 ? "19 to " : "", limit));
      if (latency_count[category] == 0) begin
        fail($sformatf("latency of %s not measured", kind));
      end
    end
  endtask

  // --------------------------------------------------------------------
  // evict
  // --------------------------------------------------------------------

  task automatic evict_pair(input logic [20:0] first, input bit first_evict,
                            input logic [20:0] second, input bit second_evict,
                            input bit third = 1'b0);
    plan(first, first_evict, 0);
    plan(second, second_evict, 1);
    if (third) begin
      plan(first, 1'b0, 1);
    end
    stream();
  endtask

  task automatic test_evict();
    int root;
    root = 300;

    // A short supply, so that returned bricks are granted again soon
    start_slice(16);
    serial(make_key(root, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 0, 1));
    serial(make_key(root, 0, 0, 0, 0), 1'b1);
    serial(make_key(root, 0, 0, 0, 0), 1'b1);
    serial(make_key(root, 0, 0, 0, 2), 1'b1);
    serial(make_key(root, 3, 0, 0, 0), 1'b1);
    serial(make_key(root, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 0, 1));

    // Bricks go round the supply
    for (int round = 0; round < 24; round++) begin
      serial(make_key(root, 1, 0, 0, round % 8));
      serial(make_key(root, 1, 0, 0, round % 8), 1'b1);
    end

    // Eviction against a lookup of the same key, in both orders
    for (int index = 0; index < 8; index++) begin
      serial(make_key(root, 2, 0, 0, index));
    end
    evict_pair(make_key(root, 2, 0, 0, 0), 1'b1, make_key(root, 2, 0, 0, 0), 1'b0);
    evict_pair(make_key(root, 2, 0, 0, 1), 1'b0, make_key(root, 2, 0, 0, 1), 1'b1);
    evict_pair(make_key(root, 2, 0, 0, 2), 1'b0, make_key(root, 2, 0, 0, 2), 1'b1, 1'b1);

    // The same with the brick absent
    evict_pair(make_key(root, 2, 0, 0, 0), 1'b1, make_key(root, 2, 0, 0, 0), 1'b0);
    evict_pair(make_key(root, 2, 0, 0, 1), 1'b0, make_key(root, 2, 0, 0, 1), 1'b1);
    evict_pair(make_key(root, 4, 0, 0, 0), 1'b0, make_key(root, 4, 0, 0, 0), 1'b1);

    // An eviction and an allocation in one leaf node
    evict_pair(make_key(root, 2, 0, 0, 3), 1'b1, make_key(root, 2, 0, 0, 5), 1'b0);
    evict_pair(make_key(root, 2, 0, 0, 6), 1'b0, make_key(root, 2, 0, 0, 4), 1'b1);
    serial(make_key(root, 2, 0, 0, 3));
    serial(make_key(root, 2, 0, 0, 7));
    evict_pair(make_key(root, 2, 0, 0, 3), 1'b1, make_key(root, 2, 0, 0, 7), 1'b1);

    // Evictions under random timing
    random_patterns();
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 8; index++) begin
        plan(make_key(root, 5, 0, 0, index), random_below(2) == 0 && round > 0, random_below(2));
      end
      stream();
    end
    default_patterns();
    check_map();
  endtask

  // --------------------------------------------------------------------
  // exhaust_nodes
  // --------------------------------------------------------------------

  // Roots and level-1 keys in groups of eight roots, so that the keys of a
  // root wait for its report while other roots go on. A root key takes four
  // nodes and a level-1 key three.
  task automatic plan_fill(input int first_root, input int target, input bit roots_only);
    int roots;
    int level1_keys;
    int planned;
    roots       = roots_only ? target / 4 : (target + 24) / 25;
    level1_keys = roots_only ? 0 : -1;
    while (level1_keys < 0) begin
      if ((target - 4 * roots) % 3 == 0 && target - 4 * roots <= 21 * roots) begin
        level1_keys = (target - 4 * roots) / 3;
      end else begin
        roots++;
      end
    end
    planned = 0;
    for (int group = 0; group < roots; group += 8) begin
      for (int root = group; root < group + 8 && root < roots; root++) begin
        plan(make_key(first_root + root, 0, 0, 0, 0), 1'b0, planned / 64 % 2);
        planned += 4;
      end
      for (int slot = 1; slot < 8; slot++) begin
        for (int root = group; root < group + 8 && root < roots; root++) begin
          if (level1_keys > 0) begin
            plan(make_key(first_root + root, slot, 0, 0, 0), 1'b0, planned / 64 % 2);
            planned += 3;
            level1_keys--;
          end
        end
      end
    end
    if (planned != target) begin
      fail($sformatf("bench: fill planned %0d nodes instead of %0d", planned, target));
    end
  endtask

  task automatic test_exhaust_nodes();
    int root;
    int spare;
    start_slice();

    // Fill to 13 free nodes
    plan_fill(100, NODE_COUNT - 13, 1'b0);
    unique_stream_begin();
    unique_stream_end();
    if (nodes_free() != 13) begin
      fail($sformatf("bench: %0d nodes free after the fill", nodes_free()));
    end
    sample_unbound(8);
    check_map();

    // Five keys of three nodes each compete for the last thirteen
    for (int index = 0; index < 5; index++) begin
      spare = 0;
      for (int scan = 100; scan < 160 && spare == 0; scan++) begin
        for (int slot = 1; slot < 8 && spare == 0; slot++) begin
          if (root_known[scan] && !tree.exists(node_of(make_key(scan, slot, 0, 0, 0), 1)) &&
              !planned_slot(make_key(scan, slot, 0, 0, 0))) begin
            plan(make_key(scan, slot, 0, 0, 0));
            spare = 1;
          end
        end
      end
    end
    stream();

    // One node left: two-node key dropped, one-node key allocated
    root = 100;
    serial(make_key(root, 0, 1, 0, 0));
    serial(make_key(root, 0, 0, 1, 0));
    serial(make_key(root, 0, 0, 2, 0));
    serial(make_key(root, 0, 2, 0, 0));
    serial(make_key(600 % ROOT_COUNT, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 1, 3));
    serial(make_key(root, 0, 0, 0, 5));
    serial(make_key(root, 0, 0, 0, 5));
    serial(make_key(root, 0, 0, 0, 5), 1'b1);
    serial(make_key(root, 0, 0, 0, 5));

    // With no node left, keys that need none still allocate
    for (int index = 0; index < 3; index++) begin
      plan(make_key(root, 0, 0, 1, 4 + index));
      plan(make_key(root, 0, 3 + index, 0, 0));
    end
    stream();
    if (nodes_free() != 0) begin
      fail($sformatf("bench: %0d nodes free at the end", nodes_free()));
    end

    // Hits, allocations and drops mixed at full rate with no node left
    random_patterns();
    for (int index = 0; index < 48; index++) begin
      if (random_below(3) == 0) begin
        plan(make_key(root, random_below(8), 1 + random_below(7), 0, 0), 1'b0, random_below(2));
      end else begin
        plan(make_key(root, random_below(8), 0, 0, 1 + random_below(7)), 1'b0, random_below(2));
      end
    end
    stream();
    default_patterns();
    check_map();
  endtask

  function automatic bit planned_slot(logic [20:0] key);
    foreach (batch_plan[index]) begin
      if (node_of(batch_plan[index].key, 1) == node_of(key, 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------
  // exhaust_ids
  // --------------------------------------------------------------------

  task automatic test_exhaust_ids();
    int root;
    int returned;
    int brick;
    int outcome;
    int first_ids [$] = '{4000, 17, 6143, 256, 1, 3071, 888, 5000};
    root = 60;

    start_slice(0);
    foreach (first_ids[index]) begin
      supply.push_back(first_ids[index]);
    end

    // Eight bricks, then drops
    for (int index = 0; index < 8; index++) begin
      serial(make_key(root, 0, 0, 0, index));
    end
    serial(make_key(root, 0, 0, 1, 0));
    serial(make_key(61, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 0, 3));

    // brick_empty low with no brick: the key waits
    empty_mode = EMPTY_LOW;
    scheduled_ids.push_back(4321);
    scheduled_at.push_back(cycle + 120);
    scheduled_ids.push_back(77);
    scheduled_at.push_back(cycle + 121);
    serial(make_key(root, 0, 0, 1, 0), 1'b0, 1'b0);
    if (result_log[result_log.size() - 1].first_valid <= last_supply_cycle) begin
      fail("key finished before any brick was granted");
    end
    empty_mode = EMPTY_AUTO;
    serial(make_key(root, 0, 0, 1, 1));
    serial(make_key(root, 0, 0, 1, 2));

    // An evicted brick is granted again
    serial(make_key(root, 0, 0, 0, 0), 1'b1);
    returned = request_brick;
    serial(make_key(root, 0, 0, 1, 2));
    outcome = request_outcome;
    brick   = request_brick;
    if (outcome == EXPECT_ALLOC && brick != returned) begin
      fail($sformatf("allocated brick %0d, but only %0d was free", brick, returned));
    end

    // brick_empty high with bricks still buffered
    supply.push_back(900);
    supply.push_back(901);
    supply.push_back(902);
    step(12);
    empty_mode = EMPTY_HIGH;
    for (int index = 3; index < 8; index++) begin
      serial(make_key(root, 0, 0, 1, index));
    end
    empty_mode = EMPTY_AUTO;

    // Four bricks among eight keys in one stream
    for (int index = 0; index < 4; index++) begin
      supply.push_back(1000 + index);
    end
    for (int index = 0; index < 8; index++) begin
      plan(make_key(root, 1, 0, 0, index), 1'b0, index % 2);
    end
    stream();

    // Bricks granted one at a time while keys wait
    empty_mode = EMPTY_LOW;
    for (int index = 0; index < 8; index++) begin
      scheduled_ids.push_back(2000 + index);
      scheduled_at.push_back(cycle + 20 + 20 * index);
    end
    for (int index = 0; index < 8; index++) begin
      plan(make_key(root, 2, 0, index % 2, index), 1'b0, index % 2);
    end
    stream();

    // More new roots than contexts, all waiting for bricks that come one at a time
    for (int index = 0; index < 24; index++) begin
      scheduled_ids.push_back(2100 + index);
      scheduled_at.push_back(cycle + 30 + 9 * index);
      plan(make_key(100 + index, index % 8, 0, 0, 0), 1'b0, index % 2);
    end
    stream();
    empty_mode = EMPTY_AUTO;

    // Alloc-root with no brick
    serial(make_key(62, 0, 0, 0, 0));
    for (int index = 0; index < 64; index++) begin
      supply.push_back(3000 + index);
    end
    serial(make_key(62, 0, 0, 0, 0));
    serial(make_key(root, 1, 0, 0, 5));
    check_map();
  endtask

  // --------------------------------------------------------------------
  // backpressure
  // --------------------------------------------------------------------

  task automatic test_backpressure();
    int root;
    logic [20:0] fillers [$];
    root = 410;
    start_slice();
    for (int index = 0; index < 12; index++) begin
      serial(make_key(root, 0, 0, index / 8, index % 8));
      fillers.push_back(make_key(root, 0, 0, index / 8, index % 8));
    end

    // Results held while a new key and its repeats are in flight
    ready_mode         = READY_LOW;
    key_ready_low_seen = 1'b0;
    max_inflight       = 0;
    for (int index = 0; index < 10; index++) begin
      plan(fillers[random_below(fillers.size())], 1'b0, random_below(2));
    end
    plan(make_key(root, 1, 0, 0, 0));
    plan(make_key(root, 1, 0, 0, 0));
    plan(make_key(root, 1, 0, 0, 0));
    for (int index = 0; index < 5; index++) begin
      plan(fillers[random_below(fillers.size())], 1'b0, random_below(2));
    end
    plan(make_key(root, 0, 0, 3, 0));
    plan(make_key(root, 0, 0, 3, 0));
    for (int index = 0; index < 40; index++) begin
      if (index % 4 == 0) begin
        plan(make_key(root, 2 + index / 16, 0, 0, index % 8));
        plan(make_key(root, 2 + index / 16, 0, 0, index % 8));
      end else begin
        plan(fillers[random_below(fillers.size())], 1'b0, random_below(2));
      end
    end
    begin_stream();
    step(200);
    if (max_inflight < 8) begin
      fail($sformatf("slice took only %0d keys while its results were held", max_inflight));
    end
    if (!key_ready_low_seen) begin
      fail("key_ready never fell while results were held");
    end
    note($sformatf("%0d keys taken while results were held", max_inflight));
    ready_mode = READY_ALWAYS;
    end_stream();

    // Sparse and toggling res_ready
    for (int round = 0; round < 3; round++) begin
      ready_mode    = READY_RANDOM;
      ready_percent = round == 0 ? 10 : (round == 1 ? 50 : 25);
      for (int index = 0; index < 40; index++) begin
        if (index % 3 == 0) begin
          logic [20:0] key;
          key = make_key(root, 5 + round, index % 2, 0, index % 8);
          plan(key, 1'b0, random_below(2));
          plan(key, 1'b0, random_below(2));
        end else begin
          plan(fillers[random_below(fillers.size())], 1'b0, random_below(2));
        end
      end
      stream();
    end
    default_patterns();

    // A claim held in each context in turn while its key waits for a brick,
    // with a second key and two lookups that need the claimed node. The
    // pair at the root node makes branches 1 and 2. Branches 3 and 4 are
    // made apart, with one more node taken between them, so that the
    // parents of the pairs below fall into several banks.
    serial(make_key(411, 0, 0, 0, 0));
    for (int held = 0; held < CONTEXTS; held++) begin
      serial(make_key(420 + held, 0, 0, 0, 0));
      serial(make_key(420 + held, 3, 0, 0, 0));
      serial(make_key(420 + held, 3, 0, 5, 0));
      serial(make_key(420 + held, 4, 0, 0, 0));
    end
    withhold_bricks(412);
    for (int held = 0; held < CONTEXTS; held++) begin
      claimed_round(held, make_key(411, 0, 0, 0, 0), pair_key(420 + held, 0, 0, 1),
                    pair_key(420 + held, 0, 0, 2), 1'b0, HELD_WAIT, 2, make_key(420 + held, 0, 0, 0, 0), 2);
    end
    for (int held = 0; held < CONTEXTS; held++) begin
      claimed_round(held, make_key(411, 0, 0, 0, 0), pair_key(420 + held, 0, 1, 1),
                    pair_key(420 + held, 0, 1, 2), 1'b0, HELD_WAIT, 2, make_key(420 + held, 0, 0, 0, 0), 2);
    end
    for (int depth = 2; depth < 4; depth++) begin
      for (int branch = 0; branch < 5; branch++) begin
        for (int held = 0; held < CONTEXTS; held++) begin
          claimed_round(held, make_key(411, 0, 0, 0, 0), pair_key(420 + held, branch, depth, 1),
                        pair_key(420 + held, branch, depth, 2), 1'b0, HELD_WAIT, 2,
                        make_key(420 + held, branch, 0, 0, 0), 2);
        end
      end
    end

    // An eviction sent right behind an allocation in its leaf node, so that
    // its read of the node is in flight as the claim is registered
    for (int gap = 0; gap < 4; gap++) begin
      for (int held = 0; held < CONTEXTS; held++) begin
        claimed_round(held, make_key(411, 0, 0, 0, 0), make_key(420 + held, 0, 0, 0, 3 + gap),
                      make_key(420 + held, 0, 0, 0, gap), 1'b1, gap, 1);
      end
    end
    restore_bricks();
    check_map();
  endtask

  // --------------------------------------------------------------------
  // alloc_root
  // --------------------------------------------------------------------

  task automatic test_alloc_root();
    int root;
    int spare_level3;
    int spare_level1;
    start_slice();
    root = 5;
    serial(make_key(root, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 0, 0));

    // Many roots at once, each with a second key held for its report
    for (int index = 0; index < 12; index++) begin
      plan(make_key(10 + index, 0, 0, 0, 0), 1'b0, index % 2);
    end
    for (int index = 0; index < 12; index++) begin
      plan(make_key(10 + index, 1, 0, 0, 1), 1'b0, index % 2);
    end
    stream();

    // Sibling roots, which share a root-table word at the top
    for (int index = 0; index < 4; index++) begin
      plan(make_key(40 + 2 * index, 0, 0, 0, 0));
      plan(make_key(41 + 2 * index, 0, 0, 0, 0));
    end
    stream();

    // Keys of a new root back to back
    plan(make_key(60, 0, 0, 0, 0));
    plan(make_key(60, 0, 0, 0, 0));
    plan(make_key(60, 0, 0, 0, 1));
    plan(make_key(60, 7, 7, 7, 7));
    plan(make_key(60, 0, 0, 1, 0));
    stream();

    // Fill with roots until four to seven nodes are free
    plan_fill(100, ((nodes_free() - 4) / 4) * 4, 1'b1);
    unique_stream_begin();
    unique_stream_end();
    sample_unbound(8);

    // Down to three free nodes, then fail, succeed and fail again
    spare_level3 = 1;
    while (nodes_free() > 3) begin
      serial(make_key(root, 0, 0, spare_level3, 0));
      spare_level3++;
    end
    serial(make_key(70, 0, 0, 0, 0));
    serial(make_key(root, 1, 0, 0, 0));
    serial(make_key(71, 0, 0, 0, 0));
    serial(make_key(root, 0, 0, 0, 1));
    serial(make_key(root, 1, 0, 0, 1));

    // A failed root drops the keys waiting for it at the top
    plan(make_key(72, 0, 0, 0, 0));
    plan(make_key(72, 0, 0, 0, 1));
    plan(make_key(72, 3, 0, 0, 0));
    plan(make_key(root, 1, 0, 0, 2));
    stream();
    serial(make_key(72, 0, 0, 0, 0));
    check_map();
  endtask

  // --------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------

  task automatic short_traffic();
    serial(make_key(90, 0, 0, 0, 0));
    serial(make_key(90, 0, 0, 0, 0));
    serial(make_key(90, 0, 1, 0, 0));
    for (int index = 0; index < 12; index++) begin
      plan(make_key(90, random_below(2), random_below(2), 0, random_below(8)), 1'b0, random_below(2));
    end
    stream();
  endtask

  task automatic test_resets();
    int roots [$] = '{90, 91, 92};
    int delays [5] = '{3, 11, 26, 47, 90};
    start_slice();
    short_traffic();

    // A key waiting on the link through reset and initialization
    reset_slice(RESET_CYCLES);
    serial(make_key(91, 2, 0, 0, 0));
    if (last_taken_cycle != init_end_cycle) begin
      fail($sformatf("key taken in cycle %0d, initialization ended in cycle %0d",
                     last_taken_cycle, init_end_cycle));
    end
    serial(make_key(91, 2, 0, 0, 0));

    // Reset in mid-traffic at its minimum length
    for (int trial = 0; trial < 5; trial++) begin
      random_patterns();
      if (trial == 4) begin
        ready_mode = READY_LOW;
      end
      plan_random(48, roots);
      begin_stream();
      step(delays[trial]);
      reset_slice(RESET_CYCLES);
      default_patterns();
      wait_ready();
      step(2);
      short_traffic();
      check_map();
    end

    // Reset at each of the first cycles of an allocating stream, so that
    // every valid and ready output is high as core_rst_n falls in some
    // trial
    for (int offset = 0; offset < 24; offset++) begin
      random_patterns();
      if (offset % 3 == 2) begin
        ready_mode = READY_LOW;
      end
      plan_random(16, roots);
      begin_stream();
      step(offset);
      reset_slice(RESET_CYCLES);
      default_patterns();
      wait_ready();
      step(2);
    end
    note($sformatf("high as core_rst_n fell: key_ready %0d, res_valid %0d, root_valid %0d, brick_credit %0d",
                   offered_at_reset[0], offered_at_reset[1], offered_at_reset[2], offered_at_reset[3]));
    foreach (offered_at_reset[index]) begin
      if (offered_at_reset[index] == 0) begin
        fail("reset sweep never met a valid or ready output high as core_rst_n fell");
      end
    end
    short_traffic();
    check_map();

    // Reset at its minimum length from a busy slice: contexts waiting on
    // claims and bricks, results held and the key queue full
    withhold_bricks(93);
    ready_mode = READY_LOW;
    for (int index = 0; index < 3 * CONTEXTS; index++) begin
      plan(make_key(90, index % 2, index % 3, 0, index % 5), 1'b0, index % 2);
    end
    begin_stream();
    step(HELD_WAIT);
    if (key_ready !== 1'b0) begin
      fail("slice still takes keys before the reset from a busy state");
    end
    reset_slice(RESET_CYCLES);
    default_patterns();
    wait_ready();
    step(2);
    short_traffic();
    check_map();

    // Reset again during initialization
    reset_slice(RESET_CYCLES);
    step(3);
    reset_slice(RESET_CYCLES);
    wait_ready();
    short_traffic();

    // Two full memory tests of fault-free banks, the second started once
    // the slice has relinked its lists after the first, and the reset after
    // them. bist_done must fall at the second start.
    pulse_bist();
    wait_bist();
    step(600);
    pulse_bist();
    wait_bist();
    after_bist();
    short_traffic();
    check_map();
  endtask

  // --------------------------------------------------------------------
  // bist
  // --------------------------------------------------------------------

  // With +ram_fault naming the bank model, the test must fail. The traffic
  // stays in the first groups of rows, away from the faulty last row.
  task automatic test_bist();
    start_slice();
    short_traffic();

    // A full run, then the slice initializes itself
    pulse_bist();
    wait_bist();
    note($sformatf("BIST took %0d cycles, bist_fail %0d", bist_end_cycle - bist_start_cycle, bist_fail));
    after_bist();
    short_traffic();
    serial(make_key(93, 1, 1, 1, 1));
    serial(make_key(90, 0, 0, 0, 0), 1'b1);
    check_map();

    // A run cut short by a core reset
    pulse_bist();
    step(1500);
    reset_slice(RESET_CYCLES);
    grant_enable = 1'b1;
    wait_ready();
    step(2);
    short_traffic();
  endtask

  // --------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------

  task automatic test_random();
    int roots [$] = '{130, 131, 132, 260, 261};
    start_slice();
    for (int batch = 0; batch < 10; batch++) begin
      random_patterns();
      plan_random(random_range(24, 64), roots);
      stream();
      check_map();
    end
    default_patterns();
  endtask

  // --------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------

  task automatic test_workload();
    real rate;
    int  waited;
    start_slice();
    plan_fill(0, 1000, 1'b0);
    window_open        = 1'b1;
    window_closed      = 1'b0;
    window_first_cycle = -1;
    window_results     = 0;
    window_allocs      = 0;
    unique_stream_begin();
    waited = 0;
    while (!window_closed && (issue_queue.size() > 0 || parked.size() > 0 || inflight.size() > 0)) begin
      step(1);
      waited++;
    end
    if (!window_closed) begin
      fail("workload ran out of keys before the pools fell below a tenth");
      window_last_cycle = cycle;
      window_end_ns     = $realtime;
    end

    // Stop offering keys; those held at the top are not sent.
    issue_queue.delete();
    top_drops += parked.size();
    parked.delete();
    unique_stream_end();
    window_open = 1'b0;

    rate = 1000.0 * window_results / (window_last_cycle - window_first_cycle + 1);
    note($sformatf("%0d descents finished in %0d cycles", window_results,
                   window_last_cycle - window_first_cycle + 1));
    $display("FIGURE descents_per_kcycle %0.1f", rate);
    if (rate < RATE_MINIMUM) begin
      fail($sformatf("%0.1f descents per 1,000 cycles, below the minimum of %0.0f", rate, RATE_MINIMUM));
    end
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
    sample_unbound(24);
    check_map();
  endtask

  // ====================================================================
  // Checking process
  // ====================================================================

  // The test sequence hands each checked step to this process, so that each
  // large task has one call site and the simulator's C++ build stays short.
  // Both sides poll on the clock, because the simulator was seen to return
  // stale values just after a wait statement.
  initial begin
    request_kind = REQUEST_NONE;
    forever begin
      while (request_kind == REQUEST_NONE) begin
        step(1);
      end
      case (request_kind)
        REQUEST_SERIAL: begin
          serial_op(request_key, request_evict, request_latency, 1'b0, request_outcome, request_brick);
        end
        REQUEST_STREAM: begin
          end_stream_body();
        end
        REQUEST_UNIQUE: begin
          unique_stream_end_body();
        end
        REQUEST_MAP: begin
          check_map_body();
        end
        default: begin
        end
      endcase
      request_kind = REQUEST_NONE;
    end
  end

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    int seed;

    result_log.delete();
    root_log.delete();
    scheduled_ids.delete();
    scheduled_at.delete();
    default_patterns();
    clear_epoch();

    // Inputs at rest
    core_rst_n      = 1'b0;
    key_valid       = 1'b0;
    res_ready       = 1'b0;
    brick_gnt_valid = 1'b0;
    brick_gnt_id    = '0;
    brick_empty     = 1'b0;
    bist_start      = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    idle_key_data();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ram_fault=%s", fault_macro)) begin
      fault_macro = "";
    end
    fault_expected = (fault_macro == "fakeram_256x128");
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end

    case (test_name)
      "smoke":         test_smoke();
      "hazard":        test_hazard();
      "latency":       test_latency();
      "evict":         test_evict();
      "exhaust_nodes": test_exhaust_nodes();
      "exhaust_ids":   test_exhaust_ids();
      "backpressure":  test_backpressure();
      "alloc_root":    test_alloc_root();
      "resets":        test_resets();
      "bist":          test_bist();
      "random":        test_random();
      "workload":      test_workload();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
