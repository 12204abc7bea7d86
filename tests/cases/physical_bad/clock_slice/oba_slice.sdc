# ----------------------------------------------------------------------
# oba_slice.sdc    Slice stand-in clock with a tight slew limit
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1157 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# Below what any buffer of the kit drives, so every clock pin is over
set_max_transition -clock_path 8 [get_clocks core_clk]
