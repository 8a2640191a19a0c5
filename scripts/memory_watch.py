#!/usr/bin/env python3
"""Peak memory of every flow stage and sign-off check of the levels, sampled from /proc."""

import argparse
import csv
import os
import re
import signal
import statistics
import sys
import time
from dataclasses import dataclass
from datetime import datetime
from pathlib import Path

LEVELS = "katsura_bf katsura_bf_h4"
MACHINE = "machine"
NO_LEVEL = "none"
OTHER = "other"
SIGNOFF = "signoff"
KB_PER_GB = 1024 * 1024
STAMP = "%Y-%m-%dT%H:%M:%S"

# make targets that run a whole level, not one step of it
LEVEL_TARGETS = {"signoff", "signoff-level"}
MAKE_VALUE_OPTIONS = {"-C", "-f", "-I", "-o", "-W", "--directory", "--file", "--makefile", "--include-dir",
                      "--old-file", "--assume-old", "--new-file", "--assume-new", "--what-if"}


@dataclass
class Process:
    pid: int
    parent: int
    rss: int
    argv: list
    cwd: str
    stdout: str

    @property
    def command(self):
        return " ".join(self.argv)

    @property
    def program(self):
        return os.path.basename(self.argv[0]) if self.argv else ""


def read_link(path):
    try:
        return os.readlink(path)
    except OSError:
        return ""


def read_process(pid):
    # Any read can fail, because a process may end between two of them.
    try:
        status = Path(f"/proc/{pid}/status").read_text()
        argv = Path(f"/proc/{pid}/cmdline").read_bytes()
        fields = dict(line.split(":", 1) for line in status.splitlines() if ":" in line)
        parent = int(fields["PPid"])
        rss = int(fields["VmRSS"].split()[0]) if "VmRSS" in fields else 0
    except (OSError, KeyError, ValueError, IndexError):
        return None
    words = [word.decode(errors="replace") for word in argv.split(b"\0") if word]
    return Process(pid, parent, rss, words, read_link(f"/proc/{pid}/cwd"), read_link(f"/proc/{pid}/fd/1"))


def read_processes():
    processes = {}
    for name in os.listdir("/proc"):
        if name.isdigit():
            process = read_process(int(name))
            if process:
                processes[process.pid] = process
    return processes


def machine_memory():
    fields = {}
    for line in Path("/proc/meminfo").read_text().splitlines():
        name, value = line.split(":", 1)
        fields[name] = int(value.split()[0])
    return fields["MemTotal"], fields["MemTotal"] - fields["MemAvailable"]


