# ----------------------------------------------------------------------
# oba_slice.toml    Slice partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/oba_slice.limits.toml"
design  = "designs/oba_slice.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
