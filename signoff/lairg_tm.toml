# ============================================================================
# lairg_tm.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/lairg_tm.limits.toml"
design  = "designs/lairg_tm.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
