// ----------------------------------------------------------------------
// oba_slice_bist.sv    March C- over the four node banks
// ----------------------------------------------------------------------

module oba_slice_bist
  import oba_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  // BIST link
  input  logic                       bist_start,
  output logic                       bist_done,
  output logic                       bist_fail,

  // Node pool
  output logic                       running,
  output logic [1:0]                 bank,
  output sram_bist_t                 bist,
  input  logic [NODE_WORD_BITS-1:0]  rdata
);

  logic start_request;
  logic march_start;
  // verilator lint_off UNUSEDSIGNAL
  // The bank sequence keeps its own running flag.
  logic march_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic march_done;
  logic march_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= bist_start;
    end
  end

  oba_march #(
    .ADDR_BITS (8),
    .DATA_BITS (NODE_WORD_BITS)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .busy      (march_busy),
    .done      (march_done),
    .fail      (march_fail),
    .bist      (bist),
    .ram_rdata (rdata)
  );

  // Bank sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      bank        <= '0;
      march_start <= 1'b0;
    end else begin
      march_start <= 1'b0;
      if (start_request && !running) begin
        running     <= 1'b1;
        bank        <= '0;
        march_start <= 1'b1;
      end else if (march_done) begin
        if (bank == 2'd3) begin
          running <= 1'b0;
        end else begin
          bank        <= bank + 2'd1;
          march_start <= 1'b1;
        end
      end
    end
  end

  // Outputs. The flops hold the complement, so that their inverting
  // outputs drive the pins with no gate between.
  logic done_n;
  logic fail_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      done_n <= 1'b1;
      fail_n <= 1'b1;
    end else if (start_request && !running) begin
      done_n <= 1'b1;
      fail_n <= 1'b1;
    end else if (march_done) begin
      fail_n <= fail_n && !march_fail;
      done_n <= (bank != 2'd3);
    end
  end

  assign bist_done = !done_n;
  assign bist_fail = !fail_n;

endmodule
