// ----------------------------------------------------------------------
// oba_brick_quarantine.sv    Evicted brick IDs held until frame close
// ----------------------------------------------------------------------

module oba_brick_quarantine
  import oba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [BRICK_BITS-1:0] push_id,
  output logic                  full,

  input  logic                  frame_open,
  input  logic                  frame_close,

  output logic                  release_valid,
  output logic [BRICK_BITS-1:0] release_id
);

  localparam int DEPTH = 8;

  logic                  queue_full;
  logic                  empty;
  logic [3:0]            count;
  logic [3:0]            locked;

  oba_fifo #(
    .WIDTH (BRICK_BITS),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_id),
    .full      (queue_full),
    .pop       (release_valid),
    .pop_data  (release_id),
    .empty     (empty),
    .count     (count)
  );

  // Locked entries are the youngest ones, taken back while a frame was open.
  // A frame can only have opened after the last close, so every older entry
  // is free to go.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
    end else if (frame_close) begin
      locked <= '0;
    end else if (push && frame_open) begin
      locked <= locked + 1'b1;
    end
  end

  assign release_valid = !empty && (count > locked);

  // Full already counts an ID arriving now, so that evict_busy has no gap
  // between the end of an eviction and a full quarantine.
  assign full = queue_full || ((count == 4'(DEPTH - 1)) && push && !release_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && queue_full));

endmodule
