# ============================================================================
# tm_part.toml : sign-off configuration of the partition
# ============================================================================
include = ["signoff/tm_part.limits.toml", "signoff/tm_part.common.toml"]
design  = "designs/tm_part.json"

[files]
synth = "build/tm_part/1_synth.v"
odb   = "build/tm_part/11_final.odb"
gds   = "build/tm_part/tm_part.gds"
