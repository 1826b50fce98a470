# ============================================================================
# tm_part_b_eco1.toml : sign-off of the release 1.1 B partition
# ============================================================================
include = ["signoff/tm_part.limits.toml", "signoff/tm_part.common.toml"]
design  = "designs/tm_part_eco1.json"

[files]
synth = "build/eco1/tm_part/1_synth.v"
odb   = "build/eco1/tm_part_b/final.odb"
gds   = "build/eco1/tm_part_b/tm_part.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/tm_part_b/4_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["inj_one_shot_reg", "inj_shot_reg"]
reason = "the one-shot ECO adds its patch cells and two new registers in free sites with every release 1.0.1 cell locked, and the registers are new sinks of one clock leaf; ports, pins, outline, the place of every old cell and the clock tree stay as in release 1.0.1 of the B stepping"

# ----------------------------------------------------------------------------
# Outline of the B stepping
# ----------------------------------------------------------------------------

[[goal]]                       # 24 rows (6.48 um) of A's 173.88 x 104.76 um outline given up on the north edge
figure = "die_width_um"
max    = 173.88

[[goal]]
figure = "die_height_um"
max    = 98.28

# ----------------------------------------------------------------------------
# Faults in the one-shot logic
# ----------------------------------------------------------------------------

[[fault]]
name  = "one_shot_write_loses"
build = "patch -s -p1 -d build/eco1/src < tests/faults/one_shot_write_loses.patch"
fails = "bench"

[[fault]]
name  = "one_shot_slot1_free"
build = "patch -s -p1 -d build/eco1/src < tests/faults/one_shot_slot1_free.patch"
fails = "bench"

[[fault]]
name  = "one_shot_armed_read"
build = "patch -s -p1 -d build/eco1/src < tests/faults/one_shot_armed_read.patch"
fails = "bench"
