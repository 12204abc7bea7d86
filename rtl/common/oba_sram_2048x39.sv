// ----------------------------------------------------------------------
// oba_sram_2048x39.sv    Brick free list macro wrapper
// ----------------------------------------------------------------------

module oba_sram_2048x39
  import oba_pkg::*;
(
  input  logic           clk,
  input  logic           ce,
  input  logic           we,
  input  logic [10:0]    addr,
  input  logic [38:0]    wdata,
  output logic [38:0]    rdata,
  input  logic           scan_en,
  input  sram_bist_t     bist
);

  logic           macro_ce;
  logic           macro_we;
  logic [10:0]    macro_addr;
  logic [38:0]    macro_wdata;

  // Test port select
  // The macro is held idle during scan shift, so that shifting writes nothing.
  assign macro_ce    = scan_en ? 1'b0 : (bist.sel ? bist.ce : ce);
  assign macro_we    = bist.sel ? bist.we : we;
  assign macro_addr  = bist.sel ? bist.addr[10:0] : addr;
  assign macro_wdata = bist.sel ? {39{bist.background}} : wdata;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
