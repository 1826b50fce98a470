# ============================================================================
# tm_part_eco1.toml : sign-off of the release 1.1 partition
# ============================================================================
include = ["signoff/tm_part.limits.toml", "signoff/tm_part.common.toml"]
design  = "designs/tm_part_eco1.json"

[files]
synth = "build/eco1/tm_part/1_synth.v"
odb   = "build/eco1/tm_part/final.odb"
gds   = "build/eco1/tm_part/tm_part.gds"
