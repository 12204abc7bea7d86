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
report = "build/slice_signoff/report.json"
lib  = { slow = "$slice_views/oba_slice_slow.lib", typical = "$slice_views/oba_slice_typ.lib", fast = "$slice_views/oba_slice_fast.lib" }

# ----------------------------------------------------------------------
# Inputs that no register reads
# ----------------------------------------------------------------------

# Registers are word aligned, and the widest register field is 21 bits
# (EVICT_KEY), so the byte address bits and the top eleven data bits are
# not read.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB registers are word aligned and at most 21 bits wide"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

# Requests, acknowledges and BIST levels cross as toggles or levels into
# two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb_regs.clear_toggle", "u_control.u_apb_regs.commit_toggle",
          "u_control.u_apb_regs.evict_toggle", "u_control.u_apb_regs.status_clear_toggle",
          "u_control.u_apb_regs.u_snapshot_receive.reference", "u_control.u_bist_sequencer.bist_done",
          "u_control.u_bist_sequencer.bist_fail", "u_control.u_bist_sequencer.bist_running",
          "u_control.u_status_snapshot.snapshot_toggle", "u_control.u_tap.bist_start_toggle",
          "u_init.core_ready"]
reason = "toggles and levels, each into a two-flop synchronizer of its receiving clock"

# Words held steady on the sending side are copied when the toggle that
# announces them has passed the synchronizer.
[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb_regs.held_clear_mask", "u_control.u_apb_regs.held_config",
          "u_control.u_apb_regs.held_evict_key", "u_control.u_status_snapshot.snapshot_*"]
reason = "held words, copied by the receiving side once the synchronized toggle arrives"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["core_rst_n"]
to     = ["u_control.u_core_reset_apb.first_stage", "u_control.u_core_reset_apb.second_stage",
          "u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "the core reset pin is released through a synchronizer in each domain it resets"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["apb_presetn"]
to     = ["u_control.u_apb_reset.first_stage", "u_control.u_apb_reset.second_stage"]
reason = "the APB reset pin is released through a synchronizer in the domain it resets"

# Each reset is asserted at once through the clear pins of its
# synchronizers, and only the release is synchronized. The APB reset and
# trst_n reach registers of their own domain alone. The core reset also
# reaches the APB domain, through a synchronizer there, as the reset of
# the APB ends of the requests into the core, of the registers whose load
# it gates, and as the error of a core-backed access; and it clears the
# TCK end of the BIST start directly. Each such far end is cleared while
# the core end is itself in reset and takes the far toggle as its
# reference. The TAP is cleared by trst_n directly, as IEEE 1149.1 asks,
# and leaves reset in Test-Logic-Reset, where TMS holds it.
[[crossing]]
scheme = "other"
from   = ["apb_presetn", "core_rst_n", "trst_n"]
reason = "asynchronous assertion of the resets; in another domain the core reset reaches only registers that it clears and the response of a core-backed access, which it turns into an error at once; the core end of every handshake is held in reset by the core reset while its far end is cleared; the release is synchronized, or held by TMS in the TAP"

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

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each patch breaks one rule of the interface specification, and the run
# named must fail on it.
[[fault]]
patch = "tests/cases/faults/evicted_id_unquarantined.patch"
fails = "bench:run/test=evict"

[[fault]]
patch = "tests/cases/faults/short_frame_no_marker.patch"
fails = "bench:run/test=short_frame"

[[fault]]
patch = "tests/cases/faults/tap_reset_synchronous.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/vis_tvalid_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/faults/evict_during_clear.patch"
fails = "bench:run/test=evict"

# Each patch breaks one rule of the low-water mark MIN_FREE_IDS, and the
# smoke run, which goes on with the low-water mark checks, must fail on it.
[[fault]]
patch = "tests/cases/faults/status_clear_rearm_ignored.patch"
fails = "bench:run/test=smoke"

[[fault]]
patch = "tests/cases/faults/init_rearm_lost.patch"
fails = "bench:run/test=smoke"

[[fault]]
patch = "tests/cases/faults/snapshot_registered_min.patch"
fails = "bench:run/test=smoke"

[[fault]]
patch = "tests/cases/faults/min_follows_rises.patch"
fails = "bench:run/test=smoke"
