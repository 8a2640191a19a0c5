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

# Each step writes its status and time to build/ci/NAME.status, so steps can run in the background.
run_step() {
    local name=$1
    shift
    local step_start=$(date +%s)
    "$@" >"build/ci/$name.log" 2>&1
    echo "$? $(( $(date +%s) - step_start ))" >"build/ci/$name.status"
}

# A missing status file means the step never finished, which counts as a failure.
report_step() {
    local name=$1
    local status=1 seconds=0
    [ -s "build/ci/$name.status" ] && read -r status seconds <"build/ci/$name.status"
    record "$name" "$status" "$seconds"
}

signoff_partial() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && [ "$(tail -n 1 "$log" | cut -d' ' -f1-2)" = "SIGNOFF PARTIAL" ]
}

rm -f build/ci/*.status

# Side jobs beside the flow
# Cores: the flow's 4 threads, signoff -j 6 and the bench build's 4 jobs come to 14 of the 15.
run_step signoff-function signoff_partial build/ci/function.out \
    signoff run signoff/katsura_bf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function &
side_jobs=($!)

# the RTL bench with its range tag probes, which the signoff command's bench builds leave out
run_step bench make bench &
side_jobs+=($!)

{
    run_step model-test make model-test
    run_step model-check make model-check
} &
side_jobs+=($!)

# Flow through global placement
run_step flow-place make place

# Checks on the placed design
# Without a placed database neither check can run, and make would start the flow again.
after_place=(signoff-early floorplan-check)
if [ -s build/ci/flow-place.status ] && [ "$(cut -d' ' -f1 build/ci/flow-place.status)" -eq 0 ]; then
    run_step signoff-early signoff_partial build/ci/early.out \
        signoff run signoff/katsura_bf.toml --early build/place/katsura_bf.odb -j 4 --out build/signoff/ci_early &
    side_jobs+=($!)
    run_step floorplan-check make check-floorplan
else
    for name in "${after_place[@]}"; do
        echo "not run, because flow-place failed" >"build/ci/$name.log"
    done
fi

wait "${side_jobs[@]}"

for name in model-test model-check bench signoff-function flow-place "${after_place[@]}"; do
    report_step "$name"
done

echo "CI time: $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
