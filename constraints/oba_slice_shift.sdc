# ----------------------------------------------------------------------
# oba_slice_shift.sdc    Slice constraints, scan shift mode
# ----------------------------------------------------------------------

# ====================================================================
# core_clk
# ====================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ====================================================================
# Mode
# ====================================================================

# Every flop takes its scan input, and every bank is held idle.
set_case_analysis 1 [get_ports scan_en]
# Test mode as on the tester during shift.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] oba_slice_ports.sdc]
