# ============================================================================
# lairg_tm_b.toml : sign-off configuration of the B top
# ============================================================================
include = ["signoff/lairg_tm.limits.toml", "signoff/lairg_tm.common.toml", "signoff/lairg_tm_b.power.toml"]
design  = "designs/lairg_tm.json"
patience = 3

name     = "lairg_tm_b"

# The B top is the A netlist and placement, lowered by the partitions' north
# strip, on the B partition's views
[vars]
part_views = "build/tm_part_b/views"
part_gds   = "build/tm_part_b/tm_part_b.gds"

[files]
synth = "build/lairg_tm/synth.v"
odb   = "build/lairg_tm_b/11_final.odb"
gds   = "build/lairg_tm_b/lairg_tm_b.gds"

# Only buffers and sizes may differ from the A top, whose ports keep their
# order on each edge
[frozen]
start  = "build/lairg_tm/11_final.odb"
keep   = ["logic", "ports", "pin_order"]
reason = "revision B moves the north edge down by the partitions' strip and rebuilds the grid, clock tree and routing, with logic, ports and pin order as in A"
