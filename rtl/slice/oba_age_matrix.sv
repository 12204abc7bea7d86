// ----------------------------------------------------------------------
// oba_age_matrix.sv    Load order of the descent contexts
// ----------------------------------------------------------------------

module oba_age_matrix #(
  parameter int WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [WIDTH-1:0]            load,
  output logic [WIDTH-1:0][WIDTH-1:0] older
);

  // Reset of this unit
  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  logic gated_clk;

  oba_clock_gate u_gate (
    .clk         (clk),
    .enable      (!unit_rst_n || (load != '0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // A loaded context becomes younger than every other one. At most one
  // context is loaded in a cycle.
  always_ff @(posedge gated_clk) begin
    if (!unit_rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        for (int j = 0; j < WIDTH; j++) begin
          if (i != j) begin
            if (load[i]) begin
              older[i][j] <= 1'b0;
            end else if (load[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
