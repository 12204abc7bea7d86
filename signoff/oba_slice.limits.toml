# ----------------------------------------------------------------------
# oba_slice.limits.toml    Slice partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 22,000-cell estimate, because synthesis settings alone move the count by half.
cells = 44000

# ----------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------

# Static drop scales with current, so 3% at 1.25 times virus power is 2.4% at the
# simulated virus power. The slice takes 1.0% of it and the top 1.4%, since their drops add.
[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x128 = 3.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M7"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 1.157
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# One descent every two cycles, from FIGURE descents_per_kcycle of the workload run.
[[goal]]
figure = "bench_descents_per_kcycle"
min    = 500

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Fixed at RTL freeze: a 1:2 rectangle at 52% utilization, die 107.244 x 210.330 um.
[[goal]]
figure = "die_area_um2"
min    = 22556
max    = 22557
