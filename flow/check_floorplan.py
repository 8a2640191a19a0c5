#!/usr/bin/env python3
"""Hold a placed KATSURA-BF DEF of one level and the flow settings to the floorplan and scan targets.

With --grid-only, only the met5 supply shapes of a DEF (power grid or final) are held to the chip grid.
Via enclosures on met5 are not checked."""

import argparse
import math
import re
import sys

# Targets of the specification
UTILIZATION = 45.0
UTILIZATION_TOLERANCE = 1.0
DIE_ASPECT = 1.5
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
POWER_LAYER = "met5"
MACRO_CHANNEL = 60.0
BANK_CHANNEL = 100.0

UPRIGHT = {"N", "S", "FN", "FS"}
READ_PORT_UP = {"N", "FN"}
READ_PORT_DOWN = {"S", "FS"}
OUTLINE_TOLERANCE = 0.005

# Pin rules: pattern, side, and the span of that side the pins must lie in (fractions of its length)
PIN_RULES = [
    (r"clk_core$", "north", (0.5, 0.5)),
    (r"(clk_scan|rst_core_n)$", "north", (1 / 3, 2 / 3)),
    (r"scan_", "north", (0.0, 0.5)),
    (r"in_", "west", (1 / 3, 2 / 3)),
    (r"det_", "east", (1 / 3, 2 / 3)),
    (r"(cfg_|clk_cfg$|rst_cfg_n$)", "south", (1 / 3, 2 / 3)),
]


class CannotRun(Exception):
    """A DEF, LEF or settings file that is missing or cannot be read."""


