#!/bin/bash
# CI steps: each runs, its result is counted, and the run ends with the totals
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# Sign-off's function checks and the lock, on both levels
step signoff_top_function signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
step signoff_lane_function signoff run signoff/ec_lane.toml --only lock,design,bench -j 4 --out build/signoff/ci_lane

# Project simulations
step lane_smoke bash tests/lane/run_smoke.sh
step divider_phase bash tests/divider_phase/run.sh
step four_state bash tests/four_state/run.sh

# Flow through placement of the lane, its checks, and the early sign-off of both levels
step lane_flow make lane-ci
step top_early make top-ci

echo "ci: $passed passed, $failed failed"
((failed == 0))
