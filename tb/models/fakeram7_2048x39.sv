// ----------------------------------------------------------------------
// fakeram7_2048x39.sv    Simulation model of the 2048x39 SRAM macro
// ----------------------------------------------------------------------

module fakeram7_2048x39 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [10:0]        addr_in,
  input  logic [38:0]       wd_in,
  output logic [38:0]       rd_out
);

  logic [38:0] mem [2048];

  // ====================================================================
  // Injected fault
  // ====================================================================

  // With +ram_fault=fakeram7_2048x39 every read of the last word returns bit 0
  // inverted, so that the memory test has a fault to find.
  localparam logic [10:0] FAULT_ADDRESS = 11'd2047;

  string       fault_name;
  bit          fault_active;
  logic [38:0] fault_mask;

  initial begin
    fault_active = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      fault_active = (fault_name == "fakeram7_2048x39");
    end
  end

  assign fault_mask = (fault_active && addr_in == FAULT_ADDRESS) ? 39'd1 : '0;

  // ====================================================================
  // Access
  // ====================================================================

  // Read first, then write
  // The read port shows unknown data after a cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] ^ fault_mask;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
