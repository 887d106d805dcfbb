#!/bin/bash
# ============================================================================
# signoff.sh : the level from a clean checkout to GDS, then every check
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# Magic stops with a segmentation fault in the LVS extraction when HOME is
# not set, so a clean environment gets one inside the build folder.
if [ -z "${HOME:-}" ]; then
    export HOME=$PWD/build/home
fi
mkdir -p "$HOME"

logs=build/signoff-steps
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
failed=0

step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" > "$logs/$name.log" 2>&1; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-16s %s  %5d s\n' "$name" "$result" "$(( $(date +%s) - start ))" | tee -a "$summary"
    grep -E "SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|^(FAIL|OPEN)  " "$logs/$name.log" | tail -40 | tee -a "$summary"
    [ "$result" = PASS ]
}

# ----------------------------------------------------------------------------
# Flow to GDS
# ----------------------------------------------------------------------------

step flow-route make --no-print-directory route || { echo "the flow stopped"; exit 1; }
# A failed ECO leaves the routed database as it was, and the level goes on
# to GDS without it.
step flow-eco    make --no-print-directory eco || echo "the ECO stage stopped, the routed database is kept"
step flow-finish make --no-print-directory finish || { echo "the final stage stopped"; exit 1; }

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------

# They read only the flow's results and write their own folders, so they
# run beside sign-off, which takes most of the time; their lines follow
# sign-off's in the summary.
own_steps() {
    summary=$logs/own-summary.txt
    : > "$summary"
    failed=0
    step scan-sim       make --no-print-directory scan-sim
    step xcheck         make --no-print-directory xcheck
    step xcheck-rtl     make --no-print-directory xcheck-rtl
    step floorplan-scan make --no-print-directory check-floorplan CHECK_STAGE=6_final
    step gds-layers     make --no-print-directory gds-layers
    step clock-report   make --no-print-directory clock-report
    step power-final    make --no-print-directory power-final
    step clock-wire     make --no-print-directory clock-wire
    step layout-image   make --no-print-directory layout-image
    step handoff        make --no-print-directory handoff
    echo "$failed" > "$logs/own-failed"
}
rm -f "$logs/own-failed"
own_steps > "$logs/own-steps.out" 2>&1 &
own_pid=$!

# ----------------------------------------------------------------------------
# Sign-off, both modes, every check
# ----------------------------------------------------------------------------

# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run's figures.
step signoff signoff run signoff/rcb.toml ${SIGNOFF_RECORD:+--record}

wait "$own_pid"
cat "$logs/own-summary.txt" | tee -a "$summary"
if [ -f "$logs/own-failed" ]; then
    failed=$((failed + $(cat "$logs/own-failed")))
else
    echo "the own checks stopped without a count" | tee -a "$summary"
    failed=$((failed + 1))
fi

echo "$failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
