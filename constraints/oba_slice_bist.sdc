# ----------------------------------------------------------------------
# oba_slice_bist.sdc    Slice constraints, memory BIST mode
# ----------------------------------------------------------------------

# ====================================================================
# core_clk
# ====================================================================

create_clock -name core_clk -period 1157 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ====================================================================
# Mode
# ====================================================================

# The March engine runs the banks at speed with scan off.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off while the engine runs.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] oba_slice_ports.sdc]
