#!/usr/bin/env bash
# The memory gate's own test (make memory-gate-selftest), on the made-up record tests/cases/memory_gate/record.rst:
# budgets as documented, two steps that do not fit together never overlap, and every bad input stops the gate.
set -uo pipefail
cd "$(dirname "$0")/.."
gate=build/memory_gate_selftest
record=tests/cases/memory_gate/record.rst
own="check-idle-power"
failed=0
rm -rf "$gate"
ok() { echo "PASS $1"; }
bad() { echo "FAIL $1"; failed=1; }
run() { python3 scripts/memory_gate.py run --gate "$gate" --record "$1" --level katsura_bf --step "$2" --jobs 2 --own "$own" -- "${@:3}"; }

# A run without an open gate fails.
run "$record" signoff true 2>/dev/null && bad "a closed gate let a step run" || ok "a closed gate stops a step"
python3 scripts/memory_gate.py open --gate "$gate" --limit-gb 10 >/dev/null || bad "the gate did not open"

# Budgets: signoff = its own 1 + the two largest checks 4 + 2; flow = two largest stages 3 + 2; own check 6 (first table only).
plan=$(python3 scripts/memory_gate.py plan --gate "$gate" --record "$record" --levels katsura_bf --jobs 2 --own "$own")
for expected in "signoff +7.00 GB" "flow +5.00 GB" "check-idle-power +6.00 GB"; do
    grep -Eq "katsura_bf +$expected" <<<"$plan" && ok "budget $expected" || bad "budget $expected not in: $plan"
done

# signoff (7) and check-idle-power (6) exceed the 10 GB limit together: the second starts after the first ends.
run "$record" signoff sleep 4 &
first=$!
sleep 1
run "$record" check-idle-power true
wait $first
order=$(grep -Eo '(start|end) +katsura_bf [a-z-]+' "$gate/gate.log" | tr -s ' ' | paste -sd, -)
[ "$order" = "start katsura_bf signoff,end katsura_bf signoff,start katsura_bf check-idle-power,end katsura_bf check-idle-power" ] \
    && ok "steps over the limit together run one after the other" || bad "order was: $order"

# Bad inputs: a step without a peak, a record without the table, a missing record.
run "$record" check-scan-shift true 2>/dev/null && bad "a step without a peak ran" || ok "a step without a peak stops the gate"
printf 'no table here\n' >"$gate/empty.rst"
run "$gate/empty.rst" signoff true 2>/dev/null && bad "a record without the table was read" || ok "a record without the table stops the gate"
run "$gate/missing.rst" signoff true 2>/dev/null && bad "a missing record was read" || ok "a missing record stops the gate"

[ $failed -eq 0 ] && echo "memory gate selftest: PASS" || echo "memory gate selftest: FAIL"
exit $failed
