// ----------------------------------------------------------------------
// oba_toggle_receive.sv    Receiving end of a toggle handshake
// ----------------------------------------------------------------------

module oba_toggle_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_in,
  input  logic take,
  output logic pending,
  output logic reference
);

  logic toggle_sync;

  // The synchronizer has no reset. Cleared by a local reset it would show
  // zero afterwards and then the far toggle, which is a false event when
  // the far end was not reset (TCK stopped, for example).
  oba_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (toggle_in),
    .q     (toggle_sync)
  );

  // Reference follows the far end during the reset
  // rst_n is this domain's own reset, or a reset that the far end's
  // toggle is also cleared by. An edge that such a reset makes is taken
  // into the reference while the reset lasts, so no event is created. The
  // reference doubles as the acknowledge toggle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= toggle_sync;
    end else if (take && pending) begin
      reference <= toggle_sync;
    end
  end

  assign pending = rst_n && (toggle_sync != reference);

endmodule
