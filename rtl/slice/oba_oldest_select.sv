// ----------------------------------------------------------------------
// oba_oldest_select.sv    Grant to the oldest requesting context
// ----------------------------------------------------------------------

module oba_oldest_select #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]            request,
  input  logic [WIDTH-1:0][WIDTH-1:0] older,
  output logic [WIDTH-1:0]            grant
);

  // older[i][j] is set when context i was loaded before context j.
  // The relation is a total order over busy contexts, so exactly one
  // requester is left when any requests.
  logic [WIDTH-1:0] overtaken;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      overtaken[j] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (i != j) begin
          overtaken[j] = overtaken[j] | (request[i] & older[i][j]);
        end
      end
    end
  end

  assign grant = request & ~overtaken;

endmodule
