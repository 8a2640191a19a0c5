#!/usr/bin/env python3
"""Memory gate of make signoff: a step starts only when its measured peak fits under the machine's limit.

Each level's flow, its signoff command and each of its own checks is a step. A step's budget is its
peak in a memory record written by scripts/memory_watch.py (the "Peak memory by step" table):

* flow: the two largest peaks of the level's flow stages, since a level's stages run one after
  another except the two placement timing reports;
* signoff: the signoff command's own peak (step "signoff") plus the SIGNOFF_JOBS largest peaks of its
  checks, since it runs that many checks at a time;
* any other step: its own peak.

Each peak is the largest that the step had at any level in any of the records given (MEMORY_RECORD
may name several).
The limit is LIMIT (default 0.8) of the machine's memory, read from /proc/meminfo, less what was in
use when the gate was opened (make signoff opens it before the levels start). Steps wait in the order
in which they asked; a later step may pass a waiting one only if it fits beside what runs. A step whose
budget alone exceeds the limit runs only when nothing else does. A step with no peak in the record, or
a record that cannot be read, stops the gate with an error: the gate never guesses a budget.

    memory_gate.py open   --gate DIR [--limit 0.8 | --limit-gb GB (tests only)]
    memory_gate.py plan   --gate DIR --record RST --levels "A B" --jobs J [--own "check-x ..."]
    memory_gate.py run    --gate DIR --record RST --level A --step STEP [--jobs J] -- COMMAND ...
"""
import argparse
import fcntl
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KB_PER_GB = 1024 * 1024
POLL_SECONDS = 5.0
FLOW_MAKEFILES = ("flow/flow.mk", "flow/backend.mk")


def fail(message):
    sys.exit(f"memory_gate: {message}")


def meminfo():
    fields = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        name, value = line.split(":", 1)
        fields[name] = int(value.split()[0])
    return fields["MemTotal"] / KB_PER_GB, (fields["MemTotal"] - fields["MemAvailable"]) / KB_PER_GB


def read_records(paths):
    """{(level, step): GB}, the largest over the records (MEMORY_RECORD may list several, separated by spaces)."""
    peaks = {}
    names = paths.split()
    if not names:
        fail("no memory record given")
    for path in names:
        for key, size in read_peaks(path).items():
            peaks[key] = max(size, peaks.get(key, 0.0))
    return peaks


def read_peaks(path):
    """{(level, step): GB} from the first table of a memory record."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the memory record {path}: {error.strerror}")
    start = text.find(".. list-table:: Peak memory by step")
    if start < 0:
        fail(f"{path} has no 'Peak memory by step' table")
    end = text.find(".. list-table::", start + 1)
    table = text[start:end if end > 0 else len(text)]
    rows = re.findall(r"^\s+\* - (.+)\n\s+- (.+)\n\s+- (.+)\n\s+- (.+)$", table, re.M)
    if len(rows) < 2 or rows[0] != ("level", "step", "peak GB", "time of peak"):
        fail(f"{path}: the peak table has no header or no rows")
    peaks = {}
    for level, step, size, _ in rows[1:]:
        try:
            peaks[level.strip(), step.strip()] = float(size)
        except ValueError:
            fail(f"{path}: unreadable peak '{size}' for {level} {step}")
    return peaks


def flow_stage_patterns():
    """Labels that the flow's makefiles give their timed stages; a shell variable matches any word."""
    patterns = []
    for name in FLOW_MAKEFILES:
        try:
            text = Path(name).read_text()
        except OSError as error:
            fail(f"cannot read {name}: {error.strerror}")
        for label in re.findall(r"\$\(call timed,([^)]+)\)", text):
            words = [r"\S+" if word.startswith("$") else re.escape(word) for word in label.split()]
            patterns.append(re.compile(r"\s".join(words) + r"$"))
    if not patterns:
        fail("no timed stage found in " + ", ".join(FLOW_MAKEFILES))
    return patterns


def budget(peaks, level, step, jobs, own):
    if not any(where == level for where, _ in peaks):
        fail(f"the memory record has no step of level {level}")
    # A step's peak is the largest that any level had in any listed record: the levels differ by a few
    # percent, and a step's peak follows what ran before it (the stop-restart check built the gate-level
    # simulation itself, 9.15 GB, once the idle-power check moved after the signoff command).
    steps = {}
    for (_, name), size in peaks.items():
        steps[name] = max(size, steps.get(name, 0.0))
    stages = flow_stage_patterns()
    is_stage = lambda name: any(pattern.match(name) for pattern in stages)
    if step == "flow":
        sizes = sorted((size for name, size in steps.items() if is_stage(name)), reverse=True)
        if not sizes:
            fail(f"the memory record has no flow stage of level {level}")
        return sum(sizes[:2]), f"the two largest flow stages ({', '.join(f'{s:.2f}' for s in sizes[:2])} GB)"
    if step == "signoff":
        if "signoff" not in steps:
            fail(f"the memory record has no peak of the signoff command itself at level {level}")
        checks = sorted(((size, name) for name, size in steps.items()
                         if name not in own and name not in ("signoff", "other") and not is_stage(name)),
                        reverse=True)[:jobs]
        if len(checks) < jobs:
            fail(f"the memory record has fewer than {jobs} signoff checks at level {level}")
        return steps["signoff"] + sum(size for size, _ in checks), (
            f"the command {steps['signoff']:.2f} GB and its {jobs} largest checks "
            + ", ".join(f"{name} {size:.2f}" for size, name in checks))
    if step not in steps:
        fail(f"the memory record has no peak of step {step}")
    return steps[step], "its largest peak"


