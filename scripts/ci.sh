#!/bin/bash
# CI steps in two parallel queues, each step counted, with the totals last
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/ci
rm -f build/ci/*.status

# One step: its log, its time, and a status file read at the end
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $((SECONDS - start))" > build/ci/$name.status
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        echo "fail $((SECONDS - start))" > build/ci/$name.status
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# The two queues share no files. Sign-off's function checks use four
# jobs and the simulations one core, while the flow runs on eight threads,
# so together they stay within the machine's cores.
steps=(signoff_top_function signoff_lane_function lane_smoke top_smoke divider_phase four_state eco_src round_half_up first_sync_pulse reset_entry divider_phase_early four_state_round lane_smoke_round top_smoke_round signoff_lane_round signoff_top_round lane_flow top_early)

# Sign-off's function checks and the lock on both levels, then the project's
# simulations, then release 1.1's patched copy with its own configurations
(
    step signoff_top_function signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
    step signoff_lane_function signoff run signoff/ec_lane.toml --only lock,design,bench -j 4 --out build/signoff/ci_lane
    step lane_smoke bash tests/lane/run_smoke.sh
    step top_smoke bash tests/top/run_smoke.sh
    step divider_phase bash tests/divider_phase/run.sh
    step four_state bash tests/four_state/run.sh
    step eco_src make eco-src
    step round_half_up bash tests/cases/round_half_up/run.sh
    step first_sync_pulse bash tests/cases/first_sync_pulse/run.sh
    step reset_entry bash tests/cases/reset_entry/run.sh
    step divider_phase_early env RTL_ROOT=build/eco/src/rtl EARLY_PULSES=1 SHORT_RESETS=1 DIVIDER_PHASE_DIR=build/divider_phase_early bash tests/divider_phase/run.sh
    step four_state_round env RTL_ROOT=build/eco/src/rtl FOUR_STATE_DIR=build/four_state_round bash tests/four_state/run.sh
    step lane_smoke_round env RTL_ROOT=build/eco/src/rtl ROUND=half_up LANE_SMOKE_DIR=build/lane_smoke_round bash tests/lane/run_smoke.sh
    step top_smoke_round env RTL_ROOT=build/eco/src/rtl REVISION=1 TOP_SMOKE_DIR=build/top_smoke_round bash tests/top/run_smoke.sh
    step signoff_lane_round signoff run signoff/ec_lane-round.toml --only lock,design,bench -j 4 --out build/signoff/ci_lane_round
    step signoff_top_round signoff run signoff/ec_top-round.toml --only lock,design,bench -j 4 --out build/signoff/ci_top_round
) &
checks=$!

# Flow through placement of the lane, its checks, and the early sign-off of both levels
(
    step lane_flow make lane-ci
    step top_early make top-ci LANE_VIEW_STAGE=place
) &
flow=$!

wait $checks
wait $flow

# A step that left no status did not run to its end, and counts as failed
passed=0
failed=0
for name in "${steps[@]}"; do
    if [[ -f build/ci/$name.status && $(cut -d' ' -f1 build/ci/$name.status) == pass ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [[ -f build/ci/$name.status ]] || echo "FAIL  $name (no result)"
    fi
done
echo "ci: $passed passed, $failed failed, ${SECONDS} s"
((failed == 0))
