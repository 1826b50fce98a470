# ============================================================================
# lairg_tm_b_eco1.toml : sign-off of the release 1.1 B top
# ============================================================================
include  = ["signoff/lairg_tm.limits.toml", "signoff/lairg_tm.common.toml", "signoff/lairg_tm_b.power.toml"]
design   = "designs/lairg_tm_eco1.json"
patience = 3

# The release 1.0.1 top with the one-shot partition's views and GDS
[vars]
part_views = "build/eco1/tm_part_b/views"
part_gds   = "build/eco1/tm_part_b/tm_part.gds"

[files]
synth = "build/lairg_tm/synth.v"
odb   = "build/eco1/lairg_tm_b/11_final.odb"
gds   = "build/eco1/lairg_tm_b/lairg_tm_b.gds"

[frozen]
start  = "build/lairg_tm_b/11_final.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the one-shot change is inside the partition; the top keeps its release 1.0.1 netlist, ports, pins, outline, placement and clock tree, and reads the partition's new views and GDS"
