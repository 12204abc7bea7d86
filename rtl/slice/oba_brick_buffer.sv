// ----------------------------------------------------------------------
// oba_brick_buffer.sv    Granted brick IDs held ahead by credit
// ----------------------------------------------------------------------

module oba_brick_buffer
  import oba_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // Brick link
  output logic                   brick_credit,
  input  logic                   brick_gnt_valid,
  input  logic [BRICK_BITS-1:0]  brick_gnt_id,
  input  logic                   brick_empty,

  // Allocator
  output logic                   available,
  output logic [BRICK_BITS-1:0]  head_id,
  output logic                   exhausted,
  input  logic                   take
);

  localparam int DEPTH = 3;

  // ====================================================================
  // Link registers
  // ====================================================================

  logic                  grant_valid;
  logic [BRICK_BITS-1:0] grant_id;
  logic                  top_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      top_empty   <= 1'b0;
    end else begin
      grant_valid <= brick_gnt_valid;
      top_empty   <= brick_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      brick_credit <= 1'b0;
    end else begin
      brick_credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    grant_id <= brick_gnt_id;
  end

  // ====================================================================
  // Buffer
  // ====================================================================

  // Credits equal the depth, so a grant always finds room. An empty
  // buffer passes the link register straight to the allocator, which
  // keeps the credit round trip at four cycles.
  logic                   fifo_push;
  logic                   fifo_pop;
  logic                   fifo_empty;
  logic [BRICK_BITS-1:0]  fifo_head;
  logic                   fifo_clk;
  // verilator lint_off UNUSEDSIGNAL
  // Occupancy is fixed by the credits and never read.
  logic                   fifo_full;
  logic [$clog2(DEPTH):0] fifo_count;
  // verilator lint_on UNUSEDSIGNAL

  assign fifo_pop  = take && !fifo_empty;
  assign fifo_push = grant_valid && !(take && fifo_empty);

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || fifo_push || fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  oba_fifo #(
    .WIDTH (BRICK_BITS),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (fifo_clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (grant_id),
    .full      (fifo_full),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  assign available = !fifo_empty || grant_valid;
  assign head_id   = fifo_empty ? grant_id : fifo_head;

  // No ID held, none arriving, and the top has none to send
  assign exhausted = fifo_empty && !grant_valid && top_empty;

endmodule
