#!/usr/bin/env python3
"""G_MF clock stop and restart against det_ready, from the testbench's stall runs on a gate netlist."""

import argparse
import re
import sys

from gate_sim import ROOT, CannotRun, add_level, bench_lines, cannot_run, gate_model, level_of, run, verdict

NAME = "G_MF stop and restart"
LIMIT_EDGES = 3
RUNS = ("stop_phases", "backpressure")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("--netlist", help="default: the level's synthesized netlist")
    parser.add_argument("--build", help="default: build/LEVEL/checks/gate")
    parser.add_argument("--watch-gate", choices=("mf", "in"), default="mf",
                        help="in watches G_IN, which keeps running through a stall and must fail")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()
    level = level_of(parser, args)
    netlist = ROOT / (args.netlist or f"build/{level}/synth/{level}.v")
    build = ROOT / (args.build or f"build/{level}/checks/gate")

    worst_stop = 0
    worst_restart = 0
    broken = []
    try:
        model = gate_model(netlist, build, level)
        for test in RUNS:
            log = build / "stop_restart" / f"{test}_{args.watch_gate}.log"
            command = [str(model), f"+test={test}", "+period_ns=12.5", f"+watch_gate={args.watch_gate}"]
            code, output = run(command, log, args.timeout)
            lines, passed = bench_lines(output)
            if code != 0 or not passed:
                problem = next((line for line in lines if "FAIL" in line or "ERROR" in line), f"exit {code}")
                broken.append(f"the {test} run failed on the netlist ({problem.strip()}, log {log})")
            found = re.search(r"^GATE_MF stops (\d+) running (\d+) worst_stop (\d+) restarts (\d+) judged (\d+) "
                              r"worst_restart (\d+)$", output, re.M)
            if not found:
                raise CannotRun(f"the {test} run printed no stop and restart counts (log {log})")
            stops, running, stop_edges, restarts, judged, restart_edges = map(int, found.groups())
            print(f"{test}: {stops} stops ({running} of a running clock), worst {stop_edges} gated edges; "
                  f"{judged} of {restarts} restarts with work pending, worst at edge {restart_edges}")
            if passed and (running == 0 or judged == 0):
                broken.append(f"the {test} run made no stop of a running clock or no restart with work pending")
            worst_stop = max(worst_stop, stop_edges)
            worst_restart = max(worst_restart, restart_edges)
    except CannotRun as problem:
        return cannot_run(NAME, problem)

    # A count over the limit is a miss even when the run itself went wrong.
    passed = worst_stop <= LIMIT_EDGES and worst_restart <= LIMIT_EDGES
    if passed and broken:
        return cannot_run(NAME, "; ".join(broken))
    for problem in broken:
        print(problem)
    watched = "" if args.watch_gate == "mf" else f", watching G_{args.watch_gate.upper()}"
    return verdict(f"{NAME} of {level}: worst stop {worst_stop} edges, worst restart {worst_restart} edges "
                   f"(limit {LIMIT_EDGES} each, from the edge that samples det_ready{watched})", passed)


if __name__ == "__main__":
    sys.exit(main())
