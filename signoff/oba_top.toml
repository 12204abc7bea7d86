# ----------------------------------------------------------------------
# oba_top.toml    Top level sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/oba_top.limits.toml", "signoff/oba_top_bumps.toml"]
design  = "designs/oba_top.json"

# The routed slice's views; early runs give the placed slice's abstract.
[vars]
slice_views = "build/slice/views"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "oba_slice"
lef  = "$slice_views/oba_slice.lef"
gds  = "build/slice/6_final.gds"
lib  = { slow = "$slice_views/oba_slice_slow.lib", typical = "$slice_views/oba_slice_typ.lib", fast = "$slice_views/oba_slice_fast.lib" }

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oba_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oba_top_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/oba_top_bist.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the test and stream ports outside the locked list
# ----------------------------------------------------------------------

# scan_en fans out to every flop, so its budget is kept short in every mode.
[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.1]

# The scan ports are static in function and BIST, and keep a short
# budget there.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "test_mode"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The TAP runs at 25 MHz, so its data pins get a quarter of the period.
[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["depth_*", "vis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------

# The workload's burst, from the first key until a pool falls below a tenth.
[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# ----------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------

[files]
synth = "build/top/1_2_yosys.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# The top's own chains are stitched in the layout, as in the slices,
# whose chains reach the top's scan ports through the RTL.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"
