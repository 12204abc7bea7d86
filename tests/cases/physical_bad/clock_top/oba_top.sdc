# ----------------------------------------------------------------------
# oba_top.sdc    Top stand-in clock without a slew limit
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1157 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
