#!/usr/bin/env python3
"""The hand-off abstract (LEF) against the routed database: outline, pins, antenna figures, supply straps and
blockages."""

import argparse
import re
import sys
from pathlib import Path

from gate_sim import ROOT, CannotRun, add_level, cannot_run, level_of, need_file, need_tool, run, verdict

sys.path.insert(0, str(ROOT / "flow"))
from check_floorplan import PIN_RULES  # noqa: E402

NAME = "abstract"
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
POWER_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
TIMEOUT = 900
# The abstract gives areas to six decimals.
AREA_TOLERANCE = 0.5e-6 + 1e-9
ANTENNA_KINDS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                 "ANTENNADIFFAREA", "ANTENNAGATEAREA")

STATEMENTS = [
    ("version", re.compile(r"^VERSION \S+ ;$")),
    ("chars", re.compile(r'^(BUSBITCHARS|DIVIDERCHAR) "\S+" ;$')),
    ("units", re.compile(r"^UNITS$")),
    ("database", re.compile(r"^DATABASE MICRONS (\d+) ;$")),
    ("end_units", re.compile(r"^END UNITS$")),
    ("macro", re.compile(r"^MACRO (\S+)$")),
    ("foreign", re.compile(r"^FOREIGN (\S+) (-?[\d.]+) (-?[\d.]+) ;$")),
    ("class", re.compile(r"^CLASS (\S+) ;$")),
    ("origin", re.compile(r"^ORIGIN (-?[\d.]+) (-?[\d.]+) ;$")),
    ("size", re.compile(r"^SIZE ([\d.]+) BY ([\d.]+) ;$")),
    ("symmetry", re.compile(r"^SYMMETRY [XYR90 ]+ ;$")),
    ("pin", re.compile(r"^PIN (\S+)$")),
    ("direction", re.compile(r"^DIRECTION (\S+) ;$")),
    ("use", re.compile(r"^USE (\S+) ;$")),
    ("shape", re.compile(r"^SHAPE (\S+) ;$")),
    ("port", re.compile(r"^PORT$")),
    ("obs", re.compile(r"^OBS$")),
    ("layer", re.compile(r"^LAYER (\S+) ;$")),
    ("rect", re.compile(r"^RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$")),
    ("antenna", re.compile(r"^(ANTENNA[A-Z]+AREA) ([\d.]+)(?: LAYER (\S+))? ;$")),
    ("antenna_model", re.compile(r"^ANTENNAMODEL (\S+) ;$")),
    ("end_library", re.compile(r"^END LIBRARY$")),
    ("end", re.compile(r"^END(?: (\S+))?$")),
]


