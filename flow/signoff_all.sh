#!/usr/bin/env bash
# make signoff: both levels to GDS, the ECO of both, every whole sign-off run and every own check
#
# The whole sign-off runs go one at a time, in the order that the levels checks need: the lane before the
# top, the frozen design before its ECO. Builds and own checks that need no sign-off run go on beside them,
# so that the command ends in about four hours instead of six. Each step runs even when an earlier one
# failed, unless a step that it needs failed; such a step counts as failed. The script fails unless every
# step in STEPS ended once with exit code 0, and build/signoff-all/steps.txt lists each step with its exit
# code and minutes.
#
# Settings (make's variables, passed in the environment):
#   SIGNOFF_JOBS        cores of each whole sign-off run (default 7, beside a build of 8 threads)
#   FROZEN_WHOLE_FLAGS  options of the frozen levels' whole runs (default --record)
#   ECO_WHOLE_FLAGS     options of the ECO levels' whole runs (default --release)

set -u
cd "$(dirname "$0")/.."

# Every step, each of which must end once with exit code 0
STEPS="lane-build top-build kit-update lane-eco top-eco scan-lane scan-lane-fault xcheck xcheck-fault scan-top
    scan-top-fault vt-share vt-share-fault size-check-fault banned-check banned-check-fault frozen-check
    frozen-check-fault eco-scan-lane eco-scan-top eco-scan-top-fault eco-xcheck eco-vt-share lane-signoff
    top-signoff flat-timing flat-timing-fault size-check lane-eco-signoff top-eco-signoff eco-flat-timing
    eco-flat-timing-fault eco-size-check handoff handoff-fault"

# Judge a list of ended steps: name, exit code, minutes
tally() {
    local file=$1 bad="" name count
    for name in $STEPS; do
        count=$(awk -v name="$name" '$1 == name' "$file" | wc -l)
        if [ "$count" -ne 1 ]; then
            bad="$bad $name(ended $count times)"
        elif ! awk -v name="$name" '$1 == name && $2 == "0" { found = 1 } END { exit !found }' "$file"; then
            bad="$bad $name(exit $(awk -v name="$name" '$1 == name { print $2 }' "$file"))"
        fi
    done
    for name in $(awk '{ print $1 }' "$file"); do
        case " $(echo $STEPS) " in *" $name "*) ;; *) bad="$bad $name(unknown)" ;; esac
    done
    if [ -n "$bad" ]; then echo "signoff: FAIL in$bad"; return 1; fi
    echo "signoff: every step passed ($(echo $STEPS | wc -w) of $(echo $STEPS | wc -w))"
}

# Judge an earlier run's list alone: flow/signoff_all.sh --tally FILE
if [ "${1:-}" = "--tally" ]; then
    test -s "${2:-}" || { echo "signoff: FAIL no list of steps ${2:-}"; exit 1; }
    tally "$2"
    exit
fi

LOG=build/signoff-all
MAKE_CMD=${MAKE:-make}
export SIGNOFF_JOBS=${SIGNOFF_JOBS:-7}
FROZEN_WHOLE_FLAGS=${FROZEN_WHOLE_FLAGS---record}
ECO_WHOLE_FLAGS=${ECO_WHOLE_FLAGS---release}
rm -rf "$LOG"
mkdir -p "$LOG/done"
: > "$LOG/steps.txt"

# Run one step: a name, then make's targets and settings; its output goes to LOG/NAME.log
# A file LOG/done/NAME holds its exit code once it has ended.
step() {
    local name=$1; shift
    local start rc
    start=$(date +%s)
    echo "signoff: $name started $(date -u +%H:%M)"
    "$MAKE_CMD" --no-print-directory "$@" > "$LOG/$name.log" 2>&1
    rc=$?
    echo "$name $rc $(( ($(date +%s) - start + 59) / 60 ))" >> "$LOG/steps.txt"
    echo "$rc" > "$LOG/done/$name"
    if [ "$rc" -eq 0 ]; then echo "signoff: $name passed"; else echo "signoff: $name FAILED (exit $rc), see $LOG/$name.log"; tail -5 "$LOG/$name.log"; fi
    return "$rc"
}

