// ----------------------------------------------------------------------
// oba_top_scan_tb.sv    Scan shift testbench of the top netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_top_scan_tb;

  logic        shift_clock;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        tck = 1'b0;

  oba_scan_shift #(.CHAINS(20)) u_shift (
    .shift_clock (shift_clock),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // TCK runs at its own period, although no chain holds a TCK flop.
  always #20.0 tck = ~tck;

  // The core and APB chains shift on one clock. The reset pins stay
  // released, and test_mode takes them past the reset synchronizers.
  oba_top dut (
    .core_clk     (shift_clock),
    .core_rst_n   (1'b1),
    .depth_tdata  (64'd0),
    .depth_tvalid (1'b0),
    .depth_tready (),
    .depth_tuser  (1'b0),
    .depth_tlast  (1'b0),
    .vis_tdata    (),
    .vis_tkeep    (),
    .vis_tvalid   (),
    .vis_tready   (1'b0),
    .vis_tlast    (),
    .apb_pclk     (shift_clock),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .tck          (tck),
    .trst_n       (1'b1),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
