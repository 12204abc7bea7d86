// ----------------------------------------------------------------------
// oba_free_node_queue.sv    Free nodes of one bank taken ahead
// ----------------------------------------------------------------------

module oba_free_node_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           push,
  input  logic [7:0][7:0] push_rows,
  input  logic           pop,
  output logic [7:0]     head_row,
  output logic           available,
  output logic           room
);

  // A refill always brings a whole group of eight rows, and it is only
  // asked for while eight or fewer are held. Each refill therefore fills
  // one half of the store, and the halves alternate.
  logic [15:0][7:0] store;
  logic [3:0]       read_index;
  logic [4:0]       count;
  logic             write_half;
  logic             gated_clk;

  assign head_row  = store[read_index];
  assign available = (count != 5'd0);
  assign room      = (count <= 5'd8);

  // Only the store is gated, by the refill alone, because a pop comes
  // late in its cycle from the allocator.
  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Storage
  always_ff @(posedge gated_clk) begin
    if (push) begin
      for (int i = 0; i < 8; i++) begin
        store[{write_half, 3'(i)}] <= push_rows[i];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      count      <= '0;
      write_half <= 1'b0;
    end else begin
      if (push) begin
        write_half <= !write_half;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + (push ? 5'd8 : 5'd0) - (pop ? 5'd1 : 5'd0);
    end
  end

endmodule
