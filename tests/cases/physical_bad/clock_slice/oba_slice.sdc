# ----------------------------------------------------------------------
# oba_slice.sdc    Slice stand-in clock with the level's slew limit
# ----------------------------------------------------------------------

create_clock -name core_clk -period 1157 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

# The level's own limit. Only the far register's clock net, loaded far
# beyond what a BUFx2 drives within it, is over.
set_max_transition -clock_path 80 [get_clocks core_clk]
