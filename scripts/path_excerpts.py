#!/usr/bin/env python3
"""Worst-path excerpts of a sign-off run, one line per path, for the run's record."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT_SCRIPT = ROOT / "scripts" / "port_paths.tcl"
MODES = ("func", "scan_shift")
SLOW = "ss_100C_1v60"
FAST = "ff_n40C_1v95"
WORST_COUNT = 5
STAGE_COUNT = 3
SLACK_TOLERANCE = 0.0001
PORT_GROUPS = (
    ("det_outputs", "det_valid, det_record[*]", "endpoint", re.compile(r"^(det_valid|det_record\[\d+\])$")),
    ("det_ready", "det_ready", "startpoint", re.compile(r"^det_ready$")),
    ("in_inputs", "in_valid, in_first, in_data[*]", "startpoint", re.compile(r"^(in_valid|in_first|in_data\[\d+\])$")),
)
CHECKS = {"max": "setup", "min": "hold"}


class CannotWrite(Exception):
    """An input is missing, a report can't be read or a timing session failed."""


@dataclass
class TimingPath:
    source: Path
    line: int
    startpoint: str = ""
    endpoint: str = ""
    group: str = ""
    path_type: str = ""
    slack: float = 0.0
    launch_latency: float | None = None
    capture_latency: float | None = None
    data_delay: float = 0.0
    cells: int = 0
    bounds: list = field(default_factory=list)
    stages: list = field(default_factory=list)


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotWrite(f"{what} {path} is missing or empty")
    return path


# Report rows
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_TIME = re.compile(r"^(library|clock gating|data check) (setup|hold|recovery|removal) time$")
OTHER_ROWS = ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
              "clock uncertainty", "clock reconvergence pessimism", "time borrowed from endpoint",
              "time given to startpoint")


def split_row(text, where):
    words = text.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    if count < 1:
        raise CannotWrite(f"unparsed line {where}: {text.strip()}")
    description = text.strip().split(None, count)[count] if count < len(words) else ""
    return [float(word) for word in words[:count]], description


def classify(description, where):
    if PIN_ROW.match(description):
        return "pin"
    if CLOCK_EDGE.match(description):
        return "edge"
    if re.match(r"^([\^v] )?input external delay$", description):
        return "input delay"
    if description == "output external delay":
        return "output delay"
    if description in ("max_delay", "min_delay"):
        return "bound"
    if CHECK_TIME.match(description):
        return "check"
    if description in OTHER_ROWS:
        return "other"
    raise CannotWrite(f"unparsed line {where}: {description}")


def short_cell(cell):
    sram = re.match(r"^sky130_sram_\w+_(\d+x\d+)_\d+$", cell)
    return f"sram_{sram.group(1)}" if sram else re.sub(r"^sky130_fd_sc_hd__", "", cell)


def launch_point(rows, path):
    """Index of the row where the data path starts, and the launch clock latency."""
    edge = next((row for row in rows if row[0] == "edge"), None)
    for at, (kind, numbers, description) in enumerate(rows):
        if kind == "input delay":
            reference = rows[at - 1] if at > 0 and rows[at - 1][0] == "pin" else None
            latency = reference[1][-1] - edge[1][-1] if edge and reference else None
            path.bounds.append(f"in {numbers[-2]:.3f}")
            return at + 1, numbers[-1], latency
    for at, (kind, numbers, description) in enumerate(rows):
        if kind != "pin":
            continue
        pin, cell = PIN_ROW.match(description).groups()
        if pin == path.startpoint and cell == "in":
            return at, rows[at - 1][1][-1] if at > 0 else 0.0, None
        if pin.rsplit("/", 1)[0] == path.startpoint:
            latency = numbers[-1] - edge[1][-1] if edge else None
            return at + 1, numbers[-1], latency
    raise CannotWrite(f"no launch point for {path.startpoint} in the path at {path.source}:{path.line}")


def summarize(path, arrival_rows, arrival, required_rows):
    start, launch_time, path.launch_latency = launch_point(arrival_rows, path)
    path.data_delay = arrival - launch_time
    stages = []
    for kind, numbers, description in arrival_rows[start:]:
        if kind != "pin":
            raise CannotWrite(f"unexpected '{description}' in the data path at {path.source}:{path.line}")
        pin, cell = PIN_ROW.match(description).groups()
        if len(numbers) == 5 and cell not in ("in", "out"):
            path.cells += 1
            stages.append((numbers[-2], f"{pin.rsplit('/', 1)[0]} {short_cell(cell)}"))
        elif len(numbers) == 5:
            stages.append((numbers[-2], f"{pin} port"))
        else:
            stages.append((numbers[-2], f"net to {pin}"))
    stages.sort(key=lambda stage: -stage[0])
    path.stages = [f"{label} {delay:.3f}" for delay, label in stages[:STAGE_COUNT]]

    edge = next((row for row in required_rows if row[0] == "edge"), None)
    last_pin = None
    for kind, numbers, description in required_rows:
        if kind == "pin":
            last_pin = numbers
        elif kind == "output delay":
            path.bounds.append(f"out {abs(numbers[-2]):.3f}")
        elif kind == "bound":
            path.bounds.append(f"{description} {numbers[-2]:.3f}")
        elif kind == "check":
            sign = -1 if path.path_type == "max" else 1
            check = CHECK_TIME.match(description).group(2)
            path.bounds.append(f"{check} {sign * numbers[-2]:.3f}")
    if edge and last_pin:
        path.capture_latency = last_pin[-1] - edge[1][-1]


