// ----------------------------------------------------------------------
// oba_merge_input.sv    Result link input register and queue
// ----------------------------------------------------------------------

module oba_merge_input #(
  parameter int WIDTH = 17
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             res_valid,
  output logic             res_ready,
  input  logic [WIDTH-1:0] res_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int DEPTH = 4;

  logic             transfer;
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             queue_full;
  logic             queue_empty;
  logic [2:0]       queue_count;
  logic [2:0]       occupancy;

  assign transfer = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      capture_valid <= transfer;
      if (transfer) begin
        capture_data <= res_data;
      end
    end
  end

  oba_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (capture_valid),
    .push_data (capture_data),
    .full      (queue_full),
    .pop       (pop),
    .pop_data  (head_data),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // res_ready is registered, so it counts the result in the capture
  // register and the one on the pins in this cycle.
  assign occupancy = queue_count + 3'(capture_valid) + 3'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= occupancy < 3'(DEPTH);
    end
  end

  assign head_valid = !queue_empty;
  assign empty      = queue_empty && !capture_valid;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(capture_valid && queue_full));

endmodule