class Attribution:
    def __init__(self, levels, tree=None):
        names = "|".join(re.escape(level) for level in sorted(levels, key=len, reverse=True))
        level = rf"({names})(?!\w)"
        folder = r"([^/\s'\"]+)/"
        self.check_path = re.compile(rf"build/signoff/{level}/{folder}")
        self.stage_path = re.compile(rf"build/{level}/{folder}")
        self.flow_script = re.compile(r"\bflow/(\w+)\.tcl\b")
        self.level_hints = [re.compile(pattern) for pattern in (
            rf"build/signoff/(?:all_)?{level}", rf"build/{level}/", rf"signoff/{level}\.toml",
            rf"\bLEVEL={level}", rf"signoff_all\.sh\s+{level}")]
        self.tree = tree

    def level(self, process):
        for text in (process.command, process.cwd, process.stdout):
            for pattern in self.level_hints:
                found = pattern.search(text)
                if found:
                    return found.group(1)
        return None

    # The signoff command runs each tool in its check's folder, or at least logs it there.
    def check(self, process):
        for text in (process.stdout, process.cwd + "/", process.command):
            found = self.check_path.search(text)
            if found:
                return found.group(2)
        return None

    def stage(self, process):
        found = self.stage_path.search(process.command) or self.stage_path.search(process.cwd + "/")
        if found:
            return found.group(2)
        found = self.flow_script.search(process.command)
        return found.group(1) if found else None

    @staticmethod
    def timed(process):
        if process.program != "time" or "-f" not in process.argv[:-1]:
            return None
        label = process.argv[process.argv.index("-f") + 1]
        return label.split(":")[0].strip() or None

    @staticmethod
    def target(process):
        if process.program not in ("make", "gmake"):
            return None
        words = iter(process.argv[1:])
        for word in words:
            if word in MAKE_VALUE_OPTIONS:
                next(words, None)
            elif word.startswith("-") or "=" in word or word.isdigit():
                continue
            elif word not in LEVEL_TARGETS:
                return word
        return None

    @staticmethod
    def signoff_run(process):
        words = process.argv
        return any(os.path.basename(word) == SIGNOFF and words[index + 1:index + 2] == ["run"]
                   for index, word in enumerate(words))

    def attribute(self, pid, processes, children):
        chain = []
        seen = set()
        while pid in processes and pid not in seen:
            seen.add(pid)
            chain.append(processes[pid])
            pid = processes[pid].parent
        if self.tree is not None and self.tree not in seen:
            return NO_LEVEL, OTHER
        level = next(filter(None, map(self.level, chain)), NO_LEVEL)

        # signoff command's tree
        for index, process in enumerate(chain):
            if self.signoff_run(process):
                checks = (self.check(below) for below in reversed(chain[:index]))
                return self.level(process) or level, next(filter(None, checks), SIGNOFF)

        # timed flow stage or own make target
        for index, process in enumerate(chain):
            step = self.timed(process) or self.target(process)
            if step is None and index == 0:
                # A recipe's shell waits on its timed command, so it is counted with that command.
                for child in children.get(process.pid, ()):
                    if self.timed(child):
                        return self.level(child) or level, self.timed(child)
            if step:
                return level, step

        # paths alone
        for process in chain:
            step = self.check(process) or self.stage(process)
            if step:
                return level, step
        return level, OTHER

    def measure(self):
        processes = read_processes()
        children = {}
        for process in processes.values():
            children.setdefault(process.parent, []).append(process)
        sums = {}
        for process in processes.values():
            if process.rss:
                key = self.attribute(process.pid, processes, children)
                sums[key] = sums.get(key, 0) + process.rss
        return sums


def clock(stamp, dated):
    return datetime.fromtimestamp(stamp).strftime("%Y-%m-%d %H:%M:%S" if dated else "%H:%M:%S")


def gigabytes(size):
    return f"{size / KB_PER_GB:.2f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


class Record:
    def __init__(self):
        self.stamps = []
        self.total = 0
        self.peaks = {}
        self.first = {}
        self.machine = None

    def add(self, stamp, used, sums):
        self.stamps.append(stamp)
        for key, size in sums.items():
            self.first.setdefault(key, stamp)
            if key not in self.peaks or size > self.peaks[key][0]:
                self.peaks[key] = (size, stamp)
        if self.machine is None or used > self.machine[0]:
            self.machine = (used, stamp, dict(sums))

    def order(self, key):
        level, step = key
        return level == NO_LEVEL, level, step == OTHER, self.first[key], step

    def summary(self):
        if not self.stamps:
            return "No memory samples were taken.\n"
        first, last = self.stamps[0], self.stamps[-1]
        dated = datetime.fromtimestamp(first).date() != datetime.fromtimestamp(last).date()
        gaps = [later - earlier for earlier, later in zip(self.stamps, self.stamps[1:])]
        interval = f"every {statistics.median(gaps):.0f} s" if gaps else "once"
        used, peak, sums = self.machine
        lines = [
            f"Resident memory of each step, summed over its processes and sampled {interval} from "
            f"{clock(first, True)} to {clock(last, dated)} ({len(self.stamps)} samples). The machine "
            f"peaked at {gigabytes(used)} GB in use of {gigabytes(self.total)} GB at {clock(peak, dated)}.",
            "",
        ]
        rows = [(level, step, gigabytes(self.peaks[level, step][0]), clock(self.peaks[level, step][1], dated))
                for level, step in sorted(self.peaks, key=self.order)]
        lines += list_table("Peak memory by step", ("level", "step", "peak GB", "time of peak"), rows)
        lines.append("")
        rows = [(level, step, gigabytes(size))
                for (level, step), size in sorted(sums.items(), key=lambda item: -item[1])]
        lines += list_table(f"Steps running at the machine's peak, {clock(peak, dated)}",
                            ("level", "step", "GB"), rows)
        return "\n".join(lines) + "\n"


