#!/usr/bin/env bash
# Runs the landing checks in order and prints a pass/fail count; any failure fails CI
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()
start=$(date +%s)

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local step_start=$(date +%s)
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($(( $(date +%s) - step_start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($(( $(date +%s) - step_start )) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# signoff verdict must be PARTIAL (nothing failed among the checks run)
signoff_partial() {
    "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

run_step model-test make model-test
run_step model-check make model-check
run_step signoff-function signoff_partial signoff run signoff/katsura_bf.toml --only lock,design,bench
run_step flow-place make place
run_step signoff-early signoff_partial signoff run signoff/katsura_bf.toml --early build/place/katsura_bf.odb
run_step floorplan-check make check-floorplan

echo "CI time: $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
