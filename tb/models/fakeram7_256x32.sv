// ----------------------------------------------------------------------
// fakeram7_256x32.sv    Simulation model of the 256x32 SRAM macro
// ----------------------------------------------------------------------

module fakeram7_256x32 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [31:0]       wd_in,
  output logic [31:0]       rd_out
);

  logic [31:0] mem [256];

  // ====================================================================
  // Injected fault
  // ====================================================================

  // With +ram_fault=fakeram7_256x32 every read of the last word returns bit 0
  // inverted, so that the memory test has a fault to find.
  localparam logic [7:0] FAULT_ADDRESS = 8'd255;

  string       fault_name;
  bit          fault_active;
  logic [31:0] fault_mask;

  initial begin
    fault_active = 1'b0;
    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      fault_active = (fault_name == "fakeram7_256x32");
    end
  end

  assign fault_mask = (fault_active && addr_in == FAULT_ADDRESS) ? 32'd1 : '0;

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
