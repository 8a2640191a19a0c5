#!/usr/bin/env bash
# Sign-off of the built block: the signoff command, then the project's own checks on the routed netlist
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/all
mkdir -p "$out"
passed=0
failed=0
failures=()

run_step() {
    local name=$1
    shift
    local start=$(date +%s)
    "$@" >"$out/$name.log" 2>&1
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

rm -f "$out"/*.status

# The signoff command runs beside the own checks, which read only the routed netlist and database.
# SIGNOFF OPEN (every miss is in signoff/pending) exits 0 and counts as a pass here; the README says which rows stand.
run_step signoff signoff run signoff/katsura_bf.toml -j 8 --out build/signoff/katsura_bf &
signoff_job=$!

final=build/final/katsura_bf
own_checks=(scan-shift four-state idle-power stop-restart clock-latency floorplan power-grid)
run_step scan-shift make check-scan-shift NETLIST=$final.v
run_step four-state make check-four-state NETLIST=$final.v
run_step idle-power make check-idle-power NETLIST=$final.v SPEF=$final.spef
run_step stop-restart make check-stop-restart NETLIST=$final.v
run_step clock-latency make check-clock-latency
run_step floorplan make check-floorplan
run_step power-grid make check-power-grid
wait $signoff_job

# Worst paths for the run's record, from the signoff command's own reports and parasitics
run_step path-excerpts make path-excerpts
run_step channel-drop make channel-drop

for name in signoff "${own_checks[@]}" path-excerpts channel-drop; do
    report_step "$name"
done

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
