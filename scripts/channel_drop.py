#!/usr/bin/env python3
"""Worst static IR drop of the cells in the edge channels under the south and over the north macro rows."""

import argparse
import csv
import re
import sys
from pathlib import Path

# the specification's static IR drop limit, per rail
LIMIT_PCT = 3.0


class CannotRun(Exception):
    """A file is missing or cannot be read."""


def read_text(path, what):
    if not Path(path).is_file():
        raise CannotRun(f"{what} {path} is missing")
    return Path(path).read_text()


def read_channels(path, lefs, design):
    text = read_text(path, "final DEF")
    named = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not named or named.group(1) != design:
        raise CannotRun(f"{path} holds the design {named.group(1) if named else 'of no name'}, not {design}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not units or not components or len(rows) < 2:
        raise CannotRun(f"{path} has no units, components or rows")
    dbu = float(units.group(1))
    rows = [(float(x) / dbu, float(y) / dbu) for x, y in rows]
    core_y0 = min(y for _, y in rows)
    heights = sorted({y for _, y in rows})
    core_y1 = max(heights) + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    sizes = {}
    for lef_path in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              read_text(lef_path, "macro LEF"), re.M | re.S):
            sizes[name] = (float(width), float(height))
    boxes = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (sky130_sram_\S+)(.*?);", components.group(1), re.M | re.S):
        place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        if not place or not halo or master not in sizes:
            raise CannotRun(f"cannot place macro {name} ({master})")
        x, y = (float(value) / dbu for value in place.groups())
        left, bottom, right, top = (float(value) / dbu for value in halo.groups())
        width, height = sizes[master]
        boxes.append((x - left, y - bottom, x + width + right, y + height + top))
    if not boxes:
        raise CannotRun(f"no macros in {path}")
    lowest = min(box[1] for box in boxes)
    highest = max(box[3] for box in boxes)
    south = [box for box in boxes if box[1] < lowest + 1.0]
    north = [box for box in boxes if box[3] > highest - 1.0]
    return {
        "south": (min(box[0] for box in south), core_y0, max(box[2] for box in south), lowest),
        "north": (min(box[0] for box in north), highest, max(box[2] for box in north), core_y1),
    }


def worst_drops(channels, ir_dir, supply):
    worst = {}
    for net, reference in (("VDD", supply), ("VSS", 0.0)):
        path = Path(ir_dir) / f"{net}.voltage.csv"
        if not path.is_file():
            raise CannotRun(f"IR analysis {path} is missing")
        counted = 0
        with open(path) as file:
            for number, row in enumerate(csv.DictReader(file), 2):
                try:
                    x, y = float(row["X location"]), float(row["Y location"])
                    drop = abs(reference - float(row["Voltage"]))
                    instance = row["Instance"]
                except (KeyError, TypeError, ValueError):
                    raise CannotRun(f"{path}, line {number}: cannot read the row")
                counted += 1
                regions = [name for name, (x0, y0, x1, y1) in channels.items() if x0 <= x <= x1 and y0 <= y <= y1]
                for name in regions + ["block"]:
                    key = (name, net)
                    if key not in worst or drop > worst[key][0]:
                        worst[key] = (drop, instance, x, y)
        if not counted:
            raise CannotRun(f"{path} has no rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("ir_dir", help="the signoff command's ir folder, with NET.voltage.csv")
    parser.add_argument("lefs", nargs="+", help="macro LEF files")
    parser.add_argument("--design", required=True, help="the level's top, which the DEF must hold")
    parser.add_argument("--supply", type=float, default=1.8, help="supply voltage of the analysis")
    args = parser.parse_args()

    try:
        channels = read_channels(args.def_file, args.lefs, args.design)
        worst = worst_drops(channels, args.ir_dir, args.supply)
        missing = [f"{name} {net}" for name in channels for net in ("VDD", "VSS") if (name, net) not in worst]
        if missing:
            raise CannotRun(f"no cell found in {', '.join(missing)}")
    except (CannotRun, OSError) as problem:
        print(f"channel drop of {args.design}: cannot run, {problem}: FAIL")
        return 2

    for name, (x0, y0, x1, y1) in channels.items():
        print(f"{name} channel: x = {x0:.2f} to {x1:.2f} um, y = {y0:.2f} to {y1:.2f} um")
    highest = 0.0
    for name in list(channels) + ["block"]:
        for net in ("VDD", "VSS"):
            drop, instance, x, y = worst[(name, net)]
            percent = 100 * drop / args.supply
            if name != "block":
                highest = max(highest, percent)
            print(f"{name} {net}: worst drop {1000 * drop:.2f} mV ({percent:.3f}%) at {instance} ({x:.1f}, {y:.1f})")
    passed = highest <= LIMIT_PCT
    print(f"channel drop of {args.design}: worst {highest:.3f}% in the edge channels (limit {LIMIT_PCT:.0f}% per rail): "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
