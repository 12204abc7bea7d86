# ----------------------------------------------------------------------
# oba_slice_func.sdc    Slice constraints, functional mode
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

# Test mode is off in function, so the reset comes from its register.
set_case_analysis 0 [get_ports test_mode]

# scan_en stays free in this mode and is timed as an ordinary input, so
# that the flow also repairs the shift paths for hold.

source [file join [file dirname [info script]] oba_slice_ports.sdc]
