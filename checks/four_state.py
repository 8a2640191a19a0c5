#!/usr/bin/env python3
"""Four-state simulation of the gate netlist in Icarus: no control output unknown after reset."""

import argparse
import re
import sys

from gate_sim import (CELL_DIR, ROOT, CannotRun, add_level, cannot_run, check_netlist, level_of, need_file, need_tool,
                      read_levels, run, sram_models, verdict)

NAME = "four-state control outputs"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("--netlist", help="default: the level's synthesized netlist")
    parser.add_argument("--build", help="default: build/LEVEL/checks/four_state")
    parser.add_argument("--timeout", type=int, default=240, help="seconds for each of compile and run")
    args = parser.parse_args()
    level = level_of(parser, args)

    try:
        need_tool("iverilog")
        need_tool("vvp")
        netlist = check_netlist(ROOT / (args.netlist or f"build/{level}/synth/{level}.v"), level)
        build = ROOT / (args.build or f"build/{level}/checks/four_state")
        hypotheses = read_levels()[level]
        models = sram_models(build / "models")
        cells = [need_file(CELL_DIR / name, "cell models") for name in ("primitives.v", "sky130_fd_sc_hd.v")]

        # Compile
        program = build / "four_state.vvp"
        program.unlink(missing_ok=True)
        command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", f"-DKATSURA_TOP={level}",
                   f"-DDOPPLER_HYPS={hypotheses}", "-s", "four_state_tb", "-o", str(program),
                   str(ROOT / "checks/four_state_tb.v"), *map(str, cells), *map(str, models), str(netlist)]
        code, output = run(command, build / "compile.log", args.timeout)
        if code != 0 or not program.is_file():
            first = next((line for line in output.splitlines() if "error" in line.lower()), f"log {build}/compile.log")
            raise CannotRun(f"iverilog failed: {first.strip()}")

        # Simulate
        code, output = run(["vvp", "-n", str(program)], build / "run.log", args.timeout)
        result = re.search(r"^RESULT samples (\d+) unknown (\d+) errors (\d+)$", output, re.M)
        if code != 0 or result is None:
            raise CannotRun(f"the simulation ended without its result line (exit {code}, log {build}/run.log)")
    except CannotRun as problem:
        return cannot_run(NAME, problem)

    samples, unknown, errors = map(int, result.groups())
    for line in output.splitlines():
        if line.startswith(("UNKNOWN", "ERROR")):
            print(line)
    if samples == 0:
        return cannot_run(NAME, "no output was sampled")
    if errors and not unknown:
        return cannot_run(NAME, f"{errors} register access(es) went wrong, so the run proves nothing")
    return verdict(f"{NAME} of {level}: unknown at {unknown} of {samples} sampled edges after reset (limit 0)",
                   unknown == 0)


if __name__ == "__main__":
    sys.exit(main())