def find(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise CannotRun(f"no {what} in the DEF")
    return match


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings.setdefault(match.group(1), match.group(2))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": [], "pins": [], "rows": [], "power_layers": set(), "signal_wires": set(),
              "straps": [], "unparsed": []}
    design["name"] = find(r"^DESIGN (\S+) ;", text, "DESIGN statement", re.M).group(1)
    design["dbu"] = float(find(r"UNITS DISTANCE MICRONS (\d+)", text, "units").group(1))
    die = find(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, "die area")
    design["die"] = [float(value) / design["dbu"] for value in die.groups()]
    rows = [[float(value) / design["dbu"] for value in row.groups()] for row in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if len(rows) < 2:
        raise CannotRun("no rows in the DEF")
    heights = sorted({round(y, 3) for _, y, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    for x, y, count, step in rows:
        design["rows"].append((x, y, x + count * design["dbu"] * step, y + row_height))

    section = find(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, "COMPONENTS section", re.M | re.S).group(1)
    for entry in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = entry.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        source = re.search(r"\+ SOURCE (\S+)", rest)
        design["components"].append({
            "name": name.replace("\\", ""),
            "master": master,
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / design["dbu"] if place else None,
            "y": float(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(value) / design["dbu"] for value in halo.groups()] if halo else None,
            "source": source.group(1) if source else "NETLIST",
        })

    section = find(r"^PINS \d+ ;(.*?)^END PINS", text, "PINS section", re.M | re.S).group(1)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, rest = entry.groups()
        use = re.search(r"\+ USE (\S+)", rest)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        net = re.search(r"\+ NET (\S+)", rest)
        for port in re.split(r"\+ PORT\b", rest):
            origin = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", port)
            for shape in re.finditer(r"\+ LAYER met5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not origin:
                    design["unparsed"].append(f"pin {name}: a met5 shape without a placement")
                    continue
                left, bottom, right, top = (float(value) / design["dbu"] for value in shape.groups())
                origin_x, origin_y = (float(value) / design["dbu"] for value in origin.groups())
                design["straps"].append((net.group(1) if net else name, "pin",
                                         origin_x + left, origin_y + bottom, origin_x + right, origin_y + top))
        design["pins"].append({
            "name": name.replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": [float(value) / design["dbu"] for value in layer.groups()[1:]] if layer else None,
            "x": float(place.group(2)) / design["dbu"] if place else None,
            "y": float(place.group(3)) / design["dbu"] if place else None,
        })

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["power_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special.group(1)))
        wire = re.compile(r"(?:ROUTED|NEW) met5 (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
        for entry in re.finditer(r"^\s*- (\S+)(.*?);", special.group(1), re.M | re.S):
            net, rest = entry.groups()
            for statement in re.finditer(r"(?:ROUTED|NEW|RECT|POLYGON)[^\n]*?met5[^\n]*", rest):
                match = wire.match(statement.group(0))
                if not match:
                    design["unparsed"].append(f"{net}: {statement.group(0).strip()}")
                    continue
                half = float(match.group(1)) / design["dbu"] / 2
                x_a, y_a = (float(value) / design["dbu"] for value in match.group(2, 3))
                x_b = x_a if match.group(4) == "*" else float(match.group(4)) / design["dbu"]
                y_b = y_a if match.group(5) == "*" else float(match.group(5)) / design["dbu"]
                if y_a == y_b:
                    box = (min(x_a, x_b), y_a - half, max(x_a, x_b), y_a + half)
                else:
                    box = (x_a - half, min(y_a, y_b), x_a + half, max(y_a, y_b))
                design["straps"].append((net, "stripe", *box))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        design["signal_wires"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", nets.group(1)))
    return design


def layer_span(text):
    low, high = text.split("-")
    return [f"met{index}" for index in range(int(low[3:]), int(high[3:]) + 1)]


def check_grid(design, pitch, width):
    failures = [f"unparsed met5 statement, {text}" for text in design["unparsed"]]
    x0, y0, x1, y1 = design["die"]
    offsets = {"VDD": 0.0, "VSS": pitch / 2}
    across = set()
    stripes = 0
    for net, kind, left, bottom, right, top in design["straps"]:
        centre = (bottom + top) / 2 - y0
        label = f"{net} {kind} at y = {centre:.2f} um, x = {left:.2f} to {right:.2f} um, {top - bottom:.2f} um wide"
        if net not in offsets:
            failures.append(f"met5 {label} is on no supply net of the grid")
            continue
        steps = (centre - offsets[net]) / pitch
        if abs(top - bottom - width) > 0.005 or abs(steps - round(steps)) * pitch > 0.005:
            failures.append(f"met5 {label} is off the chip grid, which wants {width:.1f} um {net} straps centred on "
                            f"{offsets[net]:.0f} um plus multiples of {pitch:.0f} um")
            continue
        if kind == "stripe":
            stripes += 1
            if left <= x0 + 0.005 and right >= x1 - 0.005:
                across.add((net, round(steps)))

    # Every grid position inside the die carries a strap from edge to edge.
    for net, offset in offsets.items():
        step = math.ceil((width / 2 - offset) / pitch)
        while offset + step * pitch + width / 2 <= y1 - y0:
            if (net, step) not in across:
                failures.append(f"no {net} strap across the die at y = {offset + step * pitch:.0f} um")
            step += 1
    if not design["straps"]:
        failures.append("no met5 supply shapes")
    print(f"met5: {stripes} stripes and {len(design['straps']) - stripes} pin shapes checked against the "
          f"{pitch:.0f} um chip grid")
    return failures


def check(design, settings, sizes, outline):
    failures = []
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # Outline, the level's own
    if width <= height or abs(width / height - DIE_ASPECT) > 0.002:
        failures.append(f"die {width:.2f} x {height:.2f} um is not 3:2, long east-west")
    if abs(width - outline[0]) > OUTLINE_TOLERANCE or abs(height - outline[1]) > OUTLINE_TOLERANCE:
        failures.append(f"die {width:.2f} x {height:.2f} um is not the outline of {design['name']}, "
                        f"{outline[0]:.2f} x {outline[1]:.2f} um")
    if float(settings.get("DIE_ASPECT", 0)) != DIE_ASPECT:
        failures.append(f"DIE_ASPECT is {settings.get('DIE_ASPECT')}, not {DIE_ASPECT}")

    # Utilization before repair: every cell that synthesis, scan and the floorplan made, with taps and macros
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unknown = sorted({item["master"] for item in design["components"] if item["master"] not in sizes})
    if unknown:
        failures.append(f"no LEF size for {', '.join(unknown)}")
    counted = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in design["components"]
                  if item["master"] in sizes and item["source"] != "TIMING")
    utilization = 100.0 * counted / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.2f}% is not {UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f}%")
    if float(settings.get("CORE_UTILIZATION", 0)) != UTILIZATION:
        failures.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {UTILIZATION:.0f}")
    print(f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"utilization {utilization:.2f}%")

    # Scan: every flop has its mux-D twin
    plain = [item["name"] for item in design["components"] if re.match(r"sky130_fd_sc_hd__e?df", item["master"])]
    if plain:
        failures.append(f"{len(plain)} flops without scan, first {plain[0]}")
    scan = sum(1 for item in design["components"] if re.match(r"sky130_fd_sc_hd__s\w*df", item["master"]))
    if not scan:
        failures.append("no scan flops")

    # Macros
    macros = [item for item in design["components"] if item["master"].startswith("sky130_sram_")]
    boxes = {}
    for macro in macros:
        name = macro["name"]
        unit = name.split(".")[-2] if "." in name else name
        if macro["status"] not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is not fixed ({macro['status']})")
            continue
        if macro["orient"] not in UPRIGHT:
            failures.append(f"macro {name} is turned by 90 degrees ({macro['orient']})")
            continue
        size_x, size_y = sizes.get(macro["master"], (0.0, 0.0))
        box = (macro["x"], macro["y"], macro["x"] + size_x, macro["y"] + size_y)
        boxes[name] = box
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name} lies outside the core")
        if not macro["halo"] or min(macro["halo"]) <= 0:
            failures.append(f"macro {name} has no keep-out halo")
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        north = middle_y > (core[1] + core[3]) / 2
        if unit.startswith("u_dline"):
            if macro["orient"] not in {"N", "FS"}:
                failures.append(f"delay bank {name} is {macro['orient']}, not upright N or FS")
            if middle_x > x0 + width / 3:
                failures.append(f"delay bank {name} is not in the west column")
        elif unit.startswith("u_geo"):
            if macro["orient"] not in READ_PORT_UP or north:
                failures.append(f"geometry table {name} is not in the south with its read port up ({macro['orient']})")
        elif unit.startswith(("u_hist", "u_rep")):
            wanted = READ_PORT_DOWN if north else READ_PORT_UP
            if macro["orient"] not in wanted:
                failures.append(f"{name} ({macro['orient']}) does not face its read port to the matched-filter band")
            if middle_x < x0 + width / 2:
                failures.append(f"{name} is not in the east half")
        else:
            failures.append(f"macro {name} has no place in the plan")
    banks = sorted((box for name, box in boxes.items() if name.startswith("u_dline")), key=lambda box: box[1])
    orients = [macro["orient"] for macro in sorted((m for m in macros if m["name"] in boxes
                                                    and m["name"].startswith("u_dline")), key=lambda m: m["y"])]
    if any(first == second for first, second in zip(orients, orients[1:])):
        failures.append(f"neighbouring delay banks are not flipped against each other ({' '.join(orients)})")
    for lower, upper in zip(banks, banks[1:]):
        if upper[1] - lower[3] < BANK_CHANNEL - 0.01:
            failures.append(f"delay banks only {upper[1] - lower[3]:.1f} um apart")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < MACRO_CHANNEL - 0.01:
                failures.append(f"macros {first} and {second} are {gap:.1f} um apart")

    # Keep-outs: no row reaches into a macro or its halo
    for macro in macros:
        if macro["name"] not in boxes or not macro["halo"]:
            continue
        box = boxes[macro["name"]]
        left, bottom, right, top = macro["halo"]
        keep_out = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        for row in design["rows"]:
            if (row[0] < keep_out[2] - 0.001 and row[2] > keep_out[0] + 0.001 and
                    row[1] < keep_out[3] - 0.001 and row[3] > keep_out[1] + 0.001):
                failures.append(f"a row at y = {row[1]:.2f} um reaches into the keep-out of {macro['name']}")
                break

    # Pins
    for pin in design["pins"]:
        name = pin["name"]
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != POWER_LAYER:
                failures.append(f"supply pin {name} is on {pin['layer']}, not {POWER_LAYER}")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.append(f"signal pin {name} is on {pin['layer']}")
        if pin["shape"]:
            left, bottom, right, top = pin["shape"]
            if pin["x"] + left < x0 or pin["y"] + bottom < y0 or pin["x"] + right > x1 or pin["y"] + top > y1:
                failures.append(f"pin {name} reaches outside the die")
        tolerance = 1.0
        if abs(pin["x"] - x0) < tolerance:
            side, position, length = "west", pin["y"] - y0, height
        elif abs(pin["x"] - x1) < tolerance:
            side, position, length = "east", pin["y"] - y0, height
        elif abs(pin["y"] - y0) < tolerance:
            side, position, length = "south", pin["x"] - x0, width
        elif abs(pin["y"] - y1) < tolerance:
            side, position, length = "north", pin["x"] - x0, width
        else:
            failures.append(f"pin {name} is not on the die edge")
            continue
        for pattern, wanted_side, (low, high) in PIN_RULES:
            if re.match(pattern, name):
                slack = 0.005 if low == high else 0.0
                if side != wanted_side or not (low * length - slack <= position <= high * length + slack):
                    failures.append(f"pin {name} is at {position:.2f} um on the {side} edge, "
                                    f"wanted {low * length:.2f} to {high * length:.2f} um on the {wanted_side}")
                break
        else:
            failures.append(f"pin {name} has no side in the plan")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in design["pins"]):
        failures.append("the block has no supply pins")

    # Layers: signals on met1 to met4, met5 for power alone
    if layer_span(settings.get("SIGNAL_LAYERS", "met1-met5")) != SIGNAL_LAYERS:
        failures.append(f"SIGNAL_LAYERS is {settings.get('SIGNAL_LAYERS')}, not met1-met4")
    for key in ("CLOCK_LAYERS",):
        if not set(layer_span(settings.get(key, "met1-met5"))) <= set(SIGNAL_LAYERS):
            failures.append(f"{key} {settings.get(key)} reaches beyond met4")
    for key in ("HORIZONTAL_PIN_LAYER", "VERTICAL_PIN_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            failures.append(f"{key} {settings.get(key)} is not a signal layer")
    if POWER_LAYER in design["signal_wires"]:
        failures.append(f"signal wires on {POWER_LAYER}")
    if POWER_LAYER not in design["power_layers"]:
        failures.append(f"no power straps on {POWER_LAYER}")
    failures += check_grid(design, float(settings.get("POWER_PITCH", 0)), float(settings.get("POWER_STRAP_WIDTH", 0)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF, or with --grid-only any DEF of the block")
    parser.add_argument("settings", help="flow settings (flow/flow.mk)")
    parser.add_argument("lefs", nargs="*", help="cell and macro LEF files")
    parser.add_argument("--design", required=True, help="the level's top, which the DEF must hold")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="the level's outline, um")
    parser.add_argument("--grid-only", action="store_true", help="check only the met5 supply shapes")
    args = parser.parse_args()
    if not args.grid_only and (not args.lefs or not args.die):
        parser.error("the floorplan check needs the level's outline and the cell and macro LEF files")

    name = f"{'power grid' if args.grid_only else 'floorplan'} check of {args.design}"
    try:
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
        sizes = {} if args.grid_only else read_lef_sizes(args.lefs)
        if design["name"] != args.design:
            raise CannotRun(f"{args.def_file} holds the design {design['name']}, not {args.design}")
    except (CannotRun, OSError) as problem:
        print(f"{name}: cannot run, {problem}: FAIL")
        return 2
    if args.grid_only:
        failures = check_grid(design, float(settings.get("POWER_PITCH", 0)), float(settings.get("POWER_STRAP_WIDTH", 0)))
    else:
        failures = check(design, settings, sizes, args.die)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{name} " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