def read_lef(path, design):
    """Pins with their direction, use and shapes, the blockages and the size, all in database units."""
    lef = {"pins": {}, "obs": [], "size": None, "dbu": None, "foreign": None, "origin": (0, 0)}
    stack, pin, layer = [], None, None
    for number, raw in enumerate(need_file(path, "abstract").read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if not line:
            continue
        for kind, pattern in STATEMENTS:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{path}, line {number}: cannot read '{line}'")
        where = stack[-1] if stack else "top"
        scale = lef["dbu"] or 0

        def dbu(text):
            if not scale:
                raise CannotRun(f"{path}, line {number}: a coordinate before the units")
            return round(float(text) * scale)

        if kind in ("version", "chars", "end_library") and where == "top":
            continue
        if kind == "units" and where == "top":
            stack.append("units")
        elif kind == "database" and where == "units":
            lef["dbu"] = int(match.group(1))
        elif kind == "macro" and where == "top":
            if match.group(1) != design:
                raise CannotRun(f"{path}, line {number}: macro {match.group(1)}, not {design}")
            stack.append("macro")
        elif kind == "foreign" and where == "macro":
            lef["foreign"] = (match.group(1), dbu(match.group(2)), dbu(match.group(3)))
        elif kind == "origin" and where == "macro":
            lef["origin"] = (dbu(match.group(1)), dbu(match.group(2)))
        elif kind == "size" and where == "macro":
            lef["size"] = (dbu(match.group(1)), dbu(match.group(2)))
        elif kind in ("class", "symmetry") and where == "macro":
            continue
        elif kind == "pin" and where == "macro":
            if match.group(1) in lef["pins"]:
                raise CannotRun(f"{path}, line {number}: pin {match.group(1)} appears twice")
            pin = lef["pins"][match.group(1)] = {"direction": None, "use": None, "shapes": set(),
                                                 "antenna": {}, "model": None, "antenna_faults": []}
            stack.append("pin")
        elif kind in ("direction", "use") and where == "pin":
            pin[kind] = match.group(1)
        elif kind == "shape" and where == "pin":
            continue
        elif kind == "antenna_model" and where == "pin":
            pin["model"] = match.group(1)
        elif kind == "antenna" and where == "pin":
            statement, value, layer_name = match.groups()
            if statement not in ANTENNA_KINDS:
                pin["antenna_faults"].append(f"{statement} is not an antenna figure of a pin")
            elif statement == "ANTENNAGATEAREA" and pin["model"] != "OXIDE1":
                pin["antenna_faults"].append("ANTENNAGATEAREA does not follow ANTENNAMODEL OXIDE1")
            elif (statement, layer_name) in pin["antenna"]:
                pin["antenna_faults"].append(f"{statement} {layer_name or ''} is given twice")
            else:
                pin["antenna"][(statement, layer_name)] = float(value)
        elif kind == "port" and where == "pin":
            stack.append("port")
            layer = None
        elif kind == "obs" and where == "macro":
            stack.append("obs")
            layer = None
        elif kind == "layer" and where in ("port", "obs"):
            layer = match.group(1)
        elif kind == "rect" and where in ("port", "obs"):
            if layer is None:
                raise CannotRun(f"{path}, line {number}: a rectangle without a layer")
            box = (layer, *(dbu(value) for value in match.groups()))
            if where == "port":
                pin["shapes"].add(box)
            else:
                lef["obs"].append(box)
        elif kind == "end" and stack:
            closing = stack.pop()
            if closing in ("pin", "macro") and match.group(1) is None:
                raise CannotRun(f"{path}, line {number}: END of a {closing} without its name")
            if closing == "units" and match.group(1) != "UNITS":
                raise CannotRun(f"{path}, line {number}: '{line}' where END UNITS belongs")
        elif kind == "end_units" and where == "units":
            stack.pop()
        else:
            raise CannotRun(f"{path}, line {number}: '{line}' is out of place")
    if stack:
        raise CannotRun(f"{path} ends inside a {stack[-1]}")
    if lef["size"] is None or lef["dbu"] is None or not lef["pins"]:
        raise CannotRun(f"{path} has no units, size or pins")
    return lef


def read_database(text, path):
    database = {"pins": {}, "straps": [], "master_met5": set(), "net_terms": {}, "net_shapes": {}}
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{path} is incomplete")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "block" and len(words) == 2:
                database["block"] = words[1]
            elif words[0] == "dbu" and len(words) == 2:
                database["dbu"] = int(words[1])
            elif words[0] in ("die", "core") and len(words) == 5:
                database[words[0]] = tuple(int(value) for value in words[1:])
            elif words[0] == "pin" and len(words) == 5:
                database["pins"][words[1]] = {"use": words[2], "direction": words[3], "shapes": set()}
            elif words[0] == "shape" and len(words) == 7:
                database["pins"][words[1]]["shapes"].add((words[2], *(int(value) for value in words[3:])))
            elif words[0] == "strap" and len(words) == 6:
                database["straps"].append((words[1], *(int(value) for value in words[2:])))
            elif words[0] == "net_term" and len(words) == 4:
                database["net_terms"].setdefault(words[1], []).append((words[2], words[3]))
            elif words[0] == "net_shape" and len(words) == 7:
                shapes = database["net_shapes"].setdefault(words[1], {}).setdefault(words[2], [])
                shapes.append(tuple(int(value) for value in words[3:]))
            elif words[0] == "master_met5" and len(words) == 2:
                database["master_met5"].add(words[1])
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise CannotRun(f"{path}, line {number}: cannot read '{line}'")
    for key in ("block", "dbu", "die", "core"):
        if key not in database:
            raise CannotRun(f"{path} has no {key}")
    return database


def signal_layers_in_def(path):
    """Layers of the regular (not special) wiring in the routed DEF."""
    layers, inside, seen = set(), False, False
    with open(need_file(path, "routed DEF")) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = seen = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                layers.update(re.findall(r"(?:ROUTED|NEW) (\w+) ", line))
    if not seen or not layers:
        raise CannotRun(f"{path} has no routed NETS section")
    return layers


def read_tech(path):
    """Type and thickness (um) of every layer of the technology LEF."""
    layers, name = {}, None
    for line in need_file(path, "technology LEF").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            layers[name] = {"type": None, "thickness": None}
        elif name and words[:1] == ["END"] and words[1:] == [name]:
            name = None
        elif name and len(words) == 3 and words[0] == "TYPE":
            layers[name]["type"] = words[1]
        elif name and len(words) == 3 and words[0] == "THICKNESS":
            layers[name]["thickness"] = float(words[1])
    if not layers:
        raise CannotRun(f"{path} defines no layers")
    return layers


def read_pin_antenna(paths):
    """Gate and diffusion area of every cell and macro pin that has one, by (master, pin)."""
    figures = {}
    for path in paths:
        master = pin = None
        for line in need_file(path, "cell LEF").read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                master, pin = words[1], None
            elif len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                if master is None or pin is None or len(words) != 3:
                    raise CannotRun(f"{path}: cannot place '{line.strip()}'")
                entry = figures.setdefault((master, pin), {"ANTENNAGATEAREA": 0.0, "ANTENNADIFFAREA": 0.0})
                entry[words[0]] += float(words[1])
    if not figures:
        raise CannotRun(f"no antenna figures in {' '.join(str(path) for path in paths)}")
    return figures


def union_measure(rects):
    """Area and outline length of the union of rectangles, on the grid of their own edges."""
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    filled = [[False] * max(len(ys) - 1, 0) for _ in range(max(len(xs) - 1, 0))]
    for x0, y0, x1, y1 in rects:
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                filled[i][j] = True

    def inside(i, j):
        return 0 <= i < len(filled) and 0 <= j < len(filled[i]) and filled[i][j]

    area = outline = 0
    for i, cells in enumerate(filled):
        width = xs[i + 1] - xs[i]
        for j, full in enumerate(cells):
            if not full:
                continue
            height = ys[j + 1] - ys[j]
            area += width * height
            outline += height * ((not inside(i - 1, j)) + (not inside(i + 1, j)))
            outline += width * ((not inside(i, j - 1)) + (not inside(i, j + 1)))
    return area, outline


def expected_antenna(database, name, tech, pin_figures):
    """The figures that the abstract must give for one signal pin, zero figures left out."""
    scale = database["dbu"]
    figures = {}
    for master, term in database["net_terms"].get(name, []):
        for kind, value in pin_figures.get((master, term), {}).items():
            figures[(kind, None)] = figures.get((kind, None), 0.0) + value
    for layer, rects in database["net_shapes"].get(name, {}).items():
        if layer not in tech:
            raise CannotRun(f"net of pin {name} has metal on {layer}, which the technology LEF lacks")
        area, outline = union_measure(rects)
        if tech[layer]["type"] == "CUT":
            figures[("ANTENNAPARTIALCUTAREA", layer)] = area / scale ** 2
        elif tech[layer]["type"] == "ROUTING" and tech[layer]["thickness"]:
            figures[("ANTENNAPARTIALMETALAREA", layer)] = area / scale ** 2
            figures[("ANTENNAPARTIALMETALSIDEAREA", layer)] = outline / scale * tech[layer]["thickness"]
        else:
            raise CannotRun(f"{layer} on the net of pin {name} is neither a cut layer nor a routing layer "
                            f"with a thickness")
    return {key: value for key, value in figures.items() if value > 0}


def side_of(box, die):
    layer, x0, y0, x1, y1 = box
    touches = [name for name, hit in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                      ("south", y0 == die[1]), ("north", y1 == die[3])) if hit]
    return touches[0] if len(touches) == 1 else None


