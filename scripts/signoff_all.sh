#!/usr/bin/env bash
# Sign-off of one built level: the signoff command, then the project's own checks on its routed netlist
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
levels=$(sed -n 's/^LEVELS *:= *//p' flow/levels.mk)
if [ -z "$level" ] || ! [[ " $levels " == *" $level "* ]]; then
    echo "usage: scripts/signoff_all.sh LEVEL, one of: $levels" >&2
    exit 2
fi

# Both levels run side by side, each with its own folders under SIGNOFF_ROOT. The signoff command takes
# SIGNOFF_JOBS cores and the own checks, which run one at a time beside it, CHECK_THREADS.
jobs=${SIGNOFF_JOBS:-4}
threads=${CHECK_THREADS:-1}
root=${SIGNOFF_ROOT:-build/signoff}
run=$root/$level
out=$root/all_$level
mkdir -p "$out"
passed=0
failed=0
failures=()

# With MEMORY_GATE set (make signoff sets it), each step waits in scripts/memory_gate.py until its measured
# peak in MEMORY_RECORD fits under the machine's limit beside the steps already running. The step's time
# includes its wait in the gate; the gate's log (build/memory_gate/gate.log) gives the wait.
own_steps="check-scan-shift check-four-state check-idle-power check-stop-restart check-clock-latency check-floorplan check-power-grid path-excerpts channel-drop"
gated() {
    local step=$1
    shift
    if [ -n "${MEMORY_GATE:-}" ]; then
        python3 scripts/memory_gate.py run --gate "$MEMORY_GATE" --record "${MEMORY_RECORD:?MEMORY_RECORD is not set}" \
            --level "$level" --step "$step" --jobs "$jobs" --own "$own_steps" -- "$@"
    else
        "$@"
    fi
}

run_step() {
    local name=$1 step=$2
    shift 2
    local start=$(date +%s)
    gated "$step" "$@" >"$out/$name.log" 2>&1
    echo "$? $(( $(date +%s) - start ))" >"$out/$name.status"
}

report_step() {
    local name=$1
    local status=1 seconds=0
    [ -s "$out/$name.status" ] && read -r status seconds <"$out/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s), last lines of $out/$name.log:"
    fi
    tail -n 12 "$out/$name.log" | sed 's/^/    /'
}

level_make=(make --no-print-directory LEVEL="$level" THREADS="$threads" CHECK_THREADS="$threads" CHECKS_BUILD="$out/checks"
            EXCERPTS_RUN="$run" EXCERPTS_OUT="$out/paths")

rm -f "$out"/*.status

# SIGNOFF_ONLY (groups or checks, as for --only) limits the run while working. It then ends SIGNOFF PARTIAL,
# which counts as a pass here, as does SIGNOFF OPEN, whose misses stand in signoff/pending.
only=()
[ -n "${SIGNOFF_ONLY:-}" ] && only=(--only "$SIGNOFF_ONLY")
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv, for a run whose build a later sign-off repeats.
[ -n "${SIGNOFF_RECORD:-}" ] && only+=(--record)
run_step signoff signoff signoff run "signoff/$level.toml" -j "$jobs" ${only[@]+"${only[@]}"} --out "$run" &
signoff_job=$!

final=build/$level/final/$level
own_checks=(scan-shift four-state idle-power stop-restart clock-latency floorplan power-grid)
run_step scan-shift check-scan-shift "${level_make[@]}" check-scan-shift NETLIST="$final.v"
run_step four-state check-four-state "${level_make[@]}" check-four-state NETLIST="$final.v"
run_step stop-restart check-stop-restart "${level_make[@]}" check-stop-restart NETLIST="$final.v"
run_step clock-latency check-clock-latency "${level_make[@]}" check-clock-latency
run_step floorplan check-floorplan "${level_make[@]}" check-floorplan
run_step power-grid check-power-grid "${level_make[@]}" check-power-grid
wait $signoff_job

# The idle-power check (9 GB) waits for the signoff command, and then for the gate.
run_step idle-power check-idle-power "${level_make[@]}" check-idle-power NETLIST="$final.v" SPEF="$final.spef"

# Worst paths for the run's record, from the signoff command's own reports and parasitics
run_step path-excerpts path-excerpts "${level_make[@]}" path-excerpts
run_step channel-drop channel-drop "${level_make[@]}" channel-drop

echo "$level: signoff run in $run${SIGNOFF_ONLY:+ (only $SIGNOFF_ONLY)}, own checks in $out"
for name in signoff "${own_checks[@]}" path-excerpts channel-drop; do
    report_step "$name"
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
