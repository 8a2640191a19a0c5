#!/usr/bin/env python3
"""Standard-cell power in the workload's inter-ping window against full load, on a gate netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from gate_sim import (CELL_LIB_DIR, CHECKS, ROOT, SRAM_DIR, SRAM_MACROS, THREADS, CannotRun, add_level, bench_lines,
                      cannot_run, figures, gate_model, level_of, need_file, need_tool, run, verdict)

NAME = "idle power ratio"
LIMIT_PCT = 15.0
SAMPLE_PERIOD_NS = 1280 * 12.5
MIN_ANNOTATED = 0.95
TRACED_SECONDS_PER_CYCLE = 0.015
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
PHYSICAL_ONLY = re.compile(r"^sky130_(?:fd|ef)_sc_hd__(?:fill|tap\w*|decap)_\d+$")


def workload(model, log, extra, timeout):
    code, output = run([str(model), "+test=workload", "+period_ns=12.5", *extra], log, timeout)
    lines, passed = bench_lines(output)
    if code != 0 or not passed:
        problem = next((line for line in lines if "FAIL" in line or "ERROR" in line), f"exit {code}")
        raise CannotRun(f"the workload run failed on the netlist ({problem.strip()}, log {log})")
    found = figures(lines)
    names = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
    if any(name not in found for name in names):
        raise CannotRun(f"the workload run printed no power windows (log {log})")
    return {name: int(found[name]) for name in names}, lines


def fix_saif(path, start_ns, end_ns):
    """Verilator counts a window's durations from time zero: restate them over the window alone."""
    text = path.read_text()
    length = (end_ns - start_ns) * 1000
    if "(TIMESCALE 1ps)" not in text:
        raise CannotRun(f"{path} is not in picoseconds")
    text, headers = re.subn(r"\(DURATION \d+\)", f"(DURATION {length})", text, count=1)

    def restate(match):
        high, floating, unknown = (int(value) for value in match.groups())
        return f"(T0 {length - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text, nets = re.subn(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", restate, text)
    if headers != 1 or nets == 0:
        raise CannotRun(f"{path} has no duration or no nets")
    path.write_text(text)


def power(window, saif, args, level, netlist, build):
    libs = [need_file(CELL_LIB_DIR / "sky130_fd_sc_hd__tt_025C_1v80.lib", "Liberty")]
    libs += [need_file(SRAM_DIR / "lib" / f"{macro}_TT_1p8V_25C.lib", "SRAM Liberty") for macro in SRAM_MACROS]
    environment = {
        "POWER_LIBS": " ".join(map(str, libs)),
        "POWER_DESIGN": level,
        "POWER_NETLIST": str(netlist),
        "POWER_SDC": str(need_file(ROOT / args.sdc, "SDC")),
        "POWER_SPEF": str(need_file(ROOT / args.spef, "SPEF")) if args.spef else "",
        "POWER_SCOPE": "TOP/gate_top/bench/dut",
        "POWER_SAIF": str(saif),
    }
    log = build / f"power_{window}.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", str(CHECKS / "idle_power.tcl")]
    with open(log, "w") as out:
        job = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env={**os.environ, **environment})
    return job, log


def check_models(text, log):
    """Only physical-only cells may link without a Liberty model, since any other would draw no power."""
    section = re.search(r"^UNMODELED_BEGIN$(.*?)^UNMODELED_END$", text, re.M | re.S)
    if not section:
        raise CannotRun(f"no list of unmodeled cells in {log}")
    for line in section.group(1).split("\n"):
        if not line.strip():
            continue
        match = re.match(r"^(\S+) (\d+)$", line.strip())
        if not match:
            raise CannotRun(f"unparsed line in the list of unmodeled cells in {log}: {line.strip()}")
        if not PHYSICAL_ONLY.match(match.group(1)):
            raise CannotRun(f"{match.group(2)} instances of {match.group(1)} have no Liberty model ({log})")