class Gate:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.state = self.folder / "state.json"
        self.lock_path = self.folder / "lock"

    def __enter__(self):
        if not self.state.exists():
            fail(f"the gate {self.folder} is not open (memory_gate.py open)")
        self.lock = open(self.lock_path, "a")
        fcntl.flock(self.lock, fcntl.LOCK_EX)
        self.data = json.loads(self.state.read_text())
        return self

    def __exit__(self, *exc):
        self.state.write_text(json.dumps(self.data, indent=1))
        fcntl.flock(self.lock, fcntl.LOCK_UN)
        self.lock.close()

    def prune(self):
        for key in ("running", "waiting"):
            self.data[key] = [entry for entry in self.data[key] if alive(entry["pid"])]


def alive(pid):
    try:
        os.kill(pid, 0)
        return True
    except ProcessLookupError:
        return False
    except PermissionError:
        return True


def log(gate, text):
    with open(Path(gate) / "gate.log", "a") as stream:
        stream.write(time.strftime("%H:%M:%S ") + text + "\n")


def command_open(arguments):
    total, used = meminfo()
    folder = Path(arguments.gate)
    folder.mkdir(parents=True, exist_ok=True)
    limit = arguments.limit * total - used if arguments.limit_gb is None else arguments.limit_gb
    state = {"total_gb": total, "in_use_gb": used, "fraction": arguments.limit, "limit_gb": limit,
             "running": [], "waiting": [], "next": 0}
    (folder / "state.json").write_text(json.dumps(state, indent=1))
    (folder / "gate.log").write_text("")
    if arguments.limit_gb is None:
        text = f"{limit:.2f} GB for the gated steps ({arguments.limit:.0%} of {total:.2f} GB, less {used:.2f} GB in use)"
    else:
        text = f"{limit:.2f} GB for the gated steps, as given (a test); the machine has {total:.2f} GB"
    log(folder, "open: " + text)
    print("memory gate: " + text)


def command_plan(arguments):
    peaks = read_records(arguments.record)
    own = set(arguments.own.split())
    with Gate(arguments.gate) as gate:
        limit = gate.data["limit_gb"]
    print(f"memory gate: limit {limit:.2f} GB; budgets from {arguments.record}")
    for level in arguments.levels.split():
        for step in ["flow", "signoff", *sorted(own)]:
            size, why = budget(peaks, level, step, arguments.jobs, own)
            print(f"  {level:14s} {step:20s} {size:6.2f} GB  {why}")


def command_run(arguments):
    if not arguments.command:
        fail("no command to run")
    peaks = read_records(arguments.record)
    size, why = budget(peaks, arguments.level, arguments.step, arguments.jobs, set(arguments.own.split()))
    me = os.getpid()
    with Gate(arguments.gate) as gate:
        ticket = gate.data["next"]
        gate.data["next"] += 1
        entry = {"ticket": ticket, "pid": me, "level": arguments.level, "step": arguments.step, "gb": size}
        gate.data["waiting"].append(entry)
        limit = gate.data["limit_gb"]
    log(arguments.gate, f"ask   {arguments.level} {arguments.step} {size:.2f} GB ({why})")
    asked = time.time()
    while True:
        with gate:
            gate.prune()
            running = sum(item["gb"] for item in gate.data["running"])
            earlier = [item for item in gate.data["waiting"] if item["ticket"] < ticket]
            fits = running + size <= limit + 1e-9
            # a waiting step that fits beside what runs goes first; a step larger than the limit runs alone
            ahead = any(running + item["gb"] <= limit + 1e-9 for item in earlier)
            admitted = (fits and not ahead) or (not gate.data["running"] and not earlier)
            if admitted:
                gate.data["waiting"] = [item for item in gate.data["waiting"] if item["ticket"] != ticket]
                gate.data["running"].append(entry)
                now = running + size
        if admitted:
            break
        time.sleep(POLL_SECONDS)
    log(arguments.gate, f"start {arguments.level} {arguments.step} {size:.2f} GB after {time.time() - asked:.0f} s; "
        f"{now:.2f} of {limit:.2f} GB budgeted" + ("; alone, over the limit" if size > limit else ""))
    try:
        status = subprocess.call(arguments.command)
    finally:
        with gate:
            gate.data["running"] = [item for item in gate.data["running"] if item["ticket"] != ticket]
        log(arguments.gate, f"end   {arguments.level} {arguments.step}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="action", required=True)
    opening = sub.add_parser("open")
    opening.add_argument("--gate", required=True)
    opening.add_argument("--limit", type=float, default=0.8)
    opening.add_argument("--limit-gb", type=float, help="a fixed limit, for the gate's own test")
    for name in ("plan", "run"):
        one = sub.add_parser(name)
        one.add_argument("--gate", required=True)
        one.add_argument("--record", required=True)
        one.add_argument("--jobs", type=int, default=4)
        one.add_argument("--own", default="", help="the own checks' step names, which are no signoff checks")
    sub.choices["plan"].add_argument("--levels", required=True)
    run = sub.choices["run"]
    run.add_argument("--level", required=True)
    run.add_argument("--step", required=True)
    run.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.action == "open":
        if not 0 < arguments.limit <= 1:
            parser.error("--limit is a fraction of the machine's memory")
        command_open(arguments)
    elif arguments.action == "plan":
        command_plan(arguments)
    else:
        if arguments.command[:1] == ["--"]:
            arguments.command = arguments.command[1:]
        sys.exit(command_run(arguments))


if __name__ == "__main__":
    main()
