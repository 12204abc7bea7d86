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

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  localparam int DEPTH = 3;

  // ====================================================================
  // Link registers
  // ====================================================================

  logic                  grant_valid;
  logic [BRICK_BITS-1:0] grant_id;
  logic                  top_empty;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      grant_valid <= 1'b0;
      top_empty   <= 1'b0;
    end else begin
      grant_valid <= brick_gnt_valid;
      top_empty   <= brick_empty;
    end
  end

  // The flop holds the complement, so that its inverting output drives
  // the pin with no gate between.
  logic credit_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_n <= 1'b1;
    end else begin
      credit_n <= !take;
    end
  end

  assign brick_credit = !credit_n;

  always_ff @(posedge clk) begin
    grant_id <= brick_gnt_id;
  end

  // ====================================================================
  // Buffer
  // ====================================================================

  // Credits equal the depth, so a grant always finds room. An empty
  // buffer passes the link register straight to the allocator, which
  // keeps the credit round trip at four cycles.
  //
  // A take comes late in its cycle from the allocator, so every grant is
  // written into the store at the write index, and only the indexes and
  // the count follow the take. A grant taken at once leaves its copy
  // behind, to be written over. The not-empty flag has a register of its
  // own, so that the allocator's grant path starts from flops.
  logic [DEPTH-1:0][BRICK_BITS-1:0] store;
  logic [1:0]                       write_index;
  logic [1:0]                       read_index;
  logic [1:0]                       count;
  logic                             held;
  logic                             buffer_push;
  logic                             buffer_pop;
  logic                             buffer_clk;

  assign buffer_pop  = take && held;
  assign buffer_push = grant_valid && !(take && !held);

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  // Storage
  always_ff @(posedge buffer_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write_index == 2'(e)) begin
        store[e] <= grant_id;
      end
    end
  end

  // Indexes and count
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      held        <= 1'b0;
    end else begin
      if (buffer_push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? '0 : write_index + 2'd1;
      end
      if (buffer_pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? '0 : read_index + 2'd1;
      end
      count <= count + 2'(buffer_push) - 2'(buffer_pop);
      if (take) begin
        held <= (count >= 2'd2) || ((count == 2'd1) && grant_valid);
      end else begin
        held <= (count != 2'd0) || grant_valid;
      end
    end
  end

  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) held == (count != 2'd0));
  assert property (@(posedge clk) disable iff (unit_rst_n !== 1'b1) !(buffer_push && !buffer_pop && (count == 2'(DEPTH))));

  logic [BRICK_BITS-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      store_head = store_head | ({BRICK_BITS{read_index == 2'(e)}} & store[e]);
    end
  end

  assign available = held || grant_valid;
  assign head_id   = held ? store_head : grant_id;

  // No ID held, none arriving, and the top has none to send
  assign exhausted = !held && !grant_valid && top_empty;

endmodule
