// ----------------------------------------------------------------------
// oba_slice_scan_tb.sv    Scan shift testbench of the slice netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_slice_scan_tb;

  localparam real PERIOD_NS    = 1.157;
  localparam int  RESET_CYCLES = 4;
  localparam int  READY_LIMIT  = 100;
  localparam int  RESULT_LIMIT = 200;

  logic        shift_clock;
  logic        core_clk;
  logic        core_rst_n      = 1'b1;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        shift_done;
  logic        shift_passed;

  logic        key_valid       = 1'b0;
  logic        key_ready;
  logic [20:0] key_coord       = '0;
  logic [9:0]  key_root_ptr    = '0;
  logic        key_alloc_root  = 1'b0;
  logic        key_evict       = 1'b0;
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

  int errors = 0;

  oba_scan_shift #(.CHAINS(4)) u_shift (
    .shift_clock (shift_clock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .done        (shift_done),
    .passed      (shift_passed)
  );

  // The shift clock runs the chains, and the functional clock the traffic
  // after the shift.
  logic functional_clock = 1'b0;

  always #(PERIOD_NS / 2.0) functional_clock = ~functional_clock;

  assign core_clk = shift_done ? functional_clock : shift_clock;

  // The reset pin stays released in shift, and test_mode takes it past
  // the reset register.
  oba_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .key_valid       (key_valid),
    .key_ready       (key_ready),
    .key_coord       (key_coord),
    .key_root_ptr    (key_root_ptr),
    .key_alloc_root  (key_alloc_root),
    .key_evict       (key_evict),
    .key_frame       (1'b0),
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
    .brick_empty     (1'b0),
    .bist_start      (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Macro enables in shift
  // ====================================================================

  // Shift must never enable a bank macro, or random writes would reach
  // the node lists. The macros are found by their instance names in the
  // final netlist.
  logic [3:0] macro_enable;
  int         enable_checks = 0;

  assign macro_enable = {dut.\u_pool.g_bank[3].u_bank.u_sram.u_macro .ce_in,
                         dut.\u_pool.g_bank[2].u_bank.u_sram.u_macro .ce_in,
                         dut.\u_pool.g_bank[1].u_bank.u_sram.u_macro .ce_in,
                         dut.\u_pool.g_bank[0].u_bank.u_sram.u_macro .ce_in};

  always @(macro_enable or scan_en) begin
    if (scan_en === 1'b1 && macro_enable !== 4'b0000) begin
      $display("SCAN FAIL: macro ce_in %b while scan_en is high at time %0t", macro_enable, $time);
      errors++;
    end
  end

  always @(posedge shift_clock) begin
    if (scan_en === 1'b1) begin
      enable_checks++;
    end
  end

  // ====================================================================
  // Brick link
  // ====================================================================

  // Three IDs against the credits held after reset, then one for each
  // credit returned
  int next_id    = 100;
  int grants_due = 0;

  always @(negedge functional_clock) begin
    if (shift_done && core_rst_n) begin
      if (brick_credit === 1'b1) begin
        grants_due++;
      end
      brick_gnt_valid = grants_due > 0;
      brick_gnt_id    = 13'(next_id);
      if (grants_due > 0) begin
        grants_due--;
        next_id++;
      end
    end
  end

  // ====================================================================
  // Keys
  // ====================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge functional_clock);
    #0.1;
  endtask

  // One key, sent alone; its result is compared field by field. Both
  // links are sampled at the falling edge, before the rising edge that
  // completes the transfer.
  task automatic lookup(input string name, input logic [20:0] coord, input logic [9:0] pointer,
                        input bit alloc_root, input bit evict, input int brick, input bit new_brick,
                        input bit drop, input bit evicted);
    int waited;
    key_coord      = coord;
    key_root_ptr   = pointer;
    key_alloc_root = alloc_root;
    key_evict      = evict;
    key_valid      = 1'b1;
    waited         = 0;
    @(negedge functional_clock);
    while (key_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge functional_clock);
      waited++;
    end
    cycles(1);
    key_valid = 1'b0;
    if (waited >= READY_LIMIT) begin
      $display("SCAN FAIL: %s not taken", name);
      errors++;
      return;
    end

    res_ready = 1'b1;
    waited    = 0;
    @(negedge functional_clock);
    while (res_valid !== 1'b1 && waited < RESULT_LIMIT) begin
      @(negedge functional_clock);
      waited++;
    end
    if (waited >= RESULT_LIMIT) begin
      $display("SCAN FAIL: no result for %s", name);
      errors++;
    end else if (res_brick !== 13'(brick) || res_new !== new_brick || res_drop !== drop ||
                 res_evicted !== evicted) begin
      $display("SCAN FAIL: %s gave brick %0d new %b drop %b evicted %b, expected %0d %b %b %b", name,
               res_brick, res_new, res_drop, res_evicted, brick, new_brick, drop, evicted);
      errors++;
    end else begin
      $display("SCAN after reset: %s gave brick %0d new %b drop %b evicted %b", name, res_brick, res_new,
               res_drop, res_evicted);
    end
    cycles(1);
    res_ready = 1'b0;
    cycles(2);
  endtask

  // Root report of the key that allocates the root
  logic [9:0] root_pointer = '0;
  bit         root_seen    = 1'b0;

  always @(negedge functional_clock) begin
    if (shift_done && root_valid === 1'b1) begin
      root_seen    = 1'b1;
      root_pointer = root_ptr;
      if (root_fail !== 1'b0 || root_index !== 9'd73) begin
        $display("SCAN FAIL: root report fail %b index %0d, expected 0 and 73", root_fail, root_index);
        errors++;
      end
    end
  end

  // ====================================================================
  // Reset after shift, then traffic
  // ====================================================================

  // Key {x, y, z} of root {1, 1, 1} (index 73) with the given octants
  function automatic logic [20:0] key_of(input logic [2:0] octant1, input logic [2:0] octant4);
    logic [6:0] x;
    logic [6:0] y;
    logic [6:0] z;
    x = {3'd1, octant1[2], 2'b01, octant4[2]};
    y = {3'd1, octant1[1], 2'b10, octant4[1]};
    z = {3'd1, octant1[0], 2'b11, octant4[0]};
    return {x, y, z};
  endfunction

  initial begin
    int waited;
    wait (shift_done === 1'b1);
    if (enable_checks == 0) begin
      $display("SCAN FAIL: no shift cycle checked the macro enables");
      errors++;
    end else begin
      $display("SCAN macro ce_in low in %0d shift cycles", enable_checks);
    end

    // Minimum reset length of the slice
    @(negedge functional_clock);
    core_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    waited = 0;
    while (key_ready !== 1'b1 && waited < READY_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (key_ready !== 1'b1) begin
      $display("SCAN FAIL: key_ready never rose after the reset");
      errors++;
    end
    grants_due = 3;

    lookup("new root",      key_of(3'd1, 3'd4), 10'd0,        1'b1, 1'b0, 100, 1'b1, 1'b0, 1'b0);
    if (!root_seen) begin
      $display("SCAN FAIL: no root report");
      errors++;
    end
    lookup("hit",           key_of(3'd1, 3'd4), root_pointer, 1'b0, 1'b0, 100, 1'b0, 1'b0, 1'b0);
    lookup("new leaf",      key_of(3'd6, 3'd2), root_pointer, 1'b0, 1'b0, 101, 1'b1, 1'b0, 1'b0);
    lookup("eviction",      key_of(3'd1, 3'd4), root_pointer, 1'b0, 1'b1, 100, 1'b0, 1'b0, 1'b1);
    lookup("after evict",   key_of(3'd1, 3'd4), root_pointer, 1'b0, 1'b0, 102, 1'b1, 1'b0, 1'b0);
    lookup("second leaf",   key_of(3'd6, 3'd2), root_pointer, 1'b0, 1'b0, 101, 1'b0, 1'b0, 1'b0);

    if (shift_passed && errors == 0) begin
      $display("SCAN PASS: shift, macro enables, reset and traffic");
    end else begin
      $display("SCAN FAIL: %0d errors after the shift", errors);
      $error("scan run failed");
    end
    $finish;
  end

endmodule
