#!/usr/bin/env python3
"""Worst static IR drop of the cells in the edge channels under the south and over the north macro rows."""

import argparse
import csv
import re
import sys


def read_channels(path, lefs):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / dbu, float(y) / dbu) for x, y in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    core_y0 = min(y for _, y in rows)
    heights = sorted({y for _, y in rows})
    core_y1 = max(heights) + min(upper - lower for lower, upper in zip(heights, heights[1:]))
    sizes = {}
    for lef_path in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef_path).read(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    boxes = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (sky130_sram_\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        if not place or not halo or master not in sizes:
            raise SystemExit(f"channel drop: cannot place macro {name} ({master})")
        x, y = (float(value) / dbu for value in place.groups())
        left, bottom, right, top = (float(value) / dbu for value in halo.groups())
        width, height = sizes[master]
        boxes.append((x - left, y - bottom, x + width + right, y + height + top))
    if not boxes:
        raise SystemExit("channel drop: no macros in the DEF")
    lowest = min(box[1] for box in boxes)
    highest = max(box[3] for box in boxes)
    south = [box for box in boxes if box[1] < lowest + 1.0]
    north = [box for box in boxes if box[3] > highest - 1.0]
    return {
        "south": (min(box[0] for box in south), core_y0, max(box[2] for box in south), lowest),
        "north": (min(box[0] for box in north), highest, max(box[2] for box in north), core_y1),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("ir_dir", help="the signoff command's ir folder, with NET.voltage.csv")
    parser.add_argument("lefs", nargs="+", help="macro LEF files")
    parser.add_argument("--supply", type=float, default=1.8, help="supply voltage of the analysis")
    args = parser.parse_args()

    channels = read_channels(args.def_file, args.lefs)
    worst = {}
    for net, reference in (("VDD", args.supply), ("VSS", 0.0)):
        counted = 0
        with open(f"{args.ir_dir}/{net}.voltage.csv") as file:
            for row in csv.DictReader(file):
                x, y = float(row["X location"]), float(row["Y location"])
                drop = abs(reference - float(row["Voltage"]))
                counted += 1
                regions = [name for name, (x0, y0, x1, y1) in channels.items() if x0 <= x <= x1 and y0 <= y <= y1]
                for name in regions + ["block"]:
                    key = (name, net)
                    if key not in worst or drop > worst[key][0]:
                        worst[key] = (drop, row["Instance"], x, y)
        if not counted:
            raise SystemExit(f"channel drop: {net}.voltage.csv has no rows")

    for name, (x0, y0, x1, y1) in channels.items():
        print(f"{name} channel: x = {x0:.2f} to {x1:.2f} um, y = {y0:.2f} to {y1:.2f} um")
    status = 0
    for name in list(channels) + ["block"]:
        for net in ("VDD", "VSS"):
            if (name, net) not in worst:
                print(f"{name} {net}: no cell found")
                status = 1
                continue
            drop, instance, x, y = worst[(name, net)]
            print(f"{name} {net}: worst drop {1000 * drop:.2f} mV ({100 * drop / args.supply:.3f}%) "
                  f"at {instance} ({x:.1f}, {y:.1f})")
    return status


if __name__ == "__main__":
    sys.exit(main())
