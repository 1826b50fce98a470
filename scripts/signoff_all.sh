#!/bin/bash
# ============================================================================
# signoff_all.sh : whole sign-off of both levels and both revisions
# ============================================================================
#
# Called by 'make signoff'. Builds every level from the sources, signs each
# off as soon as its layout exists, runs the own checks and writes the
# hand-off views. The branches run side by side where their inputs allow:
#
#   tm_part        flow, then its sign-off beside everything below
#   lairg_tm       flow on the partition's views, then sign-off and checks
#   tm_part_b      ECO on the partition's final database, then sign-off
#   lairg_tm_b     from the A placement and the B views to GDS, its
#                  detailed route beside A's; then sign-off and checks
#
# The two top routes and A's sign-off together came to 3 GB of free memory
# (run of commit 3417396: A's route peaked at 24.0 GB, B's at 25.7 GB), so
# B's branch sets its own out-of-memory score to the highest: should memory
# run out, the kernel stops B's route and A's branch goes on.
#
# Every verdict is collected in build/signoff/verdicts, so a failing branch
# does not hide the others, and the script exits 1 unless all passed.

set -u
cd "$(dirname "$0")/.."

source scripts/signoff_steps.sh

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

part() {
    step part $MAKE part || return
    judge tm_part signoff/tm_part.toml
}

top_a() {
    wait_for part || { mark a_placed fail; mark a_routed fail; mark a_gds fail; return; }
    step a_placed $MAKE top-place || { mark a_routed fail; mark a_gds fail; return; }
    step a_routed $MAKE top-route || { mark a_gds fail; return; }
    step a_gds $MAKE top-gds || return
    # The checks follow the sign-off run, so that their flat sessions do not
    # share the memory with B's detailed route and a sign-off run at once
    judge lairg_tm signoff/lairg_tm.toml
    step checks_a $MAKE -k checks
}

part_b() {
    wait_for part || { mark part_b fail; return; }
    step part_b $MAKE part-b || return
    judge tm_part_b signoff/tm_part_b.toml
}

top_b() {
    local cpus=${TOPB_SIGNOFF_CPUS:-7-14}
    echo 1000 > /proc/self/oom_score_adj
    { wait_for a_placed && wait_for part_b; } || { mark b_groute fail; mark b_gds fail; return; }
    step b_groute $MAKE topb-groute TOPB_CPUS=$cpus || { mark b_gds fail; return; }
    step b_gds $MAKE topb-gds TOPB_CPUS=$cpus || return
    judge lairg_tm_b signoff/lairg_tm_b.toml &
    step checks_b $MAKE -k checks-b
    wait
}

say "whole sign-off: started at $(git rev-parse --short HEAD)"
part &
top_a &
part_b &
top_b &
wait

# Hand-off views once every layout stands
if wait_for a_gds && wait_for b_gds && wait_for part_b; then
    step handoff $MAKE handoff
else
    mark handoff "fail: a layout is missing"
fi

# Each top's Liberty view against the top's own port timing
if wait_for handoff; then
    step view_check_a $MAKE view-check
    step view_check_b $MAKE view-check VIEW_CHECK_RESULTS=build/lairg_tm_b TOP_PART_VIEWS=build/tm_part_b/views \
        VIEW_CHECK=build/checks/view_check_b CHECK_LOGS=build/checks/logs_b
else
    mark view_check_a "fail: no views"
    mark view_check_b "fail: no views"
fi

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

status=0
for name in part a_placed a_routed a_gds part_b b_groute b_gds \
            signoff_tm_part signoff_lairg_tm signoff_tm_part_b signoff_lairg_tm_b \
            checks_a checks_b handoff view_check_a view_check_b; do
    verdict=$(cat "$V/$name" 2>/dev/null || echo "not run")
    printf '%-22s %s\n' "$name" "$verdict"
    [ "$verdict" = ok ] || status=1
done
exit $status
