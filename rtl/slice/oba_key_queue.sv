// ----------------------------------------------------------------------
// oba_key_queue.sv    Key input register and eight-entry key FIFO
// ----------------------------------------------------------------------

module oba_key_queue
  import oba_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // Key link
  input  logic                  key_valid,
  output logic                  key_ready,
  input  logic [KEY_BITS-1:0]   key_coord,
  input  logic [NODE_BITS-1:0]  key_root_ptr,
  input  logic                  key_alloc_root,
  input  logic                  key_evict,
  input  logic                  key_frame,

  // Oldest key
  output logic                  head_valid,
  output logic [KEY_BITS-1:0]   head_coord,
  output logic [NODE_BITS-1:0]  head_root_ptr,
  output logic                  head_alloc_root,
  output logic                  head_evict,
  output logic                  head_frame,
  input  logic                  take
);

  localparam int WIDTH = KEY_BITS + NODE_BITS + 3;
  localparam int DEPTH = 8;

  // ====================================================================
  // Input register
  // ====================================================================

  logic             input_valid;
  logic [WIDTH-1:0] input_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= key_valid && key_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (key_ready) begin
      input_key <= {key_coord, key_root_ptr, key_alloc_root, key_evict, key_frame};
    end
  end

  // ====================================================================
  // FIFO
  // ====================================================================

  logic                       fifo_push;
  logic                       fifo_pop;
  logic                       fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  // The ready flop keeps the FIFO from filling up.
  logic                       fifo_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-1:0]           fifo_head;
  logic [$clog2(DEPTH):0]     fifo_count;
  logic                       fifo_clk;

  // An empty FIFO passes the input register straight to a context.
  assign fifo_pop  = take && !fifo_empty;
  assign fifo_push = input_valid && !(take && fifo_empty);

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || fifo_push || fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  oba_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (fifo_clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (input_key),
    .full      (fifo_full),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  assign head_valid = !fifo_empty || input_valid;

  assign {head_coord, head_root_ptr, head_alloc_root, head_evict, head_frame} =
      fifo_empty ? input_key : fifo_head;

  // ====================================================================
  // Ready
  // ====================================================================

  // Ready rests on registers alone and assumes a key in every cycle with
  // ready high, so key_valid reaches no logic but the input register. A
  // key taken in the next cycle is pushed a cycle later, when the FIFO
  // holds at most its present keys and the one in the input register.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= enable
                && ((fifo_count + ($clog2(DEPTH)+1)'(input_valid)) <= ($clog2(DEPTH)+1)'(DEPTH - 2));
    end
  end

endmodule
