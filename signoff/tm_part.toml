# ============================================================================
# tm_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/tm_part.limits.toml"
design  = "designs/tm_part.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