def check_parasitics(text, log, spef):
    """The SPEF must belong to the netlist: no reader warning, no partly annotated net, few nets left out."""
    warnings = re.findall(r"^Warning \d+: " + re.escape(str(spef)) + r" line \d+, (.*)$", text, re.M)
    if warnings:
        raise CannotRun(f"{len(warnings)} warnings reading {spef}, so it does not match the netlist "
                        f"(first: {warnings[0].strip()}, log {log})")
    section = re.search(r"^PARASITICS_BEGIN$(.*?)^PARASITICS_END$", text, re.M | re.S)
    if not section:
        raise CannotRun(f"no parasitics annotation report in {log}")
    nets = re.search(r"^nets (\d+)$", section.group(1), re.M)
    missing = re.search(r"^Found (\d+) unannotated drivers\.$", section.group(1), re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", section.group(1), re.M)
    if not nets or not missing or not partial:
        raise CannotRun(f"unparsed parasitics annotation report in {log}")
    if int(partial.group(1)) > 0:
        raise CannotRun(f"{partial.group(1)} nets are only partly annotated by {spef} ({log})")
    annotated = 1.0 - int(missing.group(1)) / max(int(nets.group(1)), 1)
    if annotated < MIN_ANNOTATED:
        raise CannotRun(f"{spef} annotates only {100 * annotated:.1f}% of the nets ({log})")


def read_report(log, spef):
    text = log.read_text(errors="replace")
    check_models(text, log)
    if spef:
        check_parasitics(text, log, spef)
    section = re.search(r"^POWER_BEGIN$(.*?)^POWER_END$", text, re.M | re.S)
    activity = re.search(r"^ACTIVITY_BEGIN$(.*?)^ACTIVITY_END$", text, re.M | re.S)
    if not section or not activity:
        raise CannotRun(f"no power or activity report in {log}")
    groups = {}
    for line in section.group(1).splitlines():
        match = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", line)
        if match:
            try:
                groups[match.group(1)] = float(match.group(5))
            except ValueError:
                continue
    missing = [name for name in (*STANDARD_GROUPS, *OTHER_GROUPS, "Total") if name not in groups]
    if missing:
        raise CannotRun(f"the power report in {log} lacks {', '.join(missing)}")
    parts = sum(groups[name] for name in (*STANDARD_GROUPS, *OTHER_GROUPS))
    if abs(parts - groups["Total"]) > 0.01 * max(groups["Total"], 1e-12):
        raise CannotRun(f"the power groups in {log} do not add up to the total")
    origins = {}
    for line in activity.group(1).splitlines():
        match = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if match:
            origins[match.group(1)] = int(match.group(2))
    pins = sum(origins.values())
    annotated = origins.get("saif", 0) / pins if pins else 0.0
    if annotated < MIN_ANNOTATED:
        raise CannotRun(f"the SAIF gives the activity of only {100 * annotated:.1f}% of the pins ({log})")
    return sum(groups[name] for name in STANDARD_GROUPS), groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("--netlist", help="default: the level's synthesized netlist")
    parser.add_argument("--spef", default="", help="parasitics of a routed netlist")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--build", help="default: build/LEVEL/checks/gate")
    parser.add_argument("--busy-periods", type=int, default=2,
                        help="sample periods of full load from the start of the busy window, 0 for all of it")
    parser.add_argument("--idle-window", choices=("idle", "busy"), default="idle",
                        help="busy measures the busy window as if it were idle, which must fail")
    parser.add_argument("--timeout", type=int, default=240, help="seconds for each workload run")
    parser.add_argument("--power-timeout", type=int, default=600,
                        help="seconds for each sta run, which a routed netlist's SPEF makes several times longer")
    args = parser.parse_args()
    level = level_of(parser, args)
    netlist = ROOT / (args.netlist or f"build/{level}/synth/{level}.v")

    try:
        need_tool("sta")
        build = ROOT / (args.build or f"build/{level}/checks/gate")
        model = gate_model(netlist, build, level)
        activity = build / "activity"
        activity.mkdir(parents=True, exist_ok=True)

        # Windows from the workload's own figures
        windows, _ = workload(model, activity / "workload.log", [], args.timeout)
        busy_from = windows["busy_start_ns"]
        busy_to = windows["busy_end_ns"]
        if args.busy_periods > 0:
            busy_to = min(busy_to, busy_from + int(args.busy_periods * SAMPLE_PERIOD_NS))
        idle_from, idle_to = windows["idle_start_ns"], windows["idle_end_ns"]
        if args.idle_window == "busy":
            idle_from, idle_to = busy_from, busy_to
            busy_from, busy_to = windows["busy_start_ns"], windows["busy_end_ns"]
            if args.busy_periods > 0:
                busy_from = busy_to - int(args.busy_periods * SAMPLE_PERIOD_NS)
        spans = {"busy": (busy_from, busy_to), "idle": (idle_from, idle_to)}
        if busy_from >= busy_to or idle_from >= idle_to:
            raise CannotRun(f"empty window: busy {busy_from}-{busy_to} ns, idle {idle_from}-{idle_to} ns")

        # Activity of each window, in a second run that must repeat the first
        for name in spans:
            (activity / f"{name}.saif").unlink(missing_ok=True)
        extra = [f"+activity_dir={activity}"]
        for name, (start, end) in spans.items():
            extra += [f"+{name}_from_ns={start}", f"+{name}_to_ns={end}"]
        traced_cycles = sum(end - start for start, end in spans.values()) / 12.5
        timeout = args.timeout + int(TRACED_SECONDS_PER_CYCLE * traced_cycles)
        traced, lines = workload(model, activity / "workload_traced.log", extra, timeout)
        if traced != windows:
            raise CannotRun("the traced workload run did not repeat the first run's windows")
        for name, (start, end) in spans.items():
            if f"HARNESS window {name} {start} {end}" not in lines:
                raise CannotRun(f"the {name} window was not recorded")
            fix_saif(activity / f"{name}.saif", start, end)

        # Power of each window, both sessions at once when CHECK_THREADS allows two
        results = {}
        batches = [list(spans)] if THREADS > 1 else [[name] for name in spans]
        for batch in batches:
            jobs = {name: power(name, activity / f"{name}.saif", args, level, netlist, build) for name in batch}
            for name, (job, log) in jobs.items():
                try:
                    code = job.wait(timeout=args.power_timeout)
                except subprocess.TimeoutExpired:
                    for other, _ in jobs.values():
                        other.kill()
                    raise CannotRun(f"sta ran past {args.power_timeout} s ({log})")
                if code != 0:
                    raise CannotRun(f"sta failed with exit {code} ({log})")
                results[name] = read_report(log, ROOT / args.spef if args.spef else None)
    except CannotRun as problem:
        return cannot_run(NAME, problem)

    busy = results["busy"][0]
    idle = results["idle"][0]
    if busy <= 0.0:
        return cannot_run(NAME, "full load shows no standard-cell power")
    for name, (total, groups) in results.items():
        start, end = spans[name]
        parts = ", ".join(f"{group} {1e3 * groups[group]:.3f}" for group in STANDARD_GROUPS)
        print(f"{name} window {start}-{end} ns: standard cells {1e3 * total:.3f} mW ({parts}), "
              f"macros {1e3 * groups['Macro']:.3f} mW left out")
    ratio = 100.0 * idle / busy
    periods = (spans["busy"][1] - spans["busy"][0]) / SAMPLE_PERIOD_NS
    setting = "tt_025C_1v80, " + ("with parasitics" if args.spef else "no parasitics")
    setting += f", full load over {periods:.1f} sample periods"
    return verdict(f"{NAME} of {level} {ratio:.1f}% (limit {LIMIT_PCT:.0f}%, {setting})", ratio <= LIMIT_PCT)


if __name__ == "__main__":
    sys.exit(main())
