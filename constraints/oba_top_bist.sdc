# ----------------------------------------------------------------------
# oba_top_bist.sdc    Top constraints, memory BIST mode
# ----------------------------------------------------------------------

# ====================================================================
# Clocks
# ====================================================================

set core_period 1157
set apb_period  5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
create_clock -name tck      -period 40000 [get_ports tck]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {apb_pclk tck}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk apb_pclk tck}]

# ====================================================================
# Mode
# ====================================================================

# The March engines drive the macros at speed with scan off.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# With test_mode low, core_rst_n reaches the slices' gated valids and
# readies, and through them the dispatch's link registers, only by the
# clear pins of the core synchronizer, as an assertion that no clock
# edge launches. The release leaves the synchronizer from a clock edge
# and is timed as a register path.
set_false_path -setup -from [get_ports core_rst_n] \
  -through [get_pins {u_slice*/key_ready u_slice*/res_valid u_slice*/root_valid u_slice*/brick_credit}]
# Timed flat, the same assertion also reaches the slices' output flops,
# which take the reset from their pin, through the slices' reset pins.
set_false_path -setup -from [get_ports core_rst_n] -through [get_pins u_slice*/core_rst_n]

# The scan ports carry nothing in this mode, so the chip keeps most of the
# period for the long wires from the west column to the slices.
set scan_budget 100

source [file join [file dirname [info script]] oba_top_common.sdc]
