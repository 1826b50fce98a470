# ============================================================================
# eco_route_trial.toml : sign-off of the partition ECO route trial
# ============================================================================
include = ["signoff/tm_part.limits.toml", "signoff/tm_part.common.toml"]
design  = "designs/tm_part.json"

[files]
synth = "build/tm_part/1_synth.v"
odb   = "build/eco_route_trial/tm_part/stages/4_final.odb"
gds   = "build/eco_route_trial/tm_part/stages/tm_part.gds"
