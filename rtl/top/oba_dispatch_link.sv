// ----------------------------------------------------------------------
// oba_dispatch_link.sv    Key queue and output register of one link
// ----------------------------------------------------------------------

module oba_dispatch_link #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             released,
  output logic             empty,
  output logic [$clog2(DEPTH):0] queued,

  output logic             link_valid,
  input  logic             link_ready,
  output logic [WIDTH-1:0] link_data
);

  logic             load;
  logic             bypass;
  logic             queue_push;
  logic             queue_pop;
  logic             queue_full;
  logic             queue_empty;
  logic [WIDTH-1:0] queue_data;

  // An empty queue is bypassed, so a key reaches the pins one cycle after the push
  assign load       = !link_valid || link_ready;
  assign bypass     = load && queue_empty && push;
  assign queue_push = push && !bypass;
  assign queue_pop  = load && !queue_empty;
  assign released   = queue_pop || bypass;
  assign empty      = queue_empty && !link_valid;

  oba_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (push_data),
    .full      (queue_full),
    .pop       (queue_pop),
    .pop_data  (queue_data),
    .empty     (queue_empty),
    .count     (queued)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (load) begin
      link_valid <= !queue_empty || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_data <= '0;
    end else if (queue_pop) begin
      link_data <= queue_data;
    end else if (bypass) begin
      link_data <= push_data;
    end
  end

  // Space is reserved before the push, so the queue never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && queue_full));

endmodule
