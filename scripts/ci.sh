#!/usr/bin/env bash
# CI checks with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Pin the thread count for every stage, since it is part of each stage's hash
export NUM_THREADS=8
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Check the signoff verdict line as well as the exit code
signoff_step() {
    local log=$1
    shift
    signoff "$@" | tee "$log.out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log.out" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

run_step model_tests python3 -m pytest -q model/test_model.py
run_step cases_current make cases-check
run_step bench_probes make bench-probes
run_step bench_selftests make bench-selftests
run_step merge_faults make merge-faults
run_step merge_faults_selftest make merge-faults-selftest
run_step signoff_function signoff_step build/ci/signoff_function run signoff/pupil_tracker.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
run_step flow_place make place
run_step floorplan_check make check-floorplan
run_step floorplan_check_selftest make check-floorplan-selftest
run_step four_state make four-state
run_step four_state_selftest make four-state-selftest
run_step tap_controls make tap-controls
run_step tap_controls_selftest make tap-controls-selftest
run_step signoff_early signoff_step build/ci/signoff_early run signoff/pupil_tracker.toml --early build/pupil_tracker/5_place.odb -j 8 --out build/signoff/ci_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
