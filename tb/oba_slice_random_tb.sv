// ----------------------------------------------------------------------
// oba_slice_random_tb.sv    Slice testbench from a random start
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_slice_random_tb;

  oba_slice_tb bench ();

  // The slice's assertions wait for the first reset to end, since before
  // it the registers hold their random start values.
  initial begin
    $assertoff;
    @(posedge bench.core_rst_n);
    $asserton;
  end

endmodule
