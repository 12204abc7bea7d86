# ----------------------------------------------------------------------
# oba_top_eco.limits.toml    Top level limits after a functional ECO
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the top's own 16,000-cell estimate, because synthesis settings alone move the count by half.
cells = 32000

# ----------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------

# Static drop scales with current, so 3% at 1.25 times virus power is 2.4% at the
# simulated virus power. The top takes 1.4% of it and each slice 1.0%, since their drops add.
[limits]
ir_drop_pct = 1.4

[power]
macro_mw.fakeram7_256x32  = 1.0
macro_mw.fakeram7_2048x39 = 2.0

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "bist"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "bist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Each stream's ready signal runs against its data, so it takes the block's budget
# for its own direction (0.52 ns out, 0.47 ns in).
[[timing.port]]
name      = "depth_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "vis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes     = ["func", "bist"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# At least the average load of one pixel per eight cycles at four keys each, from
# FIGURE keys_per_kcycle (visible-list entries per 1,000 core cycles) of the workload run.
[[goal]]
figure = "bench_keys_per_kcycle"
min    = 500

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Fixed at RTL freeze: a 2:1 rectangle at 54% utilization, die 614.628 x 309.690 um.
[[goal]]
figure = "die_area_um2"
min    = 190343
max    = 190345