def read_paths(report, path_type):
    """Every path of a report_checks -format full_clock_expanded report, in its order."""
    lines = need_file(report, "timing report").read_text(errors="replace").split("\n")
    paths = []
    at = 0

    def where(number):
        return f"{report}:{number + 1}"

    def header(number, key):
        match = re.match(rf"^{key}: (\S+)(?: \(.*\))?$", lines[number]) if number < len(lines) else None
        if not match:
            raise CannotWrite(f"expected '{key}:' at {where(number)}")
        number += 1
        if number < len(lines) and re.match(r"^\s+\(.*\)$", lines[number]):
            number += 1
        return match.group(1), number

    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        path = TimingPath(report, at + 1)
        path.startpoint, at = header(at, "Startpoint")
        path.endpoint, at = header(at, "Endpoint")
        group = re.match(r"^Path Group: (.+)$", lines[at]) if at < len(lines) else None
        kind = re.match(r"^Path Type: (max|min)$", lines[at + 1]) if at + 1 < len(lines) else None
        if not group or not kind:
            raise CannotWrite(f"expected the path group and type at {where(at)}")
        path.group, path.path_type = group.group(1), kind.group(1)
        if path.path_type != path_type:
            raise CannotWrite(f"a {path.path_type} path in a report of {path_type} paths at {where(at + 1)}")
        at += 2
        while at < len(lines) and not lines[at].strip():
            at += 1
        if at + 1 >= len(lines) or not re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", lines[at]) \
                or not re.match(r"^-+$", lines[at + 1]):
            raise CannotWrite(f"expected the column header at {where(at)}")
        at += 2

        # Arrival, then required time
        sections = []
        for closing in ("data arrival time", "data required time"):
            rows = []
            while True:
                if at >= len(lines):
                    raise CannotWrite(f"the path at {where(path.line - 1)} ends before its {closing}")
                if not lines[at].strip():
                    at += 1
                    continue
                numbers, description = split_row(lines[at], where(at))
                if description == closing:
                    sections.append((rows, numbers[-1]))
                    at += 1
                    break
                if len(numbers) < 2:
                    raise CannotWrite(f"unparsed line {where(at)}: {lines[at].strip()}")
                rows.append((classify(description, where(at)), numbers, description))
                at += 1

        # Summary and slack
        expected = (r"^-+$", r"data required time$", r"data arrival time$", r"^-+$",
                    r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
        for pattern in expected:
            if at >= len(lines) or not re.search(pattern, lines[at]):
                raise CannotWrite(f"the path at {where(path.line - 1)} ends before its slack ({where(at)})")
            at += 1
        path.slack = float(re.search(expected[-1], lines[at - 1]).group(1))
        (arrival_rows, arrival), (required_rows, _) = sections
        summarize(path, arrival_rows, arrival, required_rows)
        paths.append(path)
    if not paths:
        raise CannotWrite(f"no path in {report}")
    return paths


def group_worsts(paths):
    worst = {}
    for path in paths:
        if path.group not in worst or path.slack < worst[path.group].slack:
            worst[path.group] = path
    return worst


# Port sessions
def liberty_files(session_script):
    text = need_file(session_script, "sign-off session script").read_text(errors="replace")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    libs = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not libs:
        raise CannotWrite(f"no Liberty list in {session_script}")
    return [need_file(lib, "Liberty file") for lib in libs]


def session_inputs(run, out, mode, corner, side):
    timing = run / "timing" / mode / corner
    return {
        "PORT_LIBS": " ".join(str(lib) for lib in liberty_files(timing / "sta.tcl")),
        "PORT_DB": str(need_file(run / "layout" / "final.odb", "routed database")),
        "PORT_SPEF": str(need_file(run / "parasitics" / f"{corner}.spef", "SPEF")),
        "PORT_SDC": str(need_file(timing / "effective.sdc", "effective SDC")),
        "PORT_SIDE": side,
        "PORT_REPORTS": str(out / "ports" / mode / corner),
    }


def port_session(environment, label, timeout):
    reports = Path(environment["PORT_REPORTS"])
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    log = reports / "session.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(PORT_SCRIPT)]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                    env={**os.environ, **environment})
    except FileNotFoundError:
        raise CannotWrite("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CannotWrite(f"the port session of {label} ran past {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "PORT PATHS WRITTEN" not in text:
        raise CannotWrite(f"the port session of {label} failed with exit {result.returncode} (log {log})")

    # A warning on the SPEF or the SDC means that they don't fit the database.
    for name in ("PORT_SPEF", "PORT_SDC"):
        for line in text.split("\n"):
            if re.search(r"warning|error", line, re.I) and environment[name] in line:
                raise CannotWrite(f"the port session of {label} warned: {line.strip()} (log {log})")
    return reports


def hold_to_signoff(session, signoff, label):
    """The session's worst path of each group must be sign-off's, or its port paths are not the run's timing."""
    ours, theirs = group_worsts(session), group_worsts(signoff)
    if set(ours) != set(theirs):
        raise CannotWrite(f"{label}: the port session has the groups {sorted(ours)}, sign-off {sorted(theirs)}")
    for group, path in theirs.items():
        if abs(ours[group].slack - path.slack) > SLACK_TOLERANCE:
            raise CannotWrite(f"{label}: the port session's worst {group} slack is {ours[group].slack:+.4f} ns, "
                              f"sign-off's {path.slack:+.4f} ns")


def port_paths(reports, signoff):
    found = []
    for name, ports, end, pattern in PORT_GROUPS:
        paths = read_paths(reports / f"{name}.rpt", signoff[0].path_type)
        for path in paths:
            point = path.endpoint if end == "endpoint" else path.startpoint
            if not pattern.match(point):
                raise CannotWrite(f"{reports / name}.rpt holds a path at {point}, not at {ports}")
        worst = min(paths, key=lambda path: path.slack)
        same = any(path.startpoint == worst.startpoint and path.endpoint == worst.endpoint
                   and abs(path.slack - worst.slack) <= SLACK_TOLERANCE for path in signoff)
        found.append((ports, worst, "port STA, also sign-off" if same else "port STA"))
    return found


# Output
COLUMNS = ("", "source", "group", "slack", "startpoint", "endpoint", "cells", "data", "clock", "bounds", "largest stages")


def latency(value):
    return "-" if value is None else f"{value:.3f}"


def table_row(first, source, path):
    return [first, source, path.group, f"{path.slack:+.3f}", path.startpoint, path.endpoint, str(path.cells),
            f"{path.data_delay:.3f}", f"{latency(path.launch_latency)} / {latency(path.capture_latency)}",
            ", ".join(path.bounds), "; ".join(path.stages)]


def text_table(heading, header, rows):
    rows = [[header, *COLUMNS[1:]], *rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    lines = [heading]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def literal(value):
    return f"``{value}``" if re.search(r"[_*\[\]$`|]", value) else value


def rst_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for number, row in enumerate([[header, *COLUMNS[1:]], *rows]):
        for column, value in enumerate(row):
            if number and column == 0 and header == "ports":
                ports, check = value.rsplit(", ", 1)
                value = f"``{ports}``, {check}"
            elif number and column in (4, 5):
                value = literal(value)
            elif number and column == 10:
                value = "; ".join(literal(stage.rsplit(" ", 1)[0]) + " " + stage.rsplit(" ", 1)[1]
                                  for stage in value.split("; ")) if value else ""
            lines.append(f"   {'*' if column == 0 else ' '} - {value}".rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default=os.environ.get("LEVEL"),
                        help="katsura_bf or katsura_bf_h4 (default: the LEVEL environment variable)")
    parser.add_argument("--run", help="the output folder of signoff run (default: build/signoff/LEVEL)")
    parser.add_argument("--out", help="default: build/signoff/LEVEL.paths")
    parser.add_argument("--port-modes", default=",".join(MODES), help="modes whose port paths are timed")
    parser.add_argument("--jobs", type=int, default=4, help="port sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each port session")
    args = parser.parse_args()
    if not args.level:
        parser.error("name the level with --level or LEVEL")

    run = ROOT / (args.run or f"build/signoff/{args.level}")
    out = ROOT / (args.out or f"build/signoff/{args.level}.paths")
    text_file, rst_file = out / "excerpts.txt", out / "excerpts.rst"
    port_modes = [mode for mode in args.port_modes.split(",") if mode]
    try:
        out.mkdir(parents=True, exist_ok=True)
        for stale in (text_file, rst_file):
            stale.unlink(missing_ok=True)
        if not run.is_dir():
            raise CannotWrite(f"the sign-off output {run} is missing")
        try:
            top = json.loads(need_file(run / "report.json", "sign-off report").read_text()).get("top")
        except (ValueError, AttributeError):
            raise CannotWrite(f"cannot read {run / 'report.json'}")
        if top != args.level:
            raise CannotWrite(f"{run} is a sign-off run of {top}, not of {args.level}")
        if any(mode not in MODES for mode in port_modes):
            raise CannotWrite(f"unknown mode in --port-modes {args.port_modes}")

        # Sign-off's own reports
        signoff = {}
        for mode in MODES:
            for corner, side in ((SLOW, "max"), (FAST, "min")):
                report = run / "timing" / mode / corner / f"{CHECKS[side]}.rpt"
                signoff[mode, corner] = read_paths(report, side)

        # Port sessions, each held to sign-off's reports before its paths are used
        sessions = {(mode, corner, side): session_inputs(run, out, mode, corner, side)
                    for mode in port_modes for corner, side in ((SLOW, "max"), (FAST, "min"))}
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            jobs = {key: pool.submit(port_session, environment, f"{key[0]} {CHECKS[key[2]]} at {key[1]}", args.timeout)
                    for key, environment in sessions.items()}
            folders = {key: job.result() for key, job in jobs.items()}
        ports = {}
        for (mode, corner, side), reports in folders.items():
            label = f"{mode} {CHECKS[side]} at {corner}"
            hold_to_signoff(read_paths(reports / "groups.rpt", side), signoff[mode, corner], label)
            ports[mode, corner] = port_paths(reports, signoff[mode, corner])
    except CannotWrite as problem:
        print(f"path excerpts: cannot write them, {problem}", file=sys.stderr)
        return 1

    shown = run.relative_to(ROOT) if run.is_relative_to(ROOT) else run
    text = [f"Path excerpts of sign-off run {shown}, written by scripts/path_excerpts.py. Times in ns.",
            "",
            "Sources: 'sign-off' lines are taken from the run's timing/MODE/CORNER/setup.rpt or hold.rpt, which",
            "list the five worst paths of each path group. 'port STA' lines come from scripts/port_paths.tcl, an",
            "OpenROAD session on the run's Liberty files, layout/final.odb, parasitics/CORNER.spef and",
            "timing/MODE/CORNER/effective.sdc, set up as the run's sta.tcl. In each such session the worst path",
            "of every group matched the run's report. 'also sign-off' marks a port path that the report lists too.",
            "",
            "The five worst paths are taken over all path groups (clock groups, asynchronous, path delay).",
            "clock: launch / capture clock latency, at a port that of the pin its delay counts from",
            "('-' under set_max_delay -ignore_clock_latency).",
            "data: data path delay over its cells, the launching flop included. bounds: external or maximum delay",
            "and the library check time. largest stages: cell delay with the net into the cell.",
            ""]
    rst = [f".. Written by scripts/path_excerpts.py from sign-off run {shown}", "",
           "Worst paths from the run's setup and hold reports (the five worst over all path groups), and the worst path",
           "through each port group, timed by ``scripts/port_paths.tcl`` on the run's SPEF and effective SDC.",
           "The clock column gives the launch and capture clock latency. Times in ns.",
           ""]
    for mode in MODES:
        for corner, side in ((SLOW, "max"), (FAST, "min")):
            paths = sorted(signoff[mode, corner], key=lambda path: path.slack)
            report = f"timing/{mode}/{corner}/{CHECKS[side]}.rpt"
            worsts = ", ".join(f"{group} {path.slack:+.3f}" for group, path in
                               sorted(group_worsts(paths).items(), key=lambda item: item[1].slack))
            heading = f"{mode}, {CHECKS[side]} at {corner}, five worst over all groups ({report})"
            rows = [table_row(str(rank), "sign-off", path) for rank, path in enumerate(paths[:WORST_COUNT], 1)]
            text.append(text_table(f"{heading}\ngroup worsts: {worsts}", "rank", rows))
            rst.append(rst_table(heading.replace(report, f"``{report}``"), "rank", rows))
    for mode in port_modes:
        rows = []
        for corner, side in ((SLOW, "max"), (FAST, "min")):
            for ports_name, path, source in ports[mode, corner]:
                rows.append(table_row(f"{ports_name}, {CHECKS[side]}", source, path))
        heading = f"{mode}, port paths: setup at {SLOW}, hold at {FAST} (scripts/port_paths.tcl)"
        text.append(text_table(heading, "ports", rows))
        rst.append(rst_table(heading.replace("scripts/port_paths.tcl", "``scripts/port_paths.tcl``"), "ports", rows))
    text_file.write_text("\n".join(text))
    rst_file.write_text("\n".join(rst))
    print(f"path excerpts written: {text_file.relative_to(ROOT) if text_file.is_relative_to(ROOT) else text_file}, "
          f"{rst_file.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
