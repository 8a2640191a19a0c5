#!/usr/bin/env bash
# Landing checks at both levels, with a pass/fail list at the end; any failure fails CI
set -uo pipefail
cd "$(dirname "$0")/.."

levels=(katsura_bf katsura_bf_h4)

mkdir -p build/ci build/signoff/ci
for level in "${levels[@]}"; do
    mkdir -p "build/ci/$level"
done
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

step_passed() {
    [ -s "build/ci/$1.status" ] && [ "$(cut -d' ' -f1 "build/ci/$1.status")" -eq 0 ]
}

signoff_partial() {
    local log=$1
    shift
    "$@" >"$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && [ "$(tail -n 1 "$log" | cut -d' ' -f1-2)" = "SIGNOFF PARTIAL" ]
}

signoff_function() {
    local level=$1
    run_step "$level/signoff-function" signoff_partial "build/ci/$level/function.out" \
        signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j 3 \
        --out "build/signoff/ci/$level.function"
}

# Flow through global placement, then the checks on the placed design
# CI stops before the electrical repair, which runs on one thread for most of the placement stage. The early
# sign-off and the floorplan check read the globally placed design; make signoff places and repairs in full.
flow_level() {
    local level=$1
    run_step "$level/flow-place" make global-place LEVEL="$level" THREADS=4
    if ! step_passed "$level/flow-place"; then
        for name in signoff-early floorplan-check; do
            echo "not run, because $level/flow-place failed" >"build/ci/$level/$name.log"
        done
        return
    fi

    run_step "$level/signoff-early" signoff_partial "build/ci/$level/early.out" \
        signoff run "signoff/$level.toml" --early "build/$level/place/global.odb" -j 6 \
        --out "build/signoff/ci/$level.early" &
    run_step "$level/floorplan-check" make check-floorplan LEVEL="$level" PLACED_DEF="build/$level/place/global.def"
    wait
}

rm -f build/ci/*.status build/ci/*/*.status

# Cores, of 15
# The two flows run at THREADS=4 and hold up to 8, and the side jobs share the other 7. Each level's
# side jobs run one after another, and the two lines start in opposite order, so a bench build
# (Verilator, 4 jobs) only meets the other level's function run at -j 3. After global placement each
# early run takes 6: both together with the floorplan checks make 14.
jobs_running=()
for level in "${levels[@]}"; do
    flow_level "$level" &
    jobs_running+=($!)
done

# Side jobs of katsura_bf, after the model and level files
# Only make bench binds in the range tag probes, which the signoff command's bench builds leave out.
{
    run_step model-test make model-test
    run_step model-check make model-check
    run_step model-check-selftest make model-check-selftest
    run_step level-files make check-level-files
    run_step memory-gate-selftest make memory-gate-selftest
    run_step katsura_bf/bench make bench LEVEL=katsura_bf
    signoff_function katsura_bf
} &
jobs_running+=($!)

# Side jobs of katsura_bf_h4
{
    signoff_function katsura_bf_h4
    run_step katsura_bf_h4/bench make bench LEVEL=katsura_bf_h4
} &
jobs_running+=($!)

wait "${jobs_running[@]}"

for name in model-test model-check model-check-selftest level-files memory-gate-selftest; do
    report_step "$name"
done
for level in "${levels[@]}"; do
    for step in bench signoff-function flow-place signoff-early floorplan-check; do
        report_step "$level/$step"
    done
done

echo "CI time: $(( $(date +%s) - start )) s"
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
