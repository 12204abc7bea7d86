# ----------------------------------------------------------------------
# oba_slice.toml    Slice partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/oba_slice.limits.toml"
design  = "designs/oba_slice.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oba_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oba_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/oba_slice_bist.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Both ends of every slice link are registered, so each port gets most of
# the period on its own side of the boundary. core_rst_n also gates the
# link outputs inside the slice, so it gets 200 ps and every other input
# 700 ps.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["key_*", "res_ready", "brick_gnt_*", "brick_empty", "bist_start", "scan_en", "test_mode",
             "scan_in*"]
input_ns  = [0.0, 0.7]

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

# The synthesized netlist as the layout read it, and the final DEF and
# GDS of the routed slice. The DEF is given, not the database, because
# the layout tool writes a database that OpenROAD cannot read.
[files]
synth = "build/slice/1_2_yosys.v"
def   = "build/slice/6_final.def"
gds   = "build/slice/6_final.gds"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Mux-D scan flops are swapped in after the floorplan and stitched by
# location after global placement. The RTL has the scan ports and ties
# scan_out low, so the netlist rewires both; they are compared with the
# scan enable held off.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout, after synthesis"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# The slice has no clear input. A map clear reaches it as a reset from the
# top, which must empty the brick buffer, since the top counts three
# credits again. The hazard run resets a slice that holds IDs before its
# last rounds.
[[fault]]
patch = "tests/cases/faults/bricks_kept_over_clear.patch"
fails = "bench:run/test=hazard"
