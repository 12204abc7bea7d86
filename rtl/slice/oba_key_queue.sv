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

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int WIDTH = KEY_BITS + NODE_BITS + 3;
  localparam int DEPTH = 8;

  // ====================================================================
  // Input register
  // ====================================================================

  logic             input_valid;
  logic [WIDTH-1:0] input_key;
  logic             accepting;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= key_valid && accepting;
    end
  end

  always_ff @(posedge clk) begin
    if (accepting) begin
      input_key <= {key_coord, key_root_ptr, key_alloc_root, key_evict, key_frame};
    end
  end

  // ====================================================================
  // Head register and FIFO
  // ====================================================================

  // The oldest key waits in a head register of its own, so that the
  // contexts read it from flops, and later keys wait in the FIFO behind
  // it. With the head empty the FIFO is empty too, and the input register
  // passes straight to a context. The clock runs while a key is held,
  // because the take comes late in its cycle from the contexts.
  logic                       held_valid;
  logic [WIDTH-1:0]           held_key;
  logic                       held_load;
  logic                       fifo_push;
  logic                       fifo_pop;
  logic                       fifo_empty;
  // verilator lint_off UNUSEDSIGNAL
  // The ready flop keeps the FIFO from filling up.
  logic                       fifo_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [WIDTH-1:0]           fifo_head;
  logic [$clog2(DEPTH-1):0]   fifo_count;
  logic                       fifo_clk;

  assign held_load = held_valid ? take : (input_valid && !take);
  assign fifo_pop  = take && held_valid && !fifo_empty;
  assign fifo_push = input_valid && held_valid && !(take && fifo_empty);

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!unit_rst_n || input_valid || held_valid),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  oba_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_fifo (
    .clk       (fifo_clk),
    .rst_n     (unit_rst_n),
    .push      (fifo_push),
    .push_data (input_key),
    .full      (fifo_full),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .count     (fifo_count)
  );

  // A copy of the head's valid flag selects the root pointer, which goes
  // on to the claim check of the contexts.
  logic held_root;

  always_ff @(posedge fifo_clk) begin
    if (!unit_rst_n) begin
      held_valid <= 1'b0;
      held_root  <= 1'b0;
    end else if (held_load) begin
      held_valid <= !fifo_empty || input_valid;
      held_root  <= !fifo_empty || input_valid;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (held_load) begin
      held_key <= (held_valid && !fifo_empty) ? fifo_head : input_key;
    end
  end

  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) held_valid || fifo_empty);

  assign head_valid = held_valid || input_valid;

  assign head_coord    = held_valid ? held_key[WIDTH-1 -: KEY_BITS] : input_key[WIDTH-1 -: KEY_BITS];
  assign head_root_ptr = held_root ? held_key[3 +: NODE_BITS] : input_key[3 +: NODE_BITS];

  assign {head_alloc_root, head_evict, head_frame} = held_valid ? held_key[2:0] : input_key[2:0];

  // ====================================================================
  // Ready
  // ====================================================================

  // Ready rests on registers alone and assumes a key in every cycle with
  // ready high, so key_valid reaches no logic but the input register. A
  // key taken in the next cycle is pushed a cycle later, when the queue
  // holds at most its present keys and the one in the input register.
  // A copy of the ready flop enables the input register, so that the
  // port flop drives the pin alone. That flop holds the complement, so
  // that its inverting output drives the pin with no gate between.
  logic ready_next;
  logic ready_n;

  assign ready_next = enable
                   && ((fifo_count + ($clog2(DEPTH)+1)'(held_valid) + ($clog2(DEPTH)+1)'(input_valid))
                       <= ($clog2(DEPTH)+1)'(DEPTH - 2));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_n   <= 1'b1;
      accepting <= 1'b0;
    end else begin
      ready_n   <= !ready_next;
      accepting <= ready_next;
    end
  end

  assign key_ready = !ready_n;

endmodule
