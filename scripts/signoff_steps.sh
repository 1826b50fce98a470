# ============================================================================
# signoff_steps.sh : steps, marks and sign-off runs of a whole build
# ============================================================================
#
# Sourced by signoff_all.sh and signoff_eco1.sh from the project's root.
# Every verdict goes to a file of its own, so a failing branch does not hide
# the others, and a branch waits for the marks that it needs.

MAKE=${MAKE:-make}
CORES=${SIGNOFF_CORES:-6}
# Each level's run writes its figures to runs/signoff.csv, or with
# SIGNOFF_RELEASE=1 applies the release bars instead. signoff refuses both in
# one run (a release compares its figures with the record), so a release is
# judged against the record that an earlier run wrote.
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    JUDGE_OPTION=--release
else
    JUDGE_OPTION=--record
fi
V=${SIGNOFF_VERDICTS:-build/signoff/verdicts}
L=${SIGNOFF_LOGS:-build/signoff/logs}
rm -rf "$V" "$L"
mkdir -p "$V" "$L"

say()  { echo "$(date -u +%H:%M:%S) $*"; }
mark() { echo "$2" > "$V/$1"; say "$1: $2"; }

# Wait for a mark; true only if it says ok
wait_for() {
    while [ ! -e "$V/$1" ]; do sleep 20; done
    [ "$(cat "$V/$1")" = ok ]
}

step() {
    local name=$1; shift
    say "$name: started"
    if "$@" > "$L/$name.log" 2>&1; then mark "$name" ok; else mark "$name" fail; return 1; fi
}

# A sign-off run's verdict is its last line
judge() {
    local name=$1 config=$2
    say "signoff $name: started"
    signoff run "$config" $JUDGE_OPTION -j "$CORES" --out "build/signoff/$name" > "$L/signoff_$name.log" 2>&1
    local verdict
    verdict=$(tail -1 "$L/signoff_$name.log")
    case "$verdict" in
        "SIGNOFF PASS"*) mark "signoff_$name" ok ;;
        *)               mark "signoff_$name" "fail: $verdict" ;;
    esac
}
