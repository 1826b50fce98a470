#!/bin/bash
# ============================================================================
# signoff_eco1.sh : whole build and sign-off of release 1.1
# ============================================================================
#
# Called by 'make signoff'. Builds the release 1.0.1 layouts of both
# revisions, makes the one-shot ECO on each routed partition, reassembles
# the tops, signs off the four ECO levels, runs the own checks on them and
# writes their hand-off views. The release 1.0.1 levels themselves are not
# signed off here: 'make signoff-1.0.1' does that. The branches run side by
# side as in scripts/signoff_all.sh, B's with the highest out-of-memory
# score.

set -u
cd "$(dirname "$0")/.."

SIGNOFF_VERDICTS=build/signoff/verdicts_eco1
SIGNOFF_LOGS=build/signoff/logs_eco1
source scripts/signoff_steps.sh

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

part() {
    step eco1_synth $MAKE eco1-synth || { mark part fail; return; }
    step part $MAKE part || return
    step eco1_part $MAKE eco1-tm_part ECO1_CPUS=11-14 || return
    judge tm_part_eco1 signoff/tm_part_eco1.toml
}

top_a() {
    wait_for part || { mark a_gds fail; return; }
    step a_placed $MAKE top-place || { mark a_gds fail; return; }
    step a_routed $MAKE top-route || { mark a_gds fail; return; }
    step a_gds $MAKE top-gds || return
    wait_for eco1_part || { mark eco1_top fail; return; }
    step eco1_top $MAKE eco1-lairg_tm || return
    judge lairg_tm_eco1 signoff/lairg_tm_eco1.toml
    step checks_a $MAKE checks-eco1
}

part_b() {
    wait_for part || { mark part_b fail; return; }
    step part_b $MAKE part-b || return
    wait_for eco1_part || { mark eco1_part_b fail; return; }
    step eco1_part_b $MAKE eco1-tm_part_b ECO1_CPUS=7-10 || return
    judge tm_part_b_eco1 signoff/tm_part_b_eco1.toml
}

top_b() {
    local cpus=${TOPB_SIGNOFF_CPUS:-7-14}
    echo 1000 > /proc/self/oom_score_adj
    { wait_for a_placed && wait_for part_b; } || { mark b_gds fail; return; }
    step b_groute $MAKE topb-groute TOPB_CPUS=$cpus || { mark b_gds fail; return; }
    step b_gds $MAKE topb-gds TOPB_CPUS=$cpus || return
    wait_for eco1_part_b || { mark eco1_top_b fail; return; }
    step eco1_top_b $MAKE eco1-lairg_tm_b || return
    judge lairg_tm_b_eco1 signoff/lairg_tm_b_eco1.toml &
    step checks_b $MAKE checks-eco1-b
    wait
}

say "release 1.1 sign-off: started at $(git rev-parse --short HEAD)"
part &
top_a &
part_b &
top_b &
wait

if wait_for eco1_top && wait_for eco1_top_b; then
    step handoff $MAKE handoff-eco1
else
    mark handoff "fail: a layout is missing"
fi

if wait_for handoff; then
    step view_check_a $MAKE view-check VIEW_CHECK_RESULTS=build/eco1/lairg_tm TOP_PART_VIEWS=build/eco1/tm_part/views \
        VIEW_CHECK=build/checks_eco1/view_check CHECK_LOGS=build/checks_eco1/logs
    step view_check_b $MAKE view-check VIEW_CHECK_RESULTS=build/eco1/lairg_tm_b TOP_PART_VIEWS=build/eco1/tm_part_b/views \
        VIEW_CHECK=build/checks_eco1/view_check_b CHECK_LOGS=build/checks_eco1/logs_b
else
    mark view_check_a "fail: no views"
    mark view_check_b "fail: no views"
fi

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

status=0
for name in eco1_synth part eco1_part a_placed a_routed a_gds eco1_top part_b eco1_part_b b_groute b_gds eco1_top_b \
            signoff_tm_part_eco1 signoff_lairg_tm_eco1 signoff_tm_part_b_eco1 signoff_lairg_tm_b_eco1 \
            checks_a checks_b handoff view_check_a view_check_b; do
    verdict=$(cat "$V/$name" 2>/dev/null || echo "not run")
    printf '%-26s %s\n' "$name" "$verdict"
    [ "$verdict" = ok ] || status=1
done
exit $status