def check(lef, database, args, def_layers, notes, tech, pin_figures):
    misses = []
    scale = database["dbu"]
    if lef["dbu"] != scale:
        misses.append(f"the abstract counts {lef['dbu']} units a micron, the database {scale}")
    die = database["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    if lef["size"] != (width, height):
        misses.append(f"outline {lef['size'][0] / scale} x {lef['size'][1] / scale} um, "
                      f"die {width / scale} x {height / scale} um")
    if lef["origin"] != (0, 0) or lef["foreign"] is None or lef["foreign"][1:] != (0, 0):
        misses.append("the abstract's origin or FOREIGN point is not 0 0")
    elif lef["foreign"][0] != args.level:
        misses.append(f"the abstract's FOREIGN cell is {lef['foreign'][0]}, not the GDS top cell {args.level}")
    offset = (die[0], die[1])

    def shifted(shapes):
        return {(layer, x0 + offset[0], y0 + offset[1], x1 + offset[0], y1 + offset[1])
                for layer, x0, y0, x1, y1 in shapes}

    # Pin names
    lef_names, db_names = set(lef["pins"]), set(database["pins"])
    for name in sorted(db_names - lef_names):
        misses.append(f"pin {name} of the database is missing from the abstract")
    for name in sorted(lef_names - db_names):
        misses.append(f"pin {name} of the abstract is not in the database")

    # Signal pins: direction, layer, position, edge
    layer_of_side = {"west": args.horizontal_layer, "east": args.horizontal_layer,
                     "south": args.vertical_layer, "north": args.vertical_layer}
    signal_pins = 0
    for name in sorted(lef_names & db_names):
        pin, record = lef["pins"][name], database["pins"][name]
        shapes = shifted(pin["shapes"])
        if name in SUPPLIES:
            continue
        signal_pins += 1
        if DIRECTIONS.get(pin["direction"]) != record["direction"] or pin["use"] != record["use"]:
            misses.append(f"pin {name} is {pin['direction']} {pin['use']} in the abstract, "
                          f"{record['direction']} {record['use']} in the database")
        # Antenna figures
        misses.extend(f"pin {name}: {fault}" for fault in pin["antenna_faults"])
        if not pin["antenna"]:
            misses.append(f"pin {name} has no antenna figures")
        else:
            wanted = expected_antenna(database, name, tech, pin_figures)
            for key in sorted(set(wanted) | set(pin["antenna"]), key=str):
                given, due = pin["antenna"].get(key, 0.0), wanted.get(key, 0.0)
                if abs(given - due) > AREA_TOLERANCE:
                    misses.append(f"pin {name}: {key[0]}{' on ' + key[1] if key[1] else ''} is {given:.6f} "
                                  f"in the abstract, {due:.6f} from the database")
        if shapes != record["shapes"]:
            misses.append(f"pin {name}: abstract {sorted(shapes)}, database {sorted(record['shapes'])}")
            continue
        if len(shapes) != 1:
            misses.append(f"pin {name} has {len(shapes)} shapes, not one")
            continue
        box = next(iter(shapes))
        side = side_of(box, die)
        if side is None:
            misses.append(f"pin {name} does not touch exactly one die edge")
            continue
        if box[0] != layer_of_side[side]:
            misses.append(f"pin {name} on the {side} edge is on {box[0]}, not {layer_of_side[side]}")
        along = (box[2] + box[4]) / 2 - die[1] if side in ("west", "east") else (box[1] + box[3]) / 2 - die[0]
        length = height if side in ("west", "east") else width
        for pattern, wanted, (low, high) in PIN_RULES:
            if re.match(pattern, name):
                slack = 0.005 * scale if low == high else 0
                if side != wanted or not low * length - slack <= along <= high * length + slack:
                    misses.append(f"pin {name} is at {along / scale:.2f} um on the {side} edge, planned "
                                  f"{low * length / scale:.2f} to {high * length / scale:.2f} um on the {wanted}")
                break
        else:
            misses.append(f"pin {name} has no edge in the plan")

    # Supply pins: met5 straps on the chip grid, VDD on multiples of the pitch and VSS halfway
    pitch, strap = round(args.pitch * scale), round(args.strap_width * scale)
    core = database["core"]
    planned = {}
    step = 1
    while step * pitch // 2 + strap // 2 <= core[3] - die[1]:
        if step * pitch // 2 - strap // 2 >= core[1] - die[1]:
            planned[die[1] + step * pitch // 2] = "VDD" if step % 2 == 0 else "VSS"
        step += 1
    if not planned:
        misses.append("the core has room for no met5 strap")
    supply_shapes = {}
    for name, use in SUPPLIES.items():
        if name not in lef["pins"] or name not in database["pins"]:
            continue
        pin, record = lef["pins"][name], database["pins"][name]
        shapes = shifted(pin["shapes"])
        supply_shapes[name] = shapes
        if pin["use"] != use or record["use"] != use:
            misses.append(f"pin {name} is USE {pin['use']} in the abstract, {record['use']} in the database")
        if shapes != record["shapes"]:
            extra, lost = sorted(shapes - record["shapes"]), sorted(record["shapes"] - shapes)
            misses.append(f"pin {name}: {len(lost)} database shapes missing from the abstract {lost[:3]}, "
                          f"{len(extra)} not in the database {extra[:3]}")
        for layer, x0, y0, x1, y1 in shapes:
            if layer != POWER_LAYER:
                misses.append(f"pin {name} has a shape on {layer}")
    for centre, net in sorted(planned.items()):
        wanted = (POWER_LAYER, die[0], centre - strap // 2, die[2], centre + strap // 2)
        if wanted not in supply_shapes.get(net, set()):
            misses.append(f"no {net} strap of {strap / scale} um across the die at "
                          f"{(centre - die[1]) / scale:.2f} um from the south edge")
    grid = {(centre - strap // 2, centre + strap // 2): net for centre, net in planned.items()}
    for net, shapes in supply_shapes.items():
        for layer, x0, y0, x1, y1 in shapes:
            inside = any(low <= y0 and y1 <= high and grid[(low, high)] == net for low, high in grid)
            if inside:
                continue
            if x0 == die[0] or x1 == die[2]:
                misses.append(f"{net} metal at {y0 / scale:.2f} to {y1 / scale:.2f} um reaches the die edge "
                              f"off the planned straps")
            else:
                notes.append(f"{net} also has met5 from x {x0 / scale:.2f} to {x1 / scale:.2f} um at y "
                             f"{y0 / scale:.2f} to {y1 / scale:.2f} um, inside the block")

    # All met5 metal of the database is in the supply pins
    for net, *box in database["straps"]:
        if net not in supply_shapes:
            misses.append(f"net {net} has met5 metal, which the abstract neither pins nor blocks")
            continue
        x0, y0, x1, y1 = box
        if not any(x0 >= a and y0 >= b and x1 <= c and y1 <= d for _, a, b, c, d in supply_shapes[net]):
            misses.append(f"{net} met5 at {[value / scale for value in box]} um is not in its pins")
    if POWER_LAYER in def_layers:
        misses.append(f"signal wiring on {POWER_LAYER}, which the abstract leaves open")
    for master in sorted(database["master_met5"]):
        misses.append(f"{master} has {POWER_LAYER} of its own, which the abstract leaves open")

    # Blockages: met1 to met4 over the whole die, none on met5 over the straps
    for layer in SIGNAL_LAYERS:
        if not any(item[0] == layer and item[1] <= 0 and item[2] <= 0 and item[3] >= width and item[4] >= height
                   for item in lef["obs"]):
            misses.append(f"{layer} is not blocked over the whole die")
    for layer, x0, y0, x1, y1 in lef["obs"]:
        if layer == POWER_LAYER:
            misses.append(f"a {POWER_LAYER} blockage from {x0 / scale} {y0 / scale} to {x1 / scale} {y1 / scale} um")
    return misses, signal_pins, len(planned)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level(parser)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("database", help="routed database (.odb)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same database")
    parser.add_argument("--pitch", type=float, required=True, help="met5 strap pitch, um")
    parser.add_argument("--strap-width", type=float, required=True, help="met5 strap width, um")
    parser.add_argument("--horizontal-layer", required=True, help="pin layer of the west and east edges")
    parser.add_argument("--vertical-layer", required=True, help="pin layer of the north and south edges")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layer types and thickness")
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="cell and macro LEFs, for pin antenna areas")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    level = level_of(parser, args)

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    notes = []
    try:
        need_tool("openroad")
        lef = read_lef(args.lef, level)
        out = build / "database.txt"
        out.unlink(missing_ok=True)
        script = build / "database.tcl"
        script.write_text(f"set ::env(ABSTRACT_DB) {{{need_file(args.database, 'routed database').resolve()}}}\n"
                          f"set ::env(ABSTRACT_OUT) {{{out.resolve()}}}\n"
                          f"source {ROOT / 'checks' / 'abstract.tcl'}\n")
        code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / "database.log", TIMEOUT)
        if code != 0 or not out.is_file():
            raise CannotRun(f"openroad stopped reading the database (exit {code}, log {build / 'database.log'})")
        database = read_database(out.read_text(), out)
        if database["block"] != level:
            raise CannotRun(f"{args.database} holds the block {database['block']}, not {level}")
        tech, pin_figures = read_tech(args.tech_lef), read_pin_antenna(args.cell_lefs)
        misses, signal_pins, straps = check(lef, database, args, signal_layers_in_def(args.def_file), notes,
                                            tech, pin_figures)
    except CannotRun as reason:
        return cannot_run(NAME, reason)

    for note in notes:
        print(f"note {note}")
    for miss in misses[:40]:
        print(f"FAIL {miss}")
    if len(misses) > 40:
        print(f"FAIL and {len(misses) - 40} more")
    return verdict(f"{NAME} of {level}: {signal_pins} signal pins with their antenna figures and {straps} planned met5 "
                   f"straps against {Path(args.database).name}", not misses)


if __name__ == "__main__":
    sys.exit(main())
