#!/usr/bin/env python3
"""Pin timing figures of a level's handed-off timing models, as the integration notes give them.

    python3 scripts/model_figures.py build/katsura_bf/handoff --design katsura_bf

For each corner of the func models: the clock insertion of clk_core and clk_cfg (earliest and latest rise), the
largest setup and hold of each input group over both data edges, and the earliest and latest clock-to-output of
each output group over both edges, read from the tables at the planned load (10 fF, 30 fF on det_*), with linear
interpolation between the table's points. Exits non-zero if a model, a group or an arc is missing or a line of a
timing group cannot be read.
"""
import argparse
import re
import sys
from pathlib import Path

GROUPS = {
    "in_*": (r"in_(valid|first|data\[\d+\])", "input", None),
    "det_ready": (r"det_ready", "input", None),
    "cfg_* inputs": (r"cfg_(req|write|addr\[\d+\]|wdata\[\d+\])", "input", None),
    "det_valid, det_record": (r"det_(valid|record\[\d+\])", "output", 0.030),
    "cfg_* outputs": (r"cfg_(ack|error|rdata\[\d+\])", "output", 0.010),
    "cfg_ack": (r"cfg_ack", "output", 0.010),
    "cfg_rdata": (r"cfg_rdata\[\d+\]", "output", 0.010),
}


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def parse(path):
    """pin name -> list of timing arcs {type, related, tables: {name: (index, values)}}"""
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise SystemExit(f"{path}: pin {name} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position - 1]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', table.group(3))
                values = re.search(r'values\("([^"]*)"\)', table.group(3))
                if values is None:
                    raise SystemExit(f"{path}: pin {name}: table {table.group(1)} has no values")
                tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            if kind is None or not tables:
                raise SystemExit(f"{path}: pin {name}: a timing group without a type or a table")
            arcs.append({"type": kind.group(1), "related": related.group(1) if related else None, "tables": tables})
        pins[name] = arcs
    if not pins:
        raise SystemExit(f"{path}: no pin found")
    return pins


def at(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values):
        raise SystemExit("a table's index and values differ in length")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])
    raise SystemExit(f"load {load} pF lies outside the table's index")


def figures(pins):
    result = {}
    for clock in ("clk_core", "clk_cfg"):
        arcs = pins.get(clock, [])
        low = [a["tables"]["cell_rise"][1][0] for a in arcs if a["type"] == "min_clock_tree_path"]
        high = [a["tables"]["cell_rise"][1][0] for a in arcs if a["type"] == "max_clock_tree_path"]
        if not low or not high:
            raise SystemExit(f"no clock tree path on {clock}")
        result[f"{clock} insertion"] = f"{min(low):.3f} to {max(high):.3f}"
    for group, (pattern, direction, load) in GROUPS.items():
        names = [name for name in pins if re.fullmatch(pattern, name)]
        if not names:
            raise SystemExit(f"no pin of group {group}")
        if direction == "input":
            setup, hold = [], []
            for name in names:
                for arc in pins[name]:
                    edge = [v for key in ("rise_constraint", "fall_constraint") if key in arc["tables"]
                            for v in arc["tables"][key][1]]
                    if arc["type"].startswith("setup"):
                        setup += edge
                    elif arc["type"].startswith("hold"):
                        hold += edge
            if not setup or not hold:
                raise SystemExit(f"group {group} has no setup or no hold arc")
            result[f"{group} setup, hold"] = f"{max(setup):.3f}, {max(hold):.3f}"
        else:
            delays = []
            for name in names:
                for arc in pins[name]:
                    if arc["type"] in ("rising_edge", "falling_edge"):
                        delays += [at(arc["tables"][key], load) for key in ("cell_rise", "cell_fall")
                                   if key in arc["tables"]]
            if not delays:
                raise SystemExit(f"group {group} has no clock-to-output arc")
            result[f"{group} clock-to-output at {load * 1000:.0f} fF"] = f"{min(delays):.3f} to {max(delays):.3f}"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("handoff")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", default="ss tt ff")
    args = parser.parse_args()
    for corner in args.corners.split():
        path = Path(args.handoff) / f"{args.design}.func.{corner}.lib"
        if not path.is_file():
            print(f"{path}: missing", file=sys.stderr)
            return 1
        for key, value in figures(parse(path)).items():
            print(f"{corner}  {key}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
