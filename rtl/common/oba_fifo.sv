// ----------------------------------------------------------------------
// oba_fifo.sv    Register FIFO with first-word fall-through
// ----------------------------------------------------------------------

module oba_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  output logic                     full,
  input  logic                     pop,
  output logic [WIDTH-1:0]         pop_data,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      store [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  do_push;
  logic                  do_pop;

  assign full     = (count == (INDEX_BITS+1)'(DEPTH));
  assign empty    = (count == '0);
  assign do_push  = push && !full;
  assign do_pop   = pop && !empty;
  assign pop_data = store[read_index];

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      store[write_index] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (do_push) begin
        write_index <= (write_index == INDEX_BITS'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (do_pop) begin
        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(do_push) - (INDEX_BITS+1)'(do_pop);
    end
  end

endmodule
