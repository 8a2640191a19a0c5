#!/usr/bin/env bash
# Runs the landing checks and prints a pass/fail count; any failure fails CI
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()
start=$(date +%s)

record() {
    local name=$1 status=$2 seconds=$3
    local log=build/ci/$name.log
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

run_step() {
    local name=$1
    shift
    local step_start=$(date +%s)
    "$@" >"build/ci/$name.log" 2>&1
    record "$name" $? $(( $(date +%s) - step_start ))
}


# function checks run beside the flow, which uses 4 threads
function_start=$(date +%s)
signoff run signoff/katsura_bf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function \
    >build/ci/signoff-function.log 2>&1 &
function_pid=$!

# the RTL bench with its range tag probes, which the signoff command's bench builds leave out
bench_start=$(date +%s)
make bench >build/ci/bench.log 2>&1 &
bench_pid=$!

run_step model-test make model-test
run_step model-check make model-check
run_step flow-place make place
run_step signoff-early bash -c 'signoff run signoff/katsura_bf.toml --early build/place/katsura_bf.odb -j 4 --out build/signoff/ci_early >build/ci/early.out 2>&1
    status=$?
    cat build/ci/early.out
    [ $status -eq 0 ] && tail -n 1 build/ci/early.out | grep -q "^SIGNOFF PARTIAL"'
run_step floorplan-check make check-floorplan

wait "$bench_pid"
record bench $? $(( $(date +%s) - bench_start ))

wait "$function_pid"
function_status=$?
if [ "$function_status" -eq 0 ] && [ "$(tail -n 1 build/ci/signoff-function.log | cut -d' ' -f1-2)" != "SIGNOFF PARTIAL" ]; then
    function_status=1
fi
record signoff-function "$function_status" $(( $(date +%s) - function_start ))

echo "CI time: $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
