// ----------------------------------------------------------------------
// oba_config_receive.sv    Core end of the configuration commit
// ----------------------------------------------------------------------

module oba_config_receive
  import oba_pkg::*;
(
  input  logic    core_clk,
  input  logic    rst_n,
  input  logic    hold,
  input  logic    commit_toggle_far,
  input  config_t held_config_far,
  output config_t cfg_pending,
  output logic    cfg_pending_valid,
  input  logic    cfg_taken,
  output logic    commit_ack
);

  logic commit_pending;

  oba_toggle_receive u_commit_receive (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .toggle_in  (commit_toggle_far),
    .take       (!hold),
    .pending    (commit_pending),
    .reference  (commit_ack)
  );

  // Pending set
  // hold is high from the cycle in which a beat with depth_tuser is taken
  // on the pending set until that frame has started, so a later commit
  // waits and the frame starts on the set that was pending when its first
  // beat was taken. A commit in the cycle of a frame start keeps the set
  // pending, because the front end has just taken the older one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_pending       <= '0;
      cfg_pending_valid <= 1'b0;
    end else if (commit_pending && !hold) begin
      cfg_pending       <= held_config_far;
      cfg_pending_valid <= 1'b1;
    end else if (cfg_taken) begin
      cfg_pending_valid <= 1'b0;
    end
  end

endmodule
