# ----------------------------------------------------------------------
# oba_top.toml    Top level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/oba_top.limits.toml"
design  = "designs/oba_top.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
