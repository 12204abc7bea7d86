// ----------------------------------------------------------------------
// oba_result_queue.sv    Result FIFO and output register
// ----------------------------------------------------------------------

module oba_result_queue
  import oba_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  // From the descent engine
  input  logic                   push,
  input  logic [BRICK_BITS-1:0]  push_brick,
  input  logic                   push_new,
  input  logic                   push_frame,
  input  logic                   push_drop,
  input  logic                   push_evicted,
  output logic                   full,

  // Result link
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [BRICK_BITS-1:0]  res_brick,
  output logic                   res_new,
  output logic                   res_frame,
  output logic                   res_drop,
  output logic                   res_evicted
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int DEPTH = 8;
  localparam int WIDTH = BRICK_BITS + 4;

  // ====================================================================
  // FIFO
  // ====================================================================

  // A result passes straight to the empty output register only when the
  // FIFO is empty too. That choice rests on registers, and res_ready only
  // steers the output register and the read side, whose next values are
  // worked out beforehand.
  logic [DEPTH-1:0][WIDTH-1:0] store;
  logic [2:0]                  write_index;
  logic [2:0]                  read_index;
  logic [3:0]                  count;
  logic                        load;
  logic                        bypass;
  logic                        fifo_push;
  logic                        fifo_pop;
  logic                        fifo_empty;
  logic [WIDTH-1:0]            fifo_head;
  logic [WIDTH-1:0]            push_entry;
  logic [3:0]                  count_pushed;
  logic [3:0]                  count_popped;
  logic                        result_held;
  logic                        gated_clk;

  assign push_entry = {push_brick, push_new, push_frame, push_drop, push_evicted};
  assign fifo_empty = (count == 4'd0);
  assign full       = (count == 4'(DEPTH));
  assign fifo_head  = store[read_index];
  assign load       = !result_held || res_ready;
  assign bypass     = !result_held && fifo_empty;
  assign fifo_push  = push && !bypass;
  assign fifo_pop   = load && !fifo_empty;

  assign count_pushed = fifo_push ? count + 4'd1 : count;
  assign count_popped = fifo_push ? count : count - 4'd1;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!unit_rst_n || fifo_push || fifo_pop),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (fifo_push) begin
      store[write_index] <= push_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (fifo_push) begin
        write_index <= write_index + 3'd1;
      end
      if (fifo_pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= fifo_pop ? count_popped : count_pushed;
    end
  end

  // ====================================================================
  // Output register
  // ====================================================================

  // The output flops hold the complement of the link, so that each pin is
  // driven by a flop's inverting output with no gate between, since the
  // link budget leaves the pin little more than the flop's own delay. A
  // copy of the valid flop serves the logic inside.
  logic             valid_n;
  logic [WIDTH-1:0] result_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      valid_n     <= 1'b1;
      result_held <= 1'b0;
    end else if (load) begin
      valid_n     <= !(!fifo_empty || (push && bypass));
      result_held <= !fifo_empty || (push && bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      result_n <= '1;
    end else if (load) begin
      result_n <= ~(fifo_empty ? push_entry : fifo_head);
    end
  end

  assign res_valid = !valid_n;
  assign {res_brick, res_new, res_frame, res_drop, res_evicted} = ~result_n;

endmodule
