#!/usr/bin/env python3
"""Hand-off timing models against full timing of the handed-off netlist, parasitics and constraints."""

import argparse
import bisect
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_sim import ROOT, CannotRun, add_level, cannot_run, level_of, need_file, need_tool, run, verdict

NAME = "timing model"
# Both sides are OpenSTA on the same netlist and parasitics, so setup, hold and insertion differ only by the
# model's five decimals. Clock-to-output also goes through the model's table, which is interpolated between its
# load points and loads the output buffer with a lumped capacitance where full timing drives the extracted net.
CHECK_TOLERANCE = 0.002
OUTPUT_TOLERANCE = 0.005
# The trunk plan's latencies count the buf_2 that drives clk_core in the sign-off constraints and the slew it
# gives the root mux, about 0.09 ns at ss, which the model leaves out. They are rounded to 0.01 ns.
TRUNK_OFFSET = (0.04, 0.14)
TRUNK_CLOCK = "clk_core"
TRUNK_CORNER = "ss"
TRUNK_MODE = "func"

GROUPS = [
    ("in", re.compile(r"^in_")),
    ("det", re.compile(r"^det_")),
    ("cfg", re.compile(r"^cfg_")),
    ("scan", re.compile(r"^scan_(in|out|en|mode)\b")),
    ("reset", re.compile(r"^rst_")),
    ("clock", re.compile(r"^clk_")),
    ("supply", re.compile(r"^(VDD|VSS)$")),
]
# Groups that must have arcs in each mode. In shift the tester holds the functional ports.
REQUIRED = {"func": ("in", "det", "cfg", "scan"), "scan_shift": ("scan",)}
KINDS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
         "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
         "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
         "min_clock_tree_path": ("min_insertion", None), "max_clock_tree_path": ("max_insertion", None)}
TIMEOUT = 1800


class Mismatch(Exception):
    """A view that disagrees with the hand-off's rules before any timing is compared."""


