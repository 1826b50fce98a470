# ============================================================================
# tm_part_b.toml : sign-off configuration of the B-stepping partition
# ============================================================================
include = ["signoff/tm_part.limits.toml", "signoff/tm_part.common.toml"]
design  = "designs/tm_part.json"

[files]
synth = "build/tm_part/1_synth.v"
odb   = "build/tm_part_b/4_final.odb"
gds   = "build/tm_part_b/tm_part_b.gds"

# ----------------------------------------------------------------------------
# Frozen against the routed A partition
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tm_part/11_final.odb"
keep   = ["logic", "ports", "placement", "pin_order", "clock_tree"]
reason = "B cuts the north strip off the signed-off A layout: logic, ports, clock tree, the place of every kept cell and the order of the pins on each edge stay as in A; only buffers and sizes may change"

# ----------------------------------------------------------------------------
# Outline of the B stepping
# ----------------------------------------------------------------------------

[[goal]]                       # 24 rows (6.48 um) of A's 173.88 x 104.76 um outline given up on the north edge
figure = "die_width_um"
max    = 173.88

[[goal]]
figure = "die_height_um"
max    = 98.28
