# ============================================================================
# lairg_tm.toml : sign-off configuration of the top
# ============================================================================
include = ["signoff/lairg_tm.limits.toml", "signoff/lairg_tm.common.toml", "signoff/lairg_tm.power.toml"]
design  = "designs/lairg_tm.json"
patience = 3

# Partition views from the partition flow (the stand-in views of the top flow
# serve with -D part_views=build/top_flow/views until those exist)
[vars]
part_views = "build/tm_part/views"
part_gds   = "build/tm_part/tm_part.gds"

[files]
synth = "build/lairg_tm/synth.v"
odb   = "build/lairg_tm/11_final.odb"
gds   = "build/lairg_tm/lairg_tm.gds"
