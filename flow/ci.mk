# ============================================================================
# ci.mk : continuous integration checks
# ============================================================================

CI_OUT   := build/signoff/ci
CI_CORES ?= 12
# Each step logs its start, end and seconds
CI_STEP  := scripts/ci_step.sh

.PHONY: test test-function test-place test-early

# The three groups run side by side, which keeps CI under 20 minutes
test:
	$(MAKE) -j 3 test-function test-place test-early

# Function: lock, design, bench, coverage and mutants of both levels
test-function:
	$(CI_STEP) function_lairg_tm signoff run signoff/lairg_tm.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/lairg_tm
	$(CI_STEP) function_tm_part signoff run signoff/tm_part.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/tm_part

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