# Mark a step as failed without running it, because a step that it needs failed
skip() {
    echo "$1 skipped-after-$2 0" >> "$LOG/steps.txt"
    echo 99 > "$LOG/done/$1"
    echo "signoff: $1 FAILED, not run because $2 failed"
}

# Wait until a step has ended; succeed only if it passed
needs() {
    while [ ! -f "$LOG/done/$1" ]; do sleep 20; done
    [ "$(cat "$LOG/done/$1")" -eq 0 ]
}

# Run a step only if every step named before -- passed
after() {
    local wanted=()
    while [ "$1" != "--" ]; do wanted+=("$1"); shift; done
    shift
    local w
    for w in "${wanted[@]}"; do
        needs "$w" || { skip "$1" "$w"; return 1; }
    done
    step "$@"
}

# The frozen lane first, alone: everything else reads it
step lane-build lane-finish lane-views

# Builds and the own checks that read only built files, beside the whole runs
(
    after lane-build -- top-build top-finish top-views
    step kit-update kit-update
    after lane-build kit-update -- lane-eco lane-eco
    after top-build lane-eco -- top-eco top-eco
    after lane-build -- scan-lane scan-lane
    after lane-build -- scan-lane-fault scan-lane-fault
    step xcheck xcheck
    step xcheck-fault xcheck-fault
    after top-build -- scan-top scan-top
    after top-build -- scan-top-fault scan-top-fault
    after top-build -- vt-share vt-share
    after top-build -- vt-share-fault vt-share-fault
    after lane-build -- size-check-fault size-check-fault
    after lane-eco top-eco -- banned-check banned-check
    after lane-build top-build -- banned-check-fault banned-check-fault
    after lane-eco top-eco -- frozen-check frozen-check
    after lane-build top-build -- frozen-check-fault frozen-check-fault
    after lane-eco -- eco-scan-lane eco-scan-lane
    after top-eco -- eco-scan-top eco-scan-top
    after top-eco -- eco-scan-top-fault eco-scan-top-fault
    after lane-eco top-eco -- eco-xcheck eco-xcheck
    after lane-eco top-eco -- eco-vt-share eco-vt-share
) &
builds=$!

# The whole runs, one at a time, each followed by the checks that read its results
after lane-build -- lane-signoff lane-signoff SIGNOFF_FLAGS="$FROZEN_WHOLE_FLAGS"
after lane-signoff top-build -- top-signoff top-signoff SIGNOFF_FLAGS="$FROZEN_WHOLE_FLAGS"
(
    after lane-signoff top-signoff -- flat-timing flat-timing
    after flat-timing -- flat-timing-fault flat-timing-fault
    after lane-signoff top-signoff -- size-check size-check
) &
frozen_checks=$!
after lane-eco -- lane-eco-signoff lane-eco-signoff SIGNOFF_FLAGS="$ECO_WHOLE_FLAGS"
after lane-eco-signoff top-eco -- top-eco-signoff top-eco-signoff SIGNOFF_FLAGS="$ECO_WHOLE_FLAGS"
after lane-eco-signoff top-eco-signoff -- eco-flat-timing eco-flat-timing
after eco-flat-timing -- eco-flat-timing-fault eco-flat-timing-fault
after lane-eco-signoff top-eco-signoff -- eco-size-check eco-size-check
after lane-signoff top-signoff lane-eco-signoff top-eco-signoff -- handoff handoff
after handoff -- handoff-fault handoff-fault
wait "$builds" "$frozen_checks"

echo "signoff: steps, exit codes and minutes"
column -t "$LOG/steps.txt"
tally "$LOG/steps.txt"
