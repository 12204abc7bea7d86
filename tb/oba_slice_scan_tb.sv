// ----------------------------------------------------------------------
// oba_slice_scan_tb.sv    Scan shift testbench of the slice netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_slice_scan_tb;

  logic       core_clk;
  logic       scan_en;
  logic       test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  oba_scan_shift #(.CHAINS(4)) u_shift (
    .shift_clock (core_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Functional inputs rest, and the reset pin stays released.
  oba_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .key_valid       (1'b0),
    .key_ready       (),
    .key_coord       (21'd0),
    .key_root_ptr    (10'd0),
    .key_alloc_root  (1'b0),
    .key_evict       (1'b0),
    .key_frame       (1'b0),
    .res_valid       (),
    .res_ready       (1'b0),
    .res_brick       (),
    .res_new         (),
    .res_frame       (),
    .res_drop        (),
    .res_evicted     (),
    .root_valid      (),
    .root_fail       (),
    .root_index      (),
    .root_ptr        (),
    .brick_credit    (),
    .brick_gnt_valid (1'b0),
    .brick_gnt_id    (13'd0),
    .brick_empty     (1'b0),
    .bist_start      (1'b0),
    .bist_done       (),
    .bist_fail       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
