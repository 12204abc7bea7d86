// ----------------------------------------------------------------------
// oba_scan_shift.sv    Scan shift driver and chain checker
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module oba_scan_shift #(
  parameter int CHAINS = 4
) (
  output logic              shift_clock,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  // Each pattern is one chain length plus this many bits long.
  localparam int MARGIN       = 16;
  localparam int PATTERNS     = 4;
  localparam int REPORT_LIMIT = 4;

  // ====================================================================
  // Chains from the netlist trace
  // ====================================================================

  int  lengths  [CHAINS];
  bit  parities [CHAINS];
  int  errors   [CHAINS];
  int  arrival  [CHAINS];
  real period_ns;
  int  cycles;
  bit  ready;

  initial begin
    int count;
    int value;
    ready  = 1'b1;
    cycles = 0;
    if (!$value$plusargs("shift_period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $display("SCAN FAIL: the chain list gives no count or not %0d chains", CHAINS);
      ready = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain]  = 0;
      arrival[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        ready = 1'b0;
        value = 1;
      end
      lengths[chain] = value;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no parity for chain %0d", chain);
        ready = 1'b0;
        value = 0;
      end
      parities[chain] = value[0];
      if (PATTERNS * (lengths[chain] + MARGIN) + lengths[chain] > cycles) begin
        cycles = PATTERNS * (lengths[chain] + MARGIN) + lengths[chain];
      end
    end
  end

  // ====================================================================
  // Patterns
  // ====================================================================

  // Flush with zeros, one walking one, alternating bits, then a
  // pseudo-random run; zeros behind the last pattern.
  function automatic bit pattern(input int chain, input int cycle);
    int          span;
    int          offset;
    logic [31:0] mixed;
    span   = lengths[chain] + MARGIN;
    offset = cycle % span;
    mixed  = (cycle * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA6B);
    mixed  = mixed ^ (mixed >> 15);
    case (cycle / span)
      1:       return offset == 0;
      2:       return offset[0];
      3:       return mixed[7];
      default: return 1'b0;
    endcase
  endfunction

  // ====================================================================
  // Shift
  // ====================================================================

  initial begin
    shift_clock = 1'b0;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    scan_in     = '0;
    done        = 1'b0;
    passed      = 1'b0;
    #1;
    if (!ready) begin
      $error("scan chain list incomplete");
      $finish;
    end
    $display("SCAN shifting %0d chains for %0d cycles at %0.1f ns", CHAINS, cycles, period_ns);

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    #(period_ns / 2.0);

    // The output seen before edge n is the input taken at edge n - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_clock = 1'b1;
      #(period_ns / 2.0);
      shift_clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   seen_at;
        logic expected;
        seen_at = cycle + 1;
        if (seen_at >= lengths[chain]) begin
          expected = pattern(chain, seen_at - lengths[chain]) ^ parities[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORT_LIMIT) begin
              $display("SCAN chain %0d: shift %0d gave %b, %b expected", chain, seen_at, scan_out[chain],
                       expected);
            end
            errors[chain]++;
          end
        end
        // Walking one
        if (arrival[chain] < 0 && seen_at > lengths[chain] + MARGIN &&
            (scan_out[chain] ^ parities[chain]) === 1'b1) begin
          arrival[chain] = seen_at - (lengths[chain] + MARGIN);
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
      #(period_ns / 2.0);
    end

    // ==================================================================
    // Report
    // ==================================================================

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %0d: length %0d, parity %0d, walking one out after %0d shifts, %0d mismatches",
                 chain, lengths[chain], parities[chain], arrival[chain], errors[chain]);
        if (errors[chain] != 0 || arrival[chain] != lengths[chain]) begin
          failed++;
        end
      end
      if (failed == 0) begin
        $display("SCAN shift of %0d chains passed", CHAINS);
        passed = 1'b1;
      end else begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $error("scan shift mismatches");
      end
    end

    // The testbench leaves shift, resets the design and runs traffic.
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    done      = 1'b1;
  end

endmodule
