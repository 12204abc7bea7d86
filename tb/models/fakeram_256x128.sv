// ----------------------------------------------------------------------
// fakeram_256x128.sv    Simulation model of the 256x128 SRAM macro
// ----------------------------------------------------------------------

// A testbench moves the injected fault to the instances whose path holds
// path by a write of both; the model takes a new path once serial changes.
package oba_ram_fault;
  string path   = "";
  int    serial = 0;
endpackage

module fakeram_256x128 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [127:0]       wd_in,
  output logic [127:0]       rd_out
);

  logic [127:0] mem [256];

  // ====================================================================
  // Injected fault
  // ====================================================================

  // With +ram_fault=fakeram_256x128 every read of the last word returns bit 0
  // inverted, so that the memory test has a fault to find.
  // +ram_fault_word=N moves the fault to word N, and +ram_fault_path=TEXT
  // keeps it to the instances whose path contains TEXT. A fault inside the
  // array and in one instance shows an engine that skips addresses, which
  // the OR of the engines' results would otherwise hide. The bench can move
  // the fault to other instances later through oba_ram_fault.
  localparam logic [7:0] FAULT_ADDRESS = 8'd255;

  string        fault_name;
  string        fault_path;
  string        instance_path;
  int           fault_word;
  bit           fault_active;
  logic [7:0]   fault_address;
  logic [127:0] fault_mask;

  function automatic bit path_contains(input string path, input string text);
    for (int index = 0; index + text.len() <= path.len(); index++) begin
      if (path.substr(index, index + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int seen_serial = 0;

  initial begin
    fault_active  = 1'b0;
    fault_address = FAULT_ADDRESS;
    instance_path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", fault_name)) begin
      fault_active = (fault_name == "fakeram_256x128");
    end
    if ($value$plusargs("ram_fault_word=%d", fault_word)) begin
      fault_address = 8'(fault_word);
    end
    if ($value$plusargs("ram_fault_path=%s", fault_path)) begin
      fault_active  = fault_active && path_contains(instance_path, fault_path);
    end
  end

  always @(posedge clk) begin
    if (oba_ram_fault::serial != seen_serial) begin
      seen_serial  = oba_ram_fault::serial;
      fault_active = (fault_name == "fakeram_256x128") && path_contains(instance_path, oba_ram_fault::path);
    end
  end

  assign fault_mask = (fault_active && addr_in == fault_address) ? 128'd1 : '0;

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
