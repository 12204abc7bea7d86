// ----------------------------------------------------------------------
// oba_slice_init.sv    Links the node free lists after reset
// ----------------------------------------------------------------------

module oba_slice_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [4:0] group
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Every bank writes its group head of the same group in the same cycle,
  // so 32 cycles link all four lists.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      active <= 1'b1;
      group  <= '0;
    end else if (active) begin
      group <= group + 5'd1;
      if (group == 5'd31) begin
        active <= 1'b0;
      end
    end
  end

endmodule