# Liberty
TOKEN = re.compile(r'[ \t\r]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|(\n)|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Tokens:
    def __init__(self, text, path):
        self.items, position = [], 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip():
                    raise CannotRun(f"{path}: cannot read the model at character {position}")
                break
            position = match.end()
            comment, string, joint, newline, mark, word = match.groups()
            if newline:
                self.items.append("\n")
            elif not comment and not joint:
                self.items.append(string if string is not None else mark if mark is not None else word)
        self.position = 0

    def next(self, newlines=False):
        while self.position < len(self.items):
            token = self.items[self.position]
            self.position += 1
            if newlines or token != "\n":
                return token
        return None


def parse_group(stream, path):
    """Statements of one group: (name, arguments, children) for groups and complex attributes, (name, value)
    for simple attributes, whose semicolon may be left out at the end of a line."""
    statements = []
    while True:
        name = stream.next()
        if name is None or name == "}":
            return statements
        mark = stream.next()
        if mark == ":":
            value = []
            while (token := stream.next(newlines=True)) not in (";", "\n", None):
                value.append(token)
            statements.append((name, " ".join(value).strip('"')))
        elif mark == "(":
            arguments = []
            while (token := stream.next()) != ")":
                if token is None:
                    raise CannotRun(f"{path}: unclosed arguments of {name}")
                if token != ",":
                    arguments.append(token.strip('"'))
            after = stream.next()
            if after == "{":
                statements.append((name, arguments, parse_group(stream, path)))
            else:
                statements.append((name, arguments, None))
                if after not in (";", None):
                    stream.position -= 1
        else:
            raise CannotRun(f"{path}: cannot read the statement at '{name} {mark}'")


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def read_model(path, design):
    statements = parse_group(Tokens(need_file(path, "timing model").read_text(), path), path)
    if len(statements) != 1 or statements[0][0] != "library" or statements[0][2] is None:
        raise CannotRun(f"{path} holds no library group")
    cells = [item for item in statements[0][2] if item[0] == "cell" and len(item) == 3]
    if len(cells) != 1 or cells[0][1] != [design]:
        raise CannotRun(f"{path} must hold exactly the cell {design}")
    ports, arcs = {}, {}

    def read_pin(name, body):
        attributes = {item[0]: item[1] for item in body if len(item) == 2}
        if "direction" not in attributes or "capacitance" not in attributes:
            raise CannotRun(f"{path}: pin {name} has no direction or capacitance")
        ports[name] = (attributes["direction"], float(attributes["capacitance"]))
        for timing in (item for item in body if item[0] == "timing" and len(item) == 3):
            attributes = {item[0]: item[1] for item in timing[2] if len(item) == 2}
            kind = KINDS.get(attributes.get("timing_type"))
            if kind is None:
                raise CannotRun(f"{path}: pin {name} has an arc of type {attributes.get('timing_type')}, "
                                f"which this check cannot compare")
            related = attributes.get("related_pin", name)
            for table in (item for item in timing[2] if len(item) == 3 and item[2] is not None):
                values = [numbers(" ".join(item[1])) for item in table[2] if item[0] == "values" and len(item) == 3]
                index = [numbers(" ".join(item[1])) for item in table[2] if item[0] == "index_1" and len(item) == 3]
                if len(values) != 1 or not values[0]:
                    raise CannotRun(f"{path}: pin {name} has a table without values")
                label = table[0]
                if kind[0] in ("setup", "hold"):
                    if label not in ("rise_constraint", "fall_constraint") or len(values[0]) != 1:
                        raise CannotRun(f"{path}: pin {name} has a {label} table this check cannot read")
                    key = (name, related, kind[1], kind[0], label.split("_")[0])
                    arcs[key] = values[0][0]
                elif kind[0] == "output":
                    if label in ("rise_transition", "fall_transition"):
                        continue
                    if label not in ("cell_rise", "cell_fall") or len(index) != 1 or len(index[0]) != len(values[0]):
                        raise CannotRun(f"{path}: pin {name} has a {label} table this check cannot read")
                    arcs[(name, related, kind[1], "output", label.split("_")[1])] = (index[0], values[0])
                else:
                    if label not in ("cell_rise", "cell_fall") or len(values[0]) != 1:
                        raise CannotRun(f"{path}: clock pin {name} has a {label} table this check cannot read")
                    arcs[(name, name, None, kind[0], label.split("_")[1])] = values[0][0]

    for item in cells[0][2]:
        if item[0] == "pin" and len(item) == 3:
            read_pin(item[1][0], item[2])
        elif item[0] == "bus" and len(item) == 3:
            for member in item[2]:
                if member[0] == "pin" and len(member) == 3:
                    read_pin(member[1][0], member[2])
    if not ports:
        raise CannotRun(f"{path} has no pins")
    nominal = {item[0]: item[1] for item in statements[0][2] if len(item) == 2 and item[0].startswith("nom_")}
    return ports, arcs, nominal


def corner_of(liberty):
    """Nominal voltage and temperature of a standard-cell Liberty, from its header."""
    nominal = {}
    with open(need_file(liberty, "standard-cell Liberty")) as file:
        for number, line in enumerate(file):
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                nominal[match.group(1)] = float(match.group(2))
            if len(nominal) == 2 or number > 1000:
                break
    if len(nominal) != 2:
        raise CannotRun(f"{liberty} names no nominal voltage and temperature")
    return nominal


def interpolate(table, load):
    index, values = table
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = bisect.bisect_right(index, load) - 1
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


# Full timing
def block_timing(views, design, mode, corner, liberty, macro_libs, constraints, build):
    out = build / f"{mode}.{corner}.txt"
    environment = {
        "DESIGN": design, "TIMING_OUT": str(out), "TIMING_LIBERTY": str(need_file(liberty, f"{corner} Liberty")),
        "MACRO_LIBS": " ".join(str(need_file(lib, "SRAM Liberty")) for lib in macro_libs),
        "TIMING_NETLIST": str(need_file(views / f"{design}.v", "netlist")),
        "TIMING_SPEF": str(need_file(views / f"{design}.{corner}.spef", f"{corner} parasitics")),
        "TIMING_SDC": str(need_file(views / f"{design}.{mode}.sdc", f"{mode} constraints")),
        "TIMING_LOADS": str(need_file(constraints / f"{mode}.sdc", f"{mode} sign-off constraints")),
    }
    script = build / f"{mode}.{corner}.tcl"
    script.write_text("".join(f"set ::env({key}) {{{value}}}\n" for key, value in environment.items())
                      + f"source {ROOT / 'checks' / 'timing_model.tcl'}\n")
    out.unlink(missing_ok=True)
    if re.search(r"^\s*set_(driving_cell|load)\b", Path(environment["TIMING_SDC"]).read_text(), re.M):
        raise Mismatch(f"{environment['TIMING_SDC']} drives or loads ports, which the model must not count")
    code, log = run(["sta", "-no_splash", "-exit", str(script)], build / f"{mode}.{corner}.log", TIMEOUT)
    if code != 0 or not out.is_file():
        raise CannotRun(f"sta stopped in {mode} at {corner} (exit {code}, log {build / f'{mode}.{corner}.log'})")
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if errors:
        raise CannotRun(f"sta reported '{errors[0]}' in {mode} at {corner}")
    return read_block(out.read_text(), out)


def read_block(text, path):
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is incomplete")
    ports, loads, checks, outputs, unannotated = {}, {}, {}, {}, None
    latency_from = None
    for number, line in enumerate(lines[:-1]):
        words = line.split()
        try:
            if words[0] == "clock_latency_report":
                latency_from = number + 1
                break
            if words[0] == "port" and len(words) == 3:
                ports[words[1]] = words[2]
            elif words[0] == "load" and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif words[0] == "annotation" and len(words) == 3:
                unannotated = (int(words[1]), int(words[2]))
            elif words[0] == "unannotated" and len(words) == 2:
                continue
            elif words[0] == "check" and len(words) == 8:
                key = tuple(words[1:6])
                value = float(words[6])
                if key not in checks or value > checks[key][0]:
                    checks[key] = (value, words[7])
            elif words[0] == "output" and len(words) == 6:
                key = (words[1], words[2], words[3], "output", words[4])
                outputs[key] = max(outputs.get(key, float("-inf")), float(words[5]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun(f"{path}, line {number + 1}: cannot read '{line}'")
    if latency_from is None or unannotated is None:
        raise CannotRun(f"{path} has no clock latency or annotation section")
    return {"ports": ports, "loads": loads, "checks": checks, "outputs": outputs, "unannotated": unannotated,
            "latency": read_latency(lines[latency_from:-1], path)}


def read_latency(lines, path):
    """{(clock, min_insertion|max_insertion, rise|fall): ns} from report_clock_latency."""
    found, clock, edge = {}, None, None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("-") or words == ["min", "max"]:
            continue
        if words[0] == "Clock" and len(words) == 2:
            clock = words[1]
        elif len(words) == 3 and words[1] == "->" and words[0] in ("rise", "fall"):
            edge = words[0]
        elif words[-1] == "latency" and words[-2] == "source":
            continue
        elif words[:2] == ["network", "latency"] or words[1:3] == ["network", "latency"]:
            continue
        elif len(words) == 3 and words[2] == "latency" and clock and edge:
            found[(clock, "min_insertion", edge)] = float(words[0])
            found[(clock, "max_insertion", edge)] = float(words[1])
        elif len(words) == 2 and words[1] == "skew":
            continue
        else:
            raise CannotRun(f"{path}: cannot read the clock latency line '{line}'")
    if not found:
        raise CannotRun(f"{path}: the clock latency report is empty")
    return found


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return None


def trunk_rows(path):
    rows = {}
    for line in need_file(path, "trunk plan").read_text().splitlines():
        words = line.split()
        if words and words[0] == "All" and len(words) == 8:
            try:
                rows["All"] = [float(value) for value in words[4:7]]
            except ValueError:
                raise CannotRun(f"{path}: cannot read the All row '{line}'")
    if "All" not in rows:
        raise CannotRun(f"{path} has no All row with measured latencies")
    return rows["All"]


def compare(design, mode, corner, model_path, liberty, block, report):
    ports, arcs, nominal = read_model(model_path, design)
    misses = []
    for key, value in corner_of(liberty).items():
        if key not in nominal:
            raise CannotRun(f"{model_path} names no {key}")
        try:
            written = float(nominal[key])
        except ValueError:
            raise CannotRun(f"{model_path}: cannot read {key} '{nominal[key]}'")
        if abs(written - value) > 1e-6:
            misses.append(f"the model's {key} is {nominal.get(key)}, the corner's Liberty has {value}")
    if block["unannotated"][1]:
        misses.append(f"{block['unannotated'][1]} loaded drivers have no parasitics")
    signals = {port for port in ports if group_of(port) != "supply"}
    if signals != set(block["ports"]):
        only_model = sorted(signals - set(block["ports"]))
        only_block = sorted(set(block["ports"]) - signals)
        misses.append(f"ports differ: model only {only_model[:5]}, netlist only {only_block[:5]}")
    for port in ports:
        if group_of(port) is None:
            misses.append(f"port {port} belongs to no group")

    expected = {}
    for key, (value, endpoint) in block["checks"].items():
        expected[key] = (value, CHECK_TOLERANCE, endpoint)
    for key, value in block["outputs"].items():
        expected[key] = (value, OUTPUT_TOLERANCE, None)
    for (clock, kind, edge), value in block["latency"].items():
        expected[(clock, clock, None, kind, edge)] = (value, CHECK_TOLERANCE, None)

    groups = {name: {"arcs": 0, "worst": None, "where": ""} for name, _ in GROUPS}
    for key in sorted(set(arcs) | set(expected), key=str):
        port, related, edge, kind, rf = key
        group = groups.get(group_of(port))
        label = f"{kind} {rf} of {port} against {related}" + (f" {edge}" if edge else "")
        if key not in arcs:
            misses.append(f"{label} is {expected[key][0]:.3f} ns in full timing but missing from the model")
            continue
        if key not in expected:
            misses.append(f"{label} is in the model but has no path in full timing")
            continue
        value, tolerance, endpoint = expected[key]
        if kind == "output":
            load = block["loads"].get(port)
            if load is None:
                misses.append(f"no load was read for {port}")
                continue
            # The pin's capacitance stands for the block's own net, which the table counts in its load.
            modelled = interpolate(arcs[key], ports[port][1] + load)
        else:
            modelled = arcs[key]
        difference = modelled - value
        if group is not None:
            group["arcs"] += 1
            if group["worst"] is None or abs(difference) > abs(group["worst"]):
                group["worst"], group["where"] = difference, label
        if abs(difference) > tolerance:
            where = f", worst endpoint {endpoint}" if endpoint else ""
            misses.append(f"{label}: model {modelled:.4f} ns, full timing {value:.4f} ns{where}")

    for name, _ in GROUPS:
        figures = groups[name]
        if figures["arcs"] == 0:
            if name in REQUIRED[mode]:
                misses.append(f"group {name} has no arcs")
            continue
        report.append(f"{mode + ' ' + corner:<14} {name:<6} {figures['arcs']:4d} arcs, largest difference "
                      f"{figures['worst'] * 1000:+.1f} ps ({figures['where']})")
    return misses, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--modes", default="func scan_shift")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=standard-cell Liberty")
    parser.add_argument("--macro-liberty", default="", help="SRAM Liberty files")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the sign-off SDC files")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    level = level_of(parser, args)

    views, build = Path(args.views), Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    report, misses = [], []
    try:
        need_tool("sta")
        libraries = dict(item.split("=", 1) for item in args.liberty)
        corners, modes = args.corners.split(), args.modes.split()
        for corner in corners:
            if corner not in libraries:
                raise CannotRun(f"no Liberty named for corner {corner}")
        for mode in modes:
            if mode not in REQUIRED:
                raise CannotRun(f"no port groups are required for mode {mode}")
        runs = [(mode, corner) for mode in modes for corner in corners]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            def timing(item):
                mode, corner = item
                return block_timing(views, level, mode, corner, libraries[corner], args.macro_liberty.split(),
                                    Path(args.constraints), build)

            results = list(pool.map(timing, runs))
        models = {}
        for (mode, corner), block in zip(runs, results):
            found, arcs = compare(level, mode, corner, views / f"{level}.{mode}.{corner}.lib", libraries[corner],
                                  block, report)
            misses += [f"{mode} {corner}: {miss}" for miss in found]
            models[(mode, corner)] = arcs

        if (TRUNK_MODE, TRUNK_CORNER) in models:
            mean, low, high = trunk_rows(views / "trunk_plan.rst")
            report.append(f"{'trunk plan':<14} {TRUNK_CLOCK} at {TRUNK_CORNER}: mean {mean:.2f} ns, "
                          f"{low:.2f} to {high:.2f} ns")
            arcs = models[(TRUNK_MODE, TRUNK_CORNER)]
            for kind, measured in (("min_insertion", low), ("max_insertion", high)):
                key = (TRUNK_CLOCK, TRUNK_CLOCK, None, kind, "rise")
                if key not in arcs:
                    misses.append(f"the {TRUNK_CORNER} model has no {kind} of {TRUNK_CLOCK}")
                    continue
                offset = measured - arcs[key]
                report.append(f"{'trunk plan':<14} {kind.split('_')[0]} insertion: model {arcs[key]:.3f} ns, "
                              f"plan {measured:.2f} ns, plan less model {offset:+.3f} ns")
                if not TRUNK_OFFSET[0] <= offset <= TRUNK_OFFSET[1]:
                    misses.append(f"{kind} of {TRUNK_CLOCK} at {TRUNK_CORNER}: model {arcs[key]:.3f} ns against "
                                  f"{measured:.2f} ns in the trunk plan, outside {TRUNK_OFFSET[0]:+.2f} to "
                                  f"{TRUNK_OFFSET[1]:+.2f} ns")
    except CannotRun as reason:
        return cannot_run(NAME, reason)
    except Mismatch as reason:
        print(f"FAIL {reason}")
        return verdict(NAME, False)

    print("\n".join(report))
    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if len(misses) > 40:
        print(f"FAIL and {len(misses) - 40} more")
    return verdict(f"{NAME} of {level}: {len(runs)} models against full timing, "
                   f"tolerance {CHECK_TOLERANCE * 1000:.0f} ps on checks and insertion, "
                   f"{OUTPUT_TOLERANCE * 1000:.0f} ps on clock-to-output", not misses)


if __name__ == "__main__":
    sys.exit(main())
