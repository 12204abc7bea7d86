# ----------------------------------------------------------------------
# oba_top_shift.sdc    Top constraints, scan shift mode
# ----------------------------------------------------------------------

# ====================================================================
# Clocks
# ====================================================================

set core_period 10000
set apb_period  10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {apb_pclk tck}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk apb_pclk tck}]

# ====================================================================
# Mode
# ====================================================================

# Every scan flop shifts, and every macro is held idle.
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]

# A fifth of the shift period each way at the scan ports
set scan_budget 2000

source [file join [file dirname [info script]] oba_top_common.sdc]
