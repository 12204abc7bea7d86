// ----------------------------------------------------------------------
// oba_slice_xcheck_tb.sv    Unknown-value check of slice outputs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_slice_xcheck_tb;

  localparam real PERIOD_NS    = 1.157;
  localparam int  RESET_CYCLES = 4;
  localparam int  READY_LIMIT  = 4000;
  localparam int  RESULT_LIMIT = 500;
  localparam int  BIST_LIMIT   = 16000;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  REPORT_LIMIT = 10;

  // ====================================================================
  // Clock and design
  // ====================================================================

  logic core_clk = 1'b0;
  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  logic        core_rst_n      = 1'b0;
  logic        key_valid       = 1'b0;
  logic        key_ready;
  logic [20:0] key_coord       = '0;
  logic [9:0]  key_root_ptr    = '0;
  logic        key_alloc_root  = 1'b0;
  logic        key_evict       = 1'b0;
  logic        key_frame       = 1'b0;
  logic        res_valid;
  logic        res_ready       = 1'b0;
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
  logic        brick_gnt_valid = 1'b0;
  logic [12:0] brick_gnt_id    = '0;
  logic        brick_empty     = 1'b0;
  logic        bist_start      = 1'b0;
  logic        bist_done;
  logic        bist_fail;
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
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Unknown values at the outputs
  // ====================================================================

  // Control outputs are checked in every cycle once the reset has ended,
  // and the data of each link whenever its valid is high.
  int  errors  = 0;
  int  checked = 0;
  bit  watching = 1'b0;

  function automatic void report(input string message);
    if (errors < REPORT_LIMIT) begin
      $display("XCHECK %0.3f ns: %s", $realtime, message);
    end
    errors++;
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(key_ready))    report($sformatf("key_ready is %b", key_ready));
      if ($isunknown(res_valid))    report($sformatf("res_valid is %b", res_valid));
      if ($isunknown(root_valid))   report($sformatf("root_valid is %b", root_valid));
      if ($isunknown(brick_credit)) report($sformatf("brick_credit is %b", brick_credit));
      if ($isunknown(bist_done))    report($sformatf("bist_done is %b", bist_done));
      if ($isunknown(bist_fail))    report($sformatf("bist_fail is %b", bist_fail));
      if ($isunknown(scan_out))     report($sformatf("scan_out is %b", scan_out));
      if (res_valid === 1'b1 && $isunknown({res_brick, res_new, res_frame, res_drop, res_evicted})) begin
        report($sformatf("result fields %b %b %b %b %b", res_brick, res_new, res_frame, res_drop, res_evicted));
      end
      if (root_valid === 1'b1 && $isunknown({root_fail, root_index, root_ptr})) begin
        report($sformatf("root fields %b %b %b", root_fail, root_index, root_ptr));
      end
    end
  end

  // ====================================================================
  // Brick grants and results
  // ====================================================================

  // A grant answers each credit pulse, after the three of the reset.
  int          credits    = 0;
  int          results    = 0;
  logic [12:0] next_brick = 13'd1;
  logic [9:0]  new_root   = '0;
  bit          root_seen  = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && brick_credit === 1'b1) begin
      credits <= credits + 1;
    end
    if (core_rst_n && res_valid === 1'b1 && res_ready) begin
      results <= results + 1;
    end
    if (core_rst_n && root_valid === 1'b1 && root_fail === 1'b0) begin
      new_root  <= root_ptr;
      root_seen <= 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      brick_gnt_valid = 1'b0;
      if (core_rst_n && credits > 0) begin
        brick_gnt_valid = 1'b1;
        brick_gnt_id    = next_brick;
        next_brick++;
        credits--;
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic step(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_key(input logic [20:0] coord, input bit alloc_root, input bit evict);
    int waited;
    int results_before;
    results_before = results;
    key_valid      = 1'b1;
    key_coord      = coord;
    key_root_ptr   = new_root;
    key_alloc_root = alloc_root;
    key_evict      = evict;
    @(posedge core_clk);
    while (key_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    key_valid = 1'b0;
    waited = 0;
    while (results == results_before && waited < RESULT_LIMIT) begin
      step(1);
      waited++;
    end
    if (results == results_before) begin
      report($sformatf("no result for key %h", coord));
    end
  endtask

  initial begin
    int waited;

    // Reset of the minimum length, then initialization
    step(RESET_CYCLES);
    core_rst_n = 1'b1;
    watching   = 1'b1;
    credits    = 3;
    waited     = 0;
    while (key_ready !== 1'b1 && waited < READY_LIMIT) begin
      step(1);
      waited++;
    end
    if (key_ready !== 1'b1) begin
      report("key_ready never rose after reset");
    end
    step(IDLE_CYCLES);

    // A new root, a new leaf under it, a hit and an eviction
    res_ready = 1'b1;
    send_key({7'd5, 7'd40, 7'd72}, 1'b1, 1'b0);
    if (!root_seen) begin
      report("no root pointer from the new root");
    end
    send_key({7'd5, 7'd41, 7'd72}, 1'b0, 1'b0);
    send_key({7'd5, 7'd41, 7'd72}, 1'b0, 1'b0);

    // A result held back by res_ready
    res_ready = 1'b0;
    fork
      send_key({7'd5, 7'd41, 7'd72}, 1'b0, 1'b1);
      begin
        step(40);
        res_ready = 1'b1;
      end
    join
    step(IDLE_CYCLES);

    // Memory test, then initialization again
    @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1 && waited < BIST_LIMIT) begin
      step(1);
      waited++;
    end
    if (bist_done !== 1'b1) begin
      report("bist_done never rose");
    end
    step(IDLE_CYCLES);

    $display("XCHECK slice: %0d cycles checked, %0d results, %0d faults", checked, results, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown values at the slice outputs");
    end
    $finish;
  end

endmodule