def read_record(path):
    record = Record()
    stamp = used = None
    sums = {}
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream)
            if rows.fieldnames != ["time", "level", "step", "kB"]:
                sys.exit(f"memory_watch: {path} is not a memory record, its columns are not time, level, step, kB")
            for row in rows:
                moment = datetime.strptime(row["time"], STAMP).timestamp()
                size = int(row["kB"])
                if row["level"] != MACHINE:
                    sums[row["level"], row["step"]] = size
                elif row["step"] == "total":
                    record.total = size
                elif row["step"] == "used":
                    if stamp is not None:
                        record.add(stamp, used, sums)
                    stamp, used, sums = moment, size, {}
    except OSError as error:
        sys.exit(f"memory_watch: cannot read {path}: {error.strerror}")
    except (KeyError, ValueError, TypeError) as error:
        sys.exit(f"memory_watch: {path} is not a memory record: {error}")
    if stamp is not None:
        record.add(stamp, used, sums)
    return record


def open_for_writing(path):
    try:
        return open(path, "w", newline="")
    except OSError as error:
        sys.exit(f"memory_watch: cannot write {path}: {error.strerror}")


def watch(arguments):
    output = open_for_writing(arguments.out)
    summary = open_for_writing(arguments.summary) if arguments.summary else None
    writer = csv.writer(output)
    writer.writerow(("time", "level", "step", "kB"))
    attribution = Attribution(arguments.levels.replace(",", " ").split(), arguments.tree)
    stop_file = Path(arguments.stop) if arguments.stop else None
    parent = os.getppid()
    record = Record()

    stopping = False

    def stop(number, frame):
        nonlocal stopping
        stopping = True

    for number in (signal.SIGTERM, signal.SIGINT, signal.SIGHUP):
        signal.signal(number, stop)

    def finished():
        return stopping or os.getppid() != parent or (stop_file is not None and stop_file.exists())

    # sampling
    start = time.time()
    count = 0
    while True:
        stamp = time.time()
        total, used = machine_memory()
        sums = attribution.measure()
        moment = datetime.fromtimestamp(stamp).strftime(STAMP)
        writer.writerow((moment, MACHINE, "used", used))
        if count == 0:
            record.total = total
            writer.writerow((moment, MACHINE, "total", total))
        for (level, step), size in sorted(sums.items()):
            writer.writerow((moment, level, step, size))
        output.flush()
        record.add(stamp, used, sums)
        count += 1

        following = start + count * arguments.interval
        while not finished() and time.time() < following:
            time.sleep(min(0.25, max(0.0, following - time.time())))
        if finished():
            break

    if stop_file is not None:
        stop_file.unlink(missing_ok=True)
    output.close()
    text = record.summary()
    if summary:
        summary.write(text)
        summary.close()
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="CSV of the per-step sums at every sample")
    parser.add_argument("--summary", help="peak table in reStructuredText, written at the end (default: printed)")
    parser.add_argument("--stop", help="stop once this file exists")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--levels", default=LEVELS, help="level names, separated by spaces or commas")
    parser.add_argument("--tree", type=int, help="count only the processes below this pid; the rest is none/other")
    parser.add_argument("--summarize", metavar="CSV", help="print the peak table of a saved CSV and stop")
    arguments = parser.parse_args()

    if arguments.summarize:
        sys.stdout.write(read_record(arguments.summarize).summary())
        return
    if not arguments.out:
        parser.error("--out is needed unless --summarize is given")
    if arguments.interval <= 0:
        parser.error("--interval must be positive")
    watch(arguments)


if __name__ == "__main__":
    main()
