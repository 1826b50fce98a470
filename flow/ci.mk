# ============================================================================
# ci.mk : continuous integration checks
# ============================================================================

CI_OUT   := build/signoff/ci
CI_TOP_CORES  ?= 9
CI_PART_CORES ?= 6
# Each step logs its start, end and seconds
CI_STEP  := scripts/ci_step.sh

.PHONY: test test-function test-function-top test-function-part test-place test-early

# The four groups run side by side. Both levels' function runs build the
# whole chip's testbench, and their Verilator builds compile on four cores
# whatever the run's -j. One after the other they took 1,279 s and 882 s of
# a 36 min CI run beside a layout build. The top's mutant runs end last,
# alone, so they take more cores.
test:
	$(MAKE) -j 4 test-function-top test-function-part test-place test-early

# Function: lock, design, bench, coverage and mutants of both levels
test-function: test-function-top test-function-part

test-function-top:
	$(CI_STEP) function_lairg_tm signoff run signoff/lairg_tm.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) --out $(CI_OUT)/lairg_tm

test-function-part:
	$(CI_STEP) function_tm_part signoff run signoff/tm_part.toml --only lock,design,bench,mutants -j $(CI_PART_CORES) --out $(CI_OUT)/tm_part

# Partition through global placement, with the floorplan and scan check
test-place: $(PART_BUILD)/6_stitch.odb
	$(CI_STEP) place_checks $(MAKE) ci-place check-floorplan-bad

# Constraints and taps before routing, on every level
test-early: $(PART_BUILD)/6_stitch.odb top-synth
	$(CI_STEP) early_tm_part signoff run signoff/tm_part.toml --early $(PART_BUILD)/6_stitch.odb --out $(CI_OUT)/tm_part.early
	$(CI_STEP) early_lairg_tm signoff run signoff/lairg_tm.toml --early build/lairg_tm/synth.v --out $(CI_OUT)/lairg_tm.early

# ----------------------------------------------------------------------------
# Whole sign-off, every level from the sources
# ----------------------------------------------------------------------------

.PHONY: signoff
# A then B, each level built, signed off and checked, then the hand-off
# views, with the branches side by side where their inputs allow (see the
# script). Every verdict is collected, so a failing level does not hide the
# others.
signoff:
	@MAKE="$(MAKE)" bash scripts/signoff_all.sh
