// ----------------------------------------------------------------------
// oba_visited_bitmap.sv    Visited bitmaps of both frame parities
// ----------------------------------------------------------------------

module oba_visited_bitmap
  import oba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Initialization
  input  logic                  fill_active,
  input  logic [10:0]           fill_index,

  // Test-and-set
  input  logic                  request_valid,
  input  logic                  request_parity,
  input  logic [BRICK_BITS-1:0] request_id,
  input  logic                  take,
  output logic                  decided,
  output logic                  seen,

  // Frames
  input  logic                  frame_close,
  input  logic                  close_parity,
  input  logic                  next_parity,
  output logic [1:0]            bitmap_clean,

  // Macro test ports
  input  sram_bist_t            map0_bist,
  input  sram_bist_t            map1_bist,
  output logic [31:0]           map0_rdata,
  output logic [31:0]           map1_rdata
);

  logic [1:0]  bank_decided;
  logic [1:0]  bank_seen;
  logic [1:0]  bank_clean;
  sram_bist_t  bank_bist  [2];
  logic [31:0] bank_rdata [2];

  assign bank_bist[0] = map0_bist;
  assign bank_bist[1] = map1_bist;
  assign map0_rdata   = bank_rdata[0];
  assign map1_rdata   = bank_rdata[1];

  for (genvar p = 0; p < 2; p++) begin : g_bank
    oba_bitmap_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .fill_active   (fill_active),
      .fill_index    (fill_index),
      .request_valid (request_valid && (request_parity == 1'(p))),
      .request_id    (request_id),
      .take          (take),
      .decided       (bank_decided[p]),
      .seen          (bank_seen[p]),
      .clear_start   (frame_close && (close_parity == 1'(p))),
      .clean         (bank_clean[p]),
      .bist          (bank_bist[p]),
      .rdata         (bank_rdata[p])
    );
  end

  assign decided = bank_decided[request_parity];
  assign seen    = bank_seen[request_parity];

  // A parity is offered to the front end only as the next frame's, so a
  // bitmap is never taken for a frame beyond the one dispatch opens next.
  assign bitmap_clean[0] = bank_clean[0] && (next_parity == 1'b0);
  assign bitmap_clean[1] = bank_clean[1] && (next_parity == 1'b1);

endmodule
