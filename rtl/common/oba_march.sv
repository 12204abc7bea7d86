// ----------------------------------------------------------------------
// oba_march.sv    March C- memory test engine
// ----------------------------------------------------------------------

module oba_march
  import oba_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output sram_bist_t           bist,
  input  logic [DATA_BITS-1:0] ram_rdata
);

  // ====================================================================
  // Sequence state
  // ====================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = '1;

  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 write_phase;
  logic                 element_has_read;
  logic                 element_has_write;
  logic                 element_down;
  logic                 read_background;
  logic                 write_background;
  logic                 step_read;
  logic                 step_last_access;
  logic                 address_last;

  always_comb begin
    element_has_read  = (element != 3'd0);
    element_has_write = (element != 3'd5);
    element_down      = (element == 3'd3) || (element == 3'd4);
    read_background   = (element == 3'd2) || (element == 3'd4);
    write_background  = (element == 3'd1) || (element == 3'd3);
  end

  assign step_read        = element_has_read && !write_phase;
  assign address_last     = element_down ? (address == '0) : (address == LAST_ADDRESS);
  assign step_last_access = !(step_read && element_has_write);

  // ====================================================================
  // Access generation
  // ====================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      bist        <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      element     <= '0;
      address     <= '0;
      write_phase <= 1'b0;
      bist.sel    <= 1'b1;
      bist.ce     <= 1'b0;
    end else if (busy) begin
      bist.ce         <= 1'b1;
      bist.we         <= !step_read;
      bist.addr       <= 11'(address);
      bist.background <= step_read ? read_background : write_background;

      // Next access
      if (!step_last_access) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (!address_last) begin
          address <= element_down ? address - 1'b1 : address + 1'b1;
        end else if (element == 3'd5) begin
          busy <= 1'b0;
        end else begin
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
        end
      end
    end else begin
      bist.ce  <= 1'b0;
      bist.sel <= done ? 1'b0 : bist.sel;
    end
  end

  // ====================================================================
  // Read check
  // ====================================================================

  // A read issued from the bist register is seen at ram_rdata one cycle later,
  // and compared after one more register.
  logic                 check_issue;
  logic                 check_expect_issue;
  logic                 check_data;
  logic                 check_expect_data;
  logic [DATA_BITS-1:0] read_word;
  logic                 check_compare;
  logic                 check_expect_compare;
  logic                 finishing;

  assign check_issue        = bist.ce && !bist.we;
  assign check_expect_issue = bist.background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data           <= 1'b0;
      check_expect_data    <= 1'b0;
      check_compare        <= 1'b0;
      check_expect_compare <= 1'b0;
      read_word            <= '0;
    end else begin
      check_data           <= check_issue;
      check_expect_data    <= check_expect_issue;
      check_compare        <= check_data;
      check_expect_compare <= check_expect_data;
      read_word            <= ram_rdata;
    end
  end

  // Pass and fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      done      <= 1'b0;
      finishing <= 1'b0;
    end else begin
      done      <= 1'b0;
      if (start) begin
        fail      <= 1'b0;
        finishing <= 1'b0;
      end else begin
        if (check_compare && (read_word != {DATA_BITS{check_expect_compare}})) begin
          fail <= 1'b1;
        end
        if (!busy && bist.sel && !bist.ce && !check_data && !check_compare && !finishing) begin
          finishing <= 1'b1;
          done      <= 1'b1;
        end
      end
    end
  end

endmodule
