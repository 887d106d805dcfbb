#!/bin/bash
# ============================================================================
# test.sh : the project's test command, one line per step
# ============================================================================

set -u
cd "$(dirname "$0")/.."
mkdir -p build/test

steps=(model-check bench-gating bench-extra signoff-quick mutants ci-flow)
passed=0
failed=0

for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/test/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-14s %s  %4d s\n' "$step" "$result" "$(( $(date +%s) - start ))"
    if [ "$result" = FAIL ]; then
        tail -25 "build/test/$step.log"
    else
        grep -E "^(PASS|FAIL|ERROR|OPEN)  |SIGNOFF|FIGURE|passed|CI FLOW" "build/test/$step.log" | tail -12
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
